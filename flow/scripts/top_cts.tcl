# Control top clock tree

source flow/settings.tcl
use_top_legalizer
source flow/scripts/libraries.tcl
source flow/scripts/route_common.tcl
source flow/scripts/figures.tcl
source flow/scripts/top_scan_order.tcl

# Load both corners, each with its own tile view
read_top_corner_libraries
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}

# Read the tile's own mean register clock arrival at each corner
set tile_latency {}
foreach corner {slow fast} {
    set file [open $::env(TILE_VIEWS)/ciu_tile_$corner.latency]
    dict set tile_latency $corner [string trim [read $file]]
    close $file
}
puts "Clock: tile insertion delay [dict get $tile_latency slow] ps at SS, [dict get $tile_latency fast] ps at FF"

# Take the tile and SRAM clock pins off the port net. The tiles get the
# symmetric trunk, and the SRAMs a branch of their own that is clocked ahead
# of the strip's registers.
set clock_net [$block findNet clk]
set tile_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "ciu_tile"} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    }
}
if {[llength $tile_pins] != 16 || [llength $sram_pins] != 12} {
    error "Clock: found [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins on clk"
}
foreach iterm [concat $tile_pins $sram_pins] {
    $iterm disconnect
}

# Place a buffer, snapped to the site grid, and connect its input
proc add_buffer {name master x y input} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set x [expr {round($x / 0.054) * 54}]
    set y [expr {round($y / 0.27) * 270}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    $inst setSourceType TIMING
    return $inst
}

# Make a clock net driven by a buffer's output
proc add_clock_net {name driver} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    return $net
}

# Pin centre in um
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Find the tile pins by column and row
set tile_pin {}
foreach iterm $tile_pins {
    regexp {tile_c(\d)_r(\d)} [[$iterm getInst] getName] -> column row
    dict set tile_pin $column $row $iterm
    lassign [pin_centre $iterm] x y
    dict set pin_x $column $row $x
    dict set pin_y $column $row $y
}

# Check that every column has its pins at one x and every row at one y
for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        if {abs([dict get $pin_x $column $row] - [dict get $pin_x $column 0]) > 0.001 ||
            abs([dict get $pin_y $column $row] - [dict get $pin_y 0 $row]) > 0.001} {
            error "Clock: tile pins are not on one grid"
        }
    }
    lappend column_x [dict get $pin_x $column 0]
}

# Take the centre line of the channel under each row
set tile_height [expr {[[$db findMaster ciu_tile] getHeight] / 1000.0}]
set gap [expr {[dict get $pin_y 0 1] - [dict get $pin_y 0 0] - $tile_height}]
for {set row 0} {$row < 4} {incr row} {
    lappend channel_y [expr {[dict get $pin_y 0 $row] - $gap / 2}]
}
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set left_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set right_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
puts [format "Clock: trunk at x %.3f um, row branches at x %.3f and %.3f um, channels at y %s um" \
    $middle_x $left_x $right_x [join [lmap y $channel_y {format %.3f $y}] ", "]]

# Check that the vertical trunk runs in the channel between columns 1 and 2
set middle_x_dbu [expr {round($middle_x * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ciu_tile"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $middle_x_dbu && [$box xMax] > $middle_x_dbu} {
        error "Clock: the trunk line x $middle_x um crosses [$inst getName]"
    }
}

# Move the hit return's holding registers and its output multiplexer to its
# output registers. Placement drew each column's holding registers toward
# the column, from x 76 um to 345 um, so that the select and the multiplexer
# crossed up to 215 um of the strip in the cycle into hit_out_data (-412 ps
# at global route before repair, on the cloned tree). Moved, the path met
# by 31.7 ps at placement estimates after slew repair, and the holding
# registers' inputs from the columns kept 251 ps.
set hit_moved {}
set hit_front {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {hit_return/hit_out_data*} $name]} {
        lappend hit_front [[$inst findITerm D] getNet]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    } elseif {[string match {hit_return/hold*data_q*} $name]} {
        lappend hit_moved $inst
    }
}
set hit_x [expr {$sum_x / [llength $hit_front] / 1000.0}]
set hit_y [expr {$sum_y / [llength $hit_front] / 1000.0}]
set seen {}
while {[llength $hit_front]} {
    set net [lindex $hit_front 0]
    set hit_front [lrange $hit_front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    lappend hit_moved $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend hit_front [$iterm getNet] }
    }
}

