# Clock tree and repair after the tree

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/figures.tcl

# Load both corners, so that one repair sees setup at SS and hold at FF
read_corner_libraries
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_parasitics
set block [ord::get_db_block]
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock M4-$tile_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}

# Repair setup once more on ideal clocks, with a margin for what the tree
# costs: the spread of the leaf clusters and the derate below the tree's
# first levels, where most launch and capture paths part (58 ps on the
# worst path of run tile-13's tree, 761 endpoints)
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
detailed_placement

# Clone each clock gate once per cluster of its registers, so that every
# gate drives one leaf cluster and sits at the leaf level of one tree with
# the ungated registers. With one gate ahead of up to 301 registers, the
# builder made a tree to the 60 gates and a second one to the ungated
# registers that shared only the clock pin (run tile-12): no reconvergence
# credit fell on their 330 ps, and the derate cost about 33 ps on every
# path between a gated and an ungated register. A clone has the gate's
# enable, test enable and clock, and a gated net of its own.
set clone_max_loads 20
set clone_master ICGx4_ASAP7_75t_L
set db [ord::get_db]

# Split a list of {iterm x y} at the median of the longer side, until each
# part has at most the given number of loads
proc bisect_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [bisect_loads [lrange $sorted $half end] $limit]]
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

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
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
    foreach cluster [bisect_loads $loads $clone_max_loads] {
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
puts "Clock: [llength $gates] clock gates cloned into [expr {[llength $gates] + $clone_count}], at most $clone_max_loads registers each"

# Buffer the enables, which now drive every clone of their gate
estimate_parasitics -placement
repair_design -verbose

# Build one tree from the clock pin on the south edge, with the gates and
# the ungated registers as its sinks. Only the clock net is listed, so that
# each gate drives its cluster directly, without a tree of its own below
# it. Non-default rules are assigned after the tree, because the builder's
# own rule stops repair_timing later (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $tile_clock_root_buffer \
    -buf_list $tile_clock_buffers \
    -sink_clustering_enable \
    -no_insertion_delay \
    -clk_nets clk \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets
detailed_placement

# Balance the leaf clusters. A gated cluster is later than an ungated one
# by its gate's delay, and the builder balances the tree to the gates'
# clock pins, not to the registers behind them. A chain of delay buffers
# between each early leaf net and its registers brings every cluster's
# mean arrival to the latest one's.
set balance_buffer BUFx4_ASAP7_75t_L
set balance_rounds 4
set balance_max_buffers 8
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Mean register arrival of each group, in ps, at both corners
proc group_means {groups} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies] clk]
    set sums {}
    dict for {pin corners} $latencies {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]/CLK
        if {![dict exists $groups $name]} continue
        set group [dict get $groups $name]
        foreach corner {slow fast} {
            dict incr counts $group,$corner
            set sum [expr {[dict exists $sums $group,$corner] ? [dict get $sums $group,$corner] : 0.0}]
            dict set sums $group,$corner [expr {$sum + [dict get $corners $corner] * 1e12}]
        }
    }
    set means {}
    dict for {key sum} $sums {
        lassign [split $key ,] group corner
        dict set means $group $corner [expr {$sum / [dict get $counts $key]}]
    }
    return $means
}