# Set them out 40 to a row, 1 um apart in rows 0.81 um apart, centred on the
# output registers, and let the legalizer spread them
set hit_columns 40
set hit_rows [expr {int(ceil([llength $hit_moved] / double($hit_columns)))}]
set index 0
foreach inst $hit_moved {
    set x [expr {$hit_x + ($index % $hit_columns) - $hit_columns / 2.0}]
    set y [expr {max($hit_y - 0.405 * $hit_rows, 2.0) + ($index / $hit_columns) * 0.81}]
    $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / 0.27) * 270}]
    incr index
}
detailed_placement
puts [format "Hit return: %d cells moved to its output registers at x %.1f um, y %.1f um" [llength $hit_moved] $hit_x $hit_y]

# Clone each clock gate once per cluster of its registers, so that every
# gate drives one leaf cluster and stands at the leaf level of one tree with
# the ungated registers. With one gate ahead of up to 311 registers, the
# builder made a tree to the 536 gates and a second one to the ungated
# registers, and the strip's registers sat 735 ps below the tap (run
# top-11). A clone has the gate's enable, test enable and clock, and a gated
# net of its own. The AXI4-Lite clock gate stays single, since aclk is
# defined at its output.
set clone_max_loads 20
set clone_max_span 50.0
set clone_master ICGx4_ASAP7_75t_L

# Split a list of {iterm x y} at the median of the longer side, until each
# part has at most the given number of loads and spans at most the given
# half perimeter in um. A gate's registers can lie in places far apart
# (admission/job_clk fed registers at both ends of the strip), and a
# cluster that spans them took wire repeaters that clocked two registers
# 170 ps late.
proc bisect_loads {loads limit span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $limit && $width + $height <= $span * 1000)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [bisect_loads [lrange $sorted $half end] $limit $span]]
}

proc place_at_centroid {inst loads} {
    set sx 0
    set sy 0
    foreach load $loads {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
    }
    set x [expr {round($sx / double([llength $loads]) / 54.0) * 54}]
    set y [expr {round($sy / double([llength $loads]) / 270.0) * 270}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set aclk_gate [$block findInst {aclk_gate\/gate}]
if {$aclk_gate eq "NULL"} { error "Clock: no AXI4-Lite clock gate aclk_gate/gate" }
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $aclk_gate} { lappend gates $inst }
}

set clone_count 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength [$gated getBTerms]] > 0} { error "Clock: gate [$gate getName] drives a port" }
    $gate swapMaster [$db findMaster $clone_master]
    set index 0
    foreach cluster [bisect_loads $loads $clone_max_loads $clone_max_span] {
        if {$index == 0} {
            place_at_centroid $gate $cluster
        } else {
            set clone [odb::dbInst_create $block [$db findMaster $clone_master] [$gate getName]_clone_$index]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_clone_$index]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach load $cluster {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at_centroid $clone $cluster
            incr clone_count
        }
        incr index
    }
}
puts "Clock: [llength $gates] clock gates cloned into [expr {[llength $gates] + $clone_count}], at most $clone_max_loads registers and $clone_max_span um each"

# Repair the enables, which now drive every clone of their gate through the
# weak gates that synthesis gave them (slews of 500 to 620 ps in the tile's
# first cloning trial)
estimate_parasitics -placement
repair_design
detailed_placement

# Feed the strip's sinks from a head at the trunk's tap, at the strip's top
# in the middle channel, so that the tree grows from where its clock enters
set tap_x $middle_x
set tap_y [expr {[lindex $channel_y 0] - $gap / 2 - 6}]
set strip_net [odb::dbNet_create $block clk_strip]
$strip_net setSigType CLOCK
set strip_head [add_buffer clock_strip_head $top_trunk_buffer $tap_x [expr {$tap_y + 4}] $clock_net]
[$strip_head findITerm Y] connect $strip_net
# The tree builder skips a net that a timing-sourced clock buffer drives
# (CTS-0105), so the head is marked as netlist until the tree is built
$strip_head setSourceType NETLIST
set strip_sinks 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $strip_head} continue
    $iterm disconnect
    $iterm connect $strip_net
    incr strip_sinks
}
puts "Clock: $strip_sinks strip sinks moved to the head at x $tap_x um"

# Build one tree below the head, with the gates and the ungated registers as
# its sinks, and the AXI4-Lite tree below its gate. The gates' own nets get
# no tree, since each clone drives one leaf cluster.
set aclk_net [[$aclk_gate findITerm GCLK] getNet]
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [list [$strip_net getName] [$aclk_net getName]] \
    -root_buf $top_clock_root_buffer \
    -buf_list $top_clock_buffers \
    -sink_clustering_enable \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets
$strip_head setSourceType TIMING

# Feed the trunk from the port: east along the strip's foot under the SRAM
# row, north at the middle channel, and up to the trunk's centre. The
# repeaters in the array stand on the widened rows of the lower node, since
# the channel's rows elsewhere hold no buffer: at equal steps up the
# channel two repeaters found no legal site (DPL-0036, run top-11).
set array_bottom [expr {[lindex $channel_y 0] - $gap / 2}]
set trunk_y [expr {([lindex $channel_y 1] + [lindex $channel_y 2]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / 1000.0 + 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
set foot_y [expr {[[$block getCoreArea] yMin] / 1000.0 + 1.35}]
set feed_points {}
set foot_count [expr {int(ceil(($middle_x - $port_x) / $top_trunk_repeater_distance)) + 1}]
for {set index 0} {$index < $foot_count} {incr index} {
    set x [expr {$port_x + $index * ($middle_x - $port_x) / $foot_count}]
    lappend feed_points [list $x [expr {$index == 0 ? $port_y : $foot_y}]]
}
lappend feed_points [list $middle_x [expr {$array_bottom - 2}]]
lappend feed_points [list $middle_x [expr {([lindex $channel_y 0] + [lindex $channel_y 1]) / 2}]]
set net $clock_net
set feed_length 0.0
set previous [list $port_x $port_y]
set feed_count 0
foreach point $feed_points {
    lassign $point x y
    set feed_length [expr {$feed_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set buffer [add_buffer clock_trunk_feed_$feed_count $top_trunk_buffer $x $y $net]
    set net [add_clock_net clk_trunk_feed_$feed_count $buffer]
    set previous $point
    incr feed_count
}
set feed_length [expr {$feed_length + abs($trunk_y - [lindex $previous 1])}]
puts [format "Clock: %d feed repeaters over %.1f um" $feed_count $feed_length]

# Build the trunk as a tree of equal branches. Each node has one buffer
# for each branch, so that every buffer drives one wire, and a branch longer
# than the repeater distance gets repeaters at equal steps along it.
proc add_node {name x y input targets} {
    global top_trunk_buffer top_trunk_repeater_distance
    set outputs {}
    set index 0
    foreach target $targets {
        lassign $target target_x target_y
        set buffer [add_buffer clock_trunk_${name}_$index $top_trunk_buffer $x $y $input]
        set net [add_clock_net clk_trunk_${name}_$index $buffer]
        set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
        set steps [expr {int(ceil($length / $top_trunk_repeater_distance))}]
        for {set step 1} {$step < $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            set repeater [add_buffer clock_trunk_${name}_${index}_$step $top_trunk_buffer \
                [expr {$x + $fraction * ($target_x - $x)}] [expr {$y + $fraction * ($target_y - $y)}] $net]
            set net [add_clock_net clk_trunk_${name}_${index}_$step $repeater]
        }
        lappend outputs $net
        incr index
    }
    return $outputs
}

set lower_y [expr {([lindex $channel_y 0] + [lindex $channel_y 1]) / 2}]
set upper_y [expr {([lindex $channel_y 2] + [lindex $channel_y 3]) / 2}]
lassign [add_node centre $middle_x $trunk_y $net [list [list $middle_x $lower_y] [list $middle_x $upper_y]]] lower_net upper_net
set row_nets {}
foreach {half half_y half_net rows} [list lower $lower_y $lower_net {0 1} upper $upper_y $upper_net {2 3}] {
    set targets [lmap row $rows {list $middle_x [lindex $channel_y $row]}]
    lappend row_nets {*}[add_node $half $middle_x $half_y $half_net $targets]
}
set pin_count 0
for {set row 0} {$row < 4} {incr row} {
    set y [lindex $channel_y $row]
    lassign [add_node row$row $middle_x $y [lindex $row_nets $row] [list [list $left_x $y] [list $right_x $y]]] left_net right_net
    foreach {side side_x side_net columns} [list left $left_x $left_net {0 1} right $right_x $right_net {2 3}] {
        set targets [lmap column $columns {list [dict get $pin_x $column $row] [dict get $pin_y $column $row]}]
        set leaf_nets [add_node row${row}_$side $side_x $y $side_net $targets]
        foreach column $columns leaf_net $leaf_nets {
            [dict get $tile_pin $column $row] connect $leaf_net
            incr pin_count
        }
    }
}
puts "Clock: trunk reaches $pin_count tile clock pins"

# Tap the strip's tree at the lower node of the trunk, the node that feeds
# the channel under row 0, with the head as a third buffer of that node
# beside the two that drive rows 0 and 1. The paths between the strip and
# the row-0 tiles share the clock path down to the node's input, and the
# head's own wire runs from the node down to the strip's root. Hung on the
# row-0 node's input net at the strip's top, behind the node's buffer and
# its 100 um of wire, the strip registers came 56.9 ps after the tile
# registers at SS and 27.5 ps at FF (run top-17). Hung on the trunk's riser
# at the strip's top with ten BUFx4 delay buffers, they came 6.6 ps after
# at SS but 67.3 ps ahead at FF (run top-19), since a delay buffer takes
# 24.4 ps at SS and 14.2 ps at FF while the trunk and the tile scale as
# 0.70 from SS to FF.
set tap_net $lower_net

# Legalize the new buffers and measure the tree with propagated clocks
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Rising arrival at a pin, at one corner, in ps
proc arrival_ps {pin_name corner} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

# Mean and spread of the tile pin arrivals, and the mean strip register arrival
proc measure_tree {corner} {
    global tile_pins
    estimate_parasitics -placement
    sta::worst_slack -max
    set times {}
    foreach iterm $tile_pins {
        lappend times [arrival_ps [[$iterm getInst] getName]/clk $corner]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pin_spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lassign [::clock_arrival::measure clk] name pins means
    set strip_mean [expr {[dict get $means $corner] * 1e12}]
    return [list $pin_mean $pin_spread $strip_mean]
}

# Insert a delay buffer between a net and all its loads
proc insert_delay {net name x y} {
    global top_delay_buffer
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set buffer [add_buffer $name $top_delay_buffer $x $y $net]
    set output [add_clock_net ${name}_out $buffer]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# Delay a branch at its head until the arrival that measure gives is within
# half a buffer of the target. The first buffer gives the delay of one, the
# bulk follows at once, and single buffers finish it. The first guess of a
# buffer's delay is 25 ps at SS (run top-7).
proc delay_branch {net prefix x y target measure} {
    global top_max_delay_buffers
    set arrival [{*}$measure]
    set delays 0
    set step 25.0
    set measured 0
    while {$target - $arrival > $step / 2} {
        set before $arrival
        set count 1
        if {$measured} {
            set count [expr {max(1, int(floor(($target - $arrival) / $step - 0.5)))}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set net [insert_delay $net ${prefix}_$delays $x $y]
            incr delays
        }
        detailed_placement
        set arrival [{*}$measure]
        set step [expr {($arrival - $before) / $count}]
        set measured 1
        if {$step <= 0} { error "Clock: a delay buffer in $prefix did not add delay" }
        if {$delays > $top_max_delay_buffers} { error "Clock: $prefix needs more than $top_max_delay_buffers delay buffers" }
    }
    return [list $delays $arrival]
}

proc strip_arrival {} {
    return [lindex [measure_tree slow] 2]
}

# Hang the strip's head on the tap, at the lower node
[$strip_head findITerm A] disconnect
[$strip_head findITerm A] connect $tap_net
$strip_head setLocation [expr {round($middle_x / 0.054) * 54}] [expr {round($lower_y / 0.27) * 270}]
detailed_placement

# Balance the strip's tree. A gated cluster is later than an ungated one by
# its gate's delay, and the clusters at the strip's ends are later than
# those near the head (915 to 1021 ps at SS on the cloned tree). Each
# net of the tree gets a chain of delay buffers ahead of its driver, at the
# highest node that all its late leaves share, so that the early side of a
# branch is delayed once and not at each leaf. A chain between a net and
# its own registers covers a net that drives both registers and gates.
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Find whether a clock net hangs below the AXI4-Lite clock gate
proc behind_aclk_gate {net} {
    global aclk_gate
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {$inst eq $aclk_gate} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

# Mean register arrival on each clock net, in ps, at both corners
proc net_means {} {
    global strip_registers
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk]} { error "Clock: no register arrival on clk" }
    set sums {}
    set counts {}
    dict for {pin corners} [dict get $latencies clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $strip_registers [[$iterm getInst] getName]]} continue
        set net [[$iterm getNet] getName]
        foreach corner {slow fast} {
            dict incr counts $net,$corner
            set sum [expr {[dict exists $sums $net,$corner] ? [dict get $sums $net,$corner] : 0.0}]
            dict set sums $net,$corner [expr {$sum + [dict get $corners $corner] * 1e12}]
        }
    }
    set means {}
    dict for {key sum} $sums {
        lassign [split $key ,] net corner
        dict set means $net $corner [expr {$sum / [dict get $counts $key]}]
    }
    return $means
}

proc corner_values {means corner} {
    set values {}
    dict for {net corners} $means { lappend values [dict get $corners $corner] }
    return $values
}

# The child nets of a tree net, through buffers and clock gates, and its
# registers
proc tree_loads {net} {
    global aclk_gate
    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend registers $iterm
        } elseif {$inst ne $aclk_gate} {
            set master [[$inst getMaster] getName]
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
        }
    }
    return [list $children $registers]
}

# Latest register mean below a net at SS
proc subtree_latest {net} {
    global means latest
    set name [$net getName]
    if {[dict exists $latest $name]} { return [dict get $latest $name] }
    lassign [tree_loads $net] children registers
    set value -1e9
    if {[llength $registers] && [dict exists $means $name]} { set value [dict get $means $name slow] }
    foreach child $children { set value [expr {max($value, [subtree_latest $child])}] }
    dict set latest $name $value
    return $value
}

# Put a chain of delay buffers ahead of an input pin, at the pin
proc delay_input {iterm count} {
    global top_delay_buffer balance_index balance_new
    set feed [$iterm getNet]
    lassign [pin_centre $iterm] x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [add_buffer clock_balance_$balance_index $top_delay_buffer $x $y $feed]
        set feed [add_clock_net clock_balance_${balance_index}_out $buffer]
        lappend balance_new $buffer
        incr balance_index
    }
    $iterm connect $feed
}

# Put a chain of delay buffers between a net and the given registers
proc delay_registers {net registers count} {
    global top_delay_buffer balance_index balance_new
    lassign [pin_centre [$net getFirstOutput]] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [add_buffer clock_balance_$balance_index $top_delay_buffer $x $y $net]
        set net [add_clock_net clock_balance_${balance_index}_out $buffer]
        lappend balance_new $buffer
        incr balance_index
    }
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay each net of the tree by what its latest leaf lacks of the target,
# less what the nets above it already add
proc balance_net {net added root} {
    global means balance_target step rounding top_max_delay_buffers
    set latest [subtree_latest $net]
    if {$latest < -1e8} { return }
    if {$net ne $root} {
        set count [expr {int(floor(($balance_target - $latest - $added) / $step + $rounding))}]
        if {$count > $top_max_delay_buffers} { error "Clock: [$net getName] needs $count delay buffers" }
        if {$count > 0} {
            set driver [[$net getFirstOutput] getInst]
            set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            delay_input $input $count
            set added [expr {$added + $count * $step}]
        }
    }
    lassign [tree_loads $net] children registers
    foreach child $children { balance_net $child $added $root }
    if {[llength $registers] && [llength $children] && [dict exists $means [$net getName]]} {
        set count [expr {int(floor(($balance_target - [dict get $means [$net getName] slow] - $added) / $step + $rounding))}]
        if {$count > 0} { delay_registers $net $registers $count }
    }
}

# Mean cell delay of the given buffers at SS, in ps
proc buffer_delay {buffers} {
    set sum 0.0
    foreach buffer $buffers {
        set name [$buffer getName]
        set sum [expr {$sum + [arrival_ps $name/Y slow] - [arrival_ps $name/A slow]}]
    }
    return [expr {$sum / [llength $buffers]}]
}

set strip_registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {[behind_aclk_gate [[$inst findITerm CLK] getNet]]} continue
    dict set strip_registers [$inst getName] 1
}
puts "Clock: [dict size $strip_registers] strip registers"

set balance_rounds 4
set balance_index 0
set step 25.0
set balance_target ""
set balance_quantile 0.95
for {set round 0} {$round < $balance_rounds} {incr round} {
    set means [net_means]
    set values [corner_values $means slow]
    # Balance to the 95th percentile of the leaf means, not to the latest
    # leaf. Before the balance of run top-17 the latest 25 of 1,435 leaf
    # nets (column 0's west end) stood at 1000 to 1013 ps against a mean of
    # 955 ps at SS, and a balance to the latest put the strip's mean at
    # 1009 ps. The leaves above the target keep their lag.
    if {$balance_target eq ""} {
        set sorted [lsort -real $values]
        set balance_target [lindex $sorted [expr {int(floor($balance_quantile * ([llength $sorted] - 1)))}]]
    }
    puts [format "Clock: round %d, %d leaf nets at %.1f to %.1f ps at SS against %.1f ps, one buffer %.1f ps" \
        $round [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $balance_target $step]
    if {$balance_target - [tcl::mathfunc::min {*}$values] < $step / 2} break
    # Round down in the first round, whose buffer delay is a guess
    set rounding [expr {$round == 0 ? 0.0 : 0.5}]
    set latest {}
    set balance_new {}
    balance_net $strip_net 0.0 $strip_net
    if {[llength $balance_new] == 0} break
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
    set step [buffer_delay $balance_new]
    puts [format "Clock: round %d added %d delay buffers of %.1f ps" $round [llength $balance_new] $step]
    if {$step <= 1.0} { error "Clock: a delay buffer added [format %.1f $step] ps" }
}
set means [net_means]
foreach corner {slow fast} {
    set values [corner_values $means $corner]
    puts [format "Clock: %d balance buffers, strip leaf means %.1f to %.1f ps at %s" $balance_index \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
}

lassign [measure_tree slow] pin_mean pin_spread strip_mean
set target [expr {$pin_mean + [dict get $tile_latency slow]}]
puts [format "Clock: tile pins %.1f ps (spread %.1f ps), tile registers %.1f ps, strip registers %.1f ps at SS" \
    $pin_mean $pin_spread $target $strip_mean]
lassign [delay_branch $strip_net clock_strip_delay $tap_x [expr {$tap_y + 4}] $target strip_arrival] delays strip_mean
puts [format "Clock: %d delay buffers take the strip registers to %.1f ps, %.1f ps from the tile registers" \
    $delays $strip_mean [expr {$strip_mean - $target}]]

# Clock the SRAMs ahead of the strip's registers, because each SRAM input
# has a 50 ps hold time that would otherwise take hold buffers (design
# review R7). Each column's SRAMs hang on the strip's register tree, one
# buffer a column, at the node of its manager's clock path that lies
# top_sram_lead ahead of the strip's registers, so that the lead follows the
# tree at both corners. A branch of their own from the trunk's tap, with 15
# delay buffers, led by 49 ps at SS but lagged the manager's registers by
# 61 ps at FF (run top-6), which failed the SRAM inputs' hold by up to 140 ps.
#
# The lead is set at SS, because the SRAM pins count in the array's skew
# budget of 100 ps at both corners. Set at FF alone it grew to 144 ps at SS
# (run top-8). What remains of the SRAM inputs' hold at FF is left to hold
# repair, with buffers.
set sram_corner slow
lassign [measure_tree $sram_corner] - - strip_mean_lead
set sram_target [expr {$strip_mean_lead - $top_sram_lead}]
set sram_by_column {}
foreach iterm $sram_pins {
    regexp {column(\d)} [[$iterm getInst] getName] -> column
    dict lappend sram_by_column $column $iterm
}

# The clock nets from a register of a column's manager up to the strip's
# tree root, with the arrival at each at SS. A net below a clock gate is
# left out, since an SRAM there would stop with the gate.
proc manager_clock_path {column} {
    global block
    set reference ""
    foreach inst [$block getInsts] {
        # Hierarchical names escape their separators in the database
        if {[string match "column${column}/manager/even_address_q*" [string map {\\ {}} [$inst getName]]]} {
            set reference $inst
            break
        }
    }
    if {$reference eq ""} { error "Clock: no address register in column $column's manager" }
    set net [[$reference findITerm CLK] getNet]
    set path {}
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set path {}
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^BUF} $master]} { error "Clock: [$inst getName] ($master) on column $column's clock path" }
        lappend path [list $net [arrival_ps [$inst getName]/Y $::sram_corner]]
        if {[string match clock_strip_* [$inst getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $path
}

proc column_sram_arrival {iterms} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set times {}
    foreach iterm $iterms {
        lappend times [arrival_ps [[$iterm getInst] getName]/clk $::sram_corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

estimate_parasitics -placement
sta::worst_slack -max
set sram_delays 0
dict for {column iterms} $sram_by_column {
    set path [manager_clock_path $column]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # Take the latest node that leaves room for the column's buffer, and go
    # one node nearer the root while the SRAMs still arrive late
    set index 0
    while {$index < [llength $path] - 1 && [lindex $path $index 1] > $sram_target - 20.0} {
        incr index
    }
    set buffer [add_buffer clock_sram_column$column $top_trunk_buffer $x $y [lindex $path $index 0]]
    set net [add_clock_net clk_sram_column$column $buffer]
    foreach iterm $iterms { $iterm connect $net }
    detailed_placement
    set arrival [column_sram_arrival $iterms]
    while {$arrival > $sram_target + 10.0 && $index < [llength $path] - 1} {
        incr index
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $path $index 0]
        set arrival [column_sram_arrival $iterms]
    }
    set node [[[lindex $path $index 0] getFirstOutput] getInst]
    puts [format "Clock: column %d path %s, SRAMs at %.1f ps below %s, target %.1f ps" $column \
        [join [lmap step $path {format %.1f [lindex $step 1]}] /] $arrival [$node getName] $sram_target]
    # Delay the column's buffer at its input, so that the SRAMs keep the
    # column's strong buffer as their driver. A delay buffer is added only
    # where the SRAMs arrive more than half a buffer early. A buffer added
    # about 25 ps at SS (run top-7), a first guess that the first buffer's
    # measured step replaces.
    set delays 0
    set step 25.0
    while {$sram_target - $arrival > $step / 2} {
        set before $arrival
        set input [$buffer findITerm A]
        set feed [$input getNet]
        $input disconnect
        set delay [add_buffer clock_sram_delay_c${column}_$delays $top_delay_buffer $x $y $feed]
        $input connect [add_clock_net clock_sram_delay_c${column}_${delays}_out $delay]
        incr delays
        detailed_placement
        set arrival [column_sram_arrival $iterms]
        set step [expr {$arrival - $before}]
        if {$step <= 0} { error "Clock: a delay buffer in column $column's SRAM branch did not add delay" }
        if {$delays > $top_max_delay_buffers} { error "Clock: column $column's SRAMs need more than $top_max_delay_buffers delay buffers" }
    }
    incr sram_delays $delays
    puts [format "Clock: column %d SRAMs hang below %s with %d delay buffers, at %.1f ps, %.1f ps ahead of the strip registers at SS" \
        $column [$node getName] $delays $arrival [expr {$strip_mean_lead - $arrival}]]
}

# Report both corners
foreach corner {slow fast} {
    lassign [measure_tree $corner] pin_mean pin_spread strip_mean
    set times {}
    foreach iterm $sram_pins {
        lappend times [arrival_ps [[$iterm getInst] getName]/clk $corner]
    }
    set sram_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "Clock: %s tile pins %.1f ps (spread %.1f ps), tile registers %.1f ps, strip registers %.1f ps, SRAMs %.1f ps (%.1f to %.1f ps)" \
        $corner $pin_mean $pin_spread [expr {$pin_mean + [dict get $tile_latency $corner]}] $strip_mean \
        $sram_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Order the strip's chains by clock arrival. On run top-9's tree, at
# placement estimates, an ordering in 10 ps bins ahead of the tiles left 231
# strip scan inputs under 0 ps of hold, against 857 by location, with the
# same length of chain wire; this ordering, behind the tiles, keeps the
# row-0 tiles' scan inputs on the ports as in the RTL, and its tree's
# netlist shifted all eight chains in the scan shift simulation.
estimate_parasitics -placement
sta::worst_slack -max
set removed [reorder_top_scan_chains $top_scan_chains 10.0]
puts "Clock: scan chains ordered by arrival, $removed chain buffers taken out"

# Keep the trunk's buffers where they stand from here on
set trunk_buffers 0
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr trunk_buffers
    }
}
puts "Clock: $trunk_buffers trunk buffers fixed"

# Give the trunk double spacing, at the layers' own width (route_common.tcl):
# the clock port's net and every net that a trunk buffer drives. The strip's
# own trees keep the default rule, for room in the strip.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[top_trunk_net $net]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Clock: double spacing on $trunk_nets trunk nets"

# Legalize. Timing is repaired on the global routes, where the trunk's
# wires are known.
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT)

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $::env(REPORTS)/5_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/5_cts_skew.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/5_cts_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/5_cts_hold.rpt
write_stage_figures 5_cts