# Put a delay buffer between a clock net and the given loads
proc insert_delay {net loads name x y} {
    global block db balance_buffer
    set inst [odb::dbInst_create $block [$db findMaster $balance_buffer] $name]
    $inst setLocation [expr {round($x / 54.0) * 54}] [expr {round($y / 270.0) * 270}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# Each register's group is its leaf net; the head of a group is that net,
# its registers, and the place of its driver
set groups {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock [$inst findITerm CLK]
    dict set groups [$inst getName]/CLK [[$clock getNet] getName]
}
set heads {}
foreach name [lsort -unique [dict values $groups]] {
    set net [$block findNet $name]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[is_register [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} { error "Clock: leaf net $name has no driving cell" }
    dict set heads $name [list $net $loads $driver]
}
puts "Clock: [dict size $groups] registers on [dict size $heads] leaf nets"

# Raise the early groups toward the latest one, refining the delay of one
# buffer from each round. The target stays at the first round's latest
# mean, so that a group raised past it does not lift the rest.
set step 25.0
set inserted 0
dict for {group head} $heads { dict set added $group 0 }
set target ""
for {set round 0} {$round < $balance_rounds} {incr round} {
    set means [group_means $groups]
    set slow {}
    dict for {group corners} $means { lappend slow [dict get $corners slow] }
    if {$target eq ""} { set target [tcl::mathfunc::max {*}$slow] }
    puts [format "Clock: round %d, group means %.1f to %.1f ps at SS against %.1f ps, one buffer %.1f ps" \
        $round [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] $target $step]
    # Round down in the first round, whose buffer delay is a guess, and to
    # the nearest count once the delay is measured
    set rounding [expr {$round == 0 ? 0.0 : 0.5}]
    set planned {}
    dict for {group corners} $means {
        set count [expr {int(floor(($target - [dict get $corners slow]) / $step + $rounding))}]
        if {$count > 0} { dict set planned $group $count }
    }
    if {[dict size $planned] == 0} break
    set before $means
    set round_buffers 0
    dict for {group count} $planned {
        lassign [dict get $heads $group] net loads inst
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name clock_balance_[string map {/ _ [ _ ] _ . _ \\ {}} $group]_[dict get $added $group]
            set net [insert_delay $net $loads $name $x $y]
            dict incr added $group
            incr round_buffers
        }
        dict set heads $group [list $net $loads $inst]
        if {[dict get $added $group] > $balance_max_buffers} {
            error "Clock: group $group needs more than $balance_max_buffers delay buffers"
        }
    }
    incr inserted $round_buffers
    detailed_placement
    set after [group_means $groups]
    set gained 0.0
    dict for {group count} $planned {
        set gained [expr {$gained + [dict get $after $group slow] - [dict get $before $group slow]}]
    }
    set step [expr {$gained / $round_buffers}]
    if {$step <= 1.0} { error "Clock: a delay buffer added [format %.1f $step] ps" }
}

# Trim each cluster with the size of the cell that drives it (the last
# delay buffer, or the clock gate), since a delay buffer's step of 24 ps
# left the clusters within half a step of the target. Each size is
# measured on every cluster at once, and each cluster then takes the size
# that brings it nearest the median, among the sizes that keep its slew
# within the worst before the trim. Unbounded, the trim took clock pins
# from 83 to 102 ps at SS.
set trim_sizes {
    BUF {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    ICG {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set drivers {}
set clusters {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set kind [string range [[$driver getMaster] getName] 0 2]
        if {$kind ne "BUF" && $kind ne "ICG"} continue
        dict set clusters [$inst getName]/CLK [$driver getName]
        dict set drivers [$driver getName] [list $driver $kind]
    }
}
proc driver_slew {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    return [get_property [get_pins [$inst getName]/$output] slew_max]
}
set means [group_means $clusters]
set slew_cap 0.0
dict for {name driver} $drivers {
    set slew_cap [expr {max($slew_cap, [driver_slew [lindex $driver 0]])}]
}
set slow {}
dict for {cluster corners} $means { lappend slow [dict get $corners slow] }
set median [lindex [lsort -real $slow] [expr {[llength $slow] / 2}]]
set measured {}
for {set index 0} {$index < 5} {incr index} {
    dict for {name driver} $drivers {
        lassign $driver inst kind
        set sizes [dict get $trim_sizes $kind]
        if {$index < [llength $sizes]} { $inst swapMaster [$db findMaster [lindex $sizes $index]] }
    }
    dict for {cluster corners} [group_means $clusters] {
        lassign [dict get $drivers $cluster] inst kind
        set sizes [dict get $trim_sizes $kind]
        if {$index >= [llength $sizes]} continue
        if {[driver_slew $inst] > $slew_cap} continue
        dict set measured $cluster [lindex $sizes $index] [dict get $corners slow]
    }
}
dict for {cluster options} $measured {
    set best ""
    set error ""
    dict for {size mean} $options {
        if {$error eq "" || abs($mean - $median) < $error} {
            set error [expr {abs($mean - $median)}]
            set best $size
        }
    }
    [lindex [dict get $drivers $cluster] 0] swapMaster [$db findMaster $best]
}
detailed_placement
puts [format "Clock: %d clusters trimmed to %.1f ps at SS, driver slew at most %.1f ps" [dict size $measured] $median $slew_cap]

# Report the groups' spread at both corners
set means [group_means $groups]
foreach corner {slow fast} {
    set values {}
    dict for {group corners} $means { lappend values [dict get $corners $corner] }
    puts [format "Clock: %d delay buffers, group means %.1f to %.1f ps at %s" $inserted \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
}
set latencies [dict get [::clock_arrival::latencies] clk]
foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $latencies { lappend values [expr {[dict get $corners $corner] * 1e12}] }
    puts [format "Clock: register arrivals %.1f to %.1f ps at %s (%.1f ps)" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Give the trunk double spacing, at the layers' own width (a wider wire on
# a default via is a shape that the rect-only rule forbids, route_common.tcl).
# Trunk nets are the clock nets
# whose loads are all buffers or clock gates, which leaves the leaf nets at
# the default rule.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Clock: double spacing on $trunk_nets trunk nets"

# Legalize the tree's buffers
detailed_placement

# Read the constraints again, so that the port budgets count from the mean
# register clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin for flat timing at the top. The
# setup repair is capped: it gains about 20 iterations a minute here, and
# the global route stage repairs again on its own parasitics.
repair_timing -setup -repair_tns 100 -max_iterations 600 -verbose
repair_timing -hold -hold_margin $tile_hold_margin -verbose
detailed_placement

# Repair hold on the shift paths and on scan_en_in. With the enable free,
# as the shift mode times it, the chains and the enable's fan-out are timed
# in the same session (release_scan_enable).
release_scan_enable scan_en_in
estimate_parasitics -placement
repair_timing -hold -hold_margin $tile_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en_in]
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
