# Hold delay chains at the top's input ports, sourced by top_hold.tcl on
# the global route stage's database.
#
# The port budgets put every input's launch at the clock arrival of the
# strip register nearest the mean (at_mean_arrival, with a minimum input
# delay of 0), and the 5% derate falls on that reference's whole clock path
# (early) and on the capturing register's (late), about 950 ps at SS, with
# no common path between them. An input that runs through its port buffer
# straight into a register therefore misses hold by some 100 ps plus the
# two registers' skew: job_in_data into admission/job_record read -131.6 ps
# at SS on run top-12's global routes. repair_timing -hold took those
# endpoints to -80.7 ps and then made no step in 700 iterations. Each such
# port gets a chain of buffers ahead of its loads instead, sized from its
# own hold slack at each corner and bounded by its setup slack at SS.
#
# Run top-15 built those chains of BUFx2 alone (2,454 cells on 257 ports,
# about 10 ps each at FF) and set each chain at its loads' centroid: 1,116
# of them stood in the 20 um square behind the south pin band, where its
# detailed route kept 6,480 of its 6,515 markers after five passes. The
# first round therefore takes the kit's hold buffer HB4xp67 (50 ps at FF,
# 112 ps at SS into 1.5 fF, against 13 and 25 ps for BUFx2), and later
# rounds make up the rest with BUFx2. Each chain's cells are set along the
# line from its driver to its loads, and the hold buffers are legalised
# with a site of padding at each side. In run top-16 the first round took as
# many hold buffers as the larger need took with at most a quarter of a cell
# to spare (457), and BUFx2 made up the rest (389): 203 of the 846 stood in
# the 10 um square at x 286 to 296 um behind the pin band, where its
# detailed route kept its markers. The first round now takes enough hold
# buffers for the larger need, where the port's setup slack allows.

set port_hold_cell HB4xp67_ASAP7_75t_R
set port_hold_buffer BUFx2_ASAP7_75t_L
set port_hold_threshold -30.0
set port_hold_setup_reserve 30.0

# Worst slack of the paths from a port, in ps (1e9 when none)
proc port_slack {port type corner} {
    set paths [find_timing_paths -from $port -path_delay $type -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# The net whose loads a port's chain goes ahead of: the port buffer's output
# where the port feeds one buffer, else the port's own net
proc port_chain_net {port} {
    global block
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Where a net's driver sits: the port's pin, or the driving cell
proc net_driver_location {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "Port hold: net [$net getName] has no driver"
}

proc add_port_chain {port count master_name} {
    global block db port_hold_index
    set net [port_chain_net $port]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $loads]} { return 0 }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    lassign [net_driver_location $net] drive_x drive_y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "Port hold: no master $master_name" }
    set feed $net
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {($index + 1.0) / ($count + 1.0)}]
        set x [expr {int($drive_x + $share * ($load_x - $drive_x))}]
        set y [expr {int($drive_y + $share * ($load_y - $drive_y))}]
        set inst [odb::dbInst_create $block $master port_hold_$port_hold_index]
        $inst setLocation [expr {$x / 54 * 54}] [expr {$y / 270 * 270}]
        $inst setPlacementStatus PLACED
        $inst setSourceType TIMING
        [$inst findITerm A] connect $feed
        set feed [odb::dbNet_create $block port_hold_${port_hold_index}_net]
        [$inst findITerm Y] connect $feed
        incr port_hold_index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    return $count
}

set port_hold_index 0
set hold_ports {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} continue
    lappend hold_ports $port
}
# First guesses of one cell's early delay at each corner and its late
# delay at SS, in ps (from the Liberty tables into 1.5 fF); the rounds of
# BUFx2 after the first use what the last such round gave at each port
set coarse_step [dict create slow 105.0 fast 47.0]
set coarse_late_step 118.0
set step_guess [dict create slow 20.0 fast 10.0]
set late_step 28.0
set port_hold_rounds 4
set chains {}
set cells_used [dict create]
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set coarse [expr {$round == 0}]
    set master_name [expr {$coarse ? $port_hold_cell : $port_hold_buffer}]
    estimate_parasitics -global_routing
    set worst 1e9
    set plan {}
    foreach port $hold_ports {
        set name [get_full_name $port]
        set slacks [dict create]
        foreach corner {slow fast} { dict set slacks $corner [port_slack $port min $corner] }
        set hold [tcl::mathfunc::min {*}[dict values $slacks]]
        set worst [expr {min($worst, $hold)}]
        # Measure what the last round's buffers gave
        if {[dict exists $chains $name last]} {
            lassign [dict get $chains $name last] count before last_coarse
            if {!$last_coarse} {
                foreach corner {slow fast} {
                    set gained [expr {([dict get $slacks $corner] - [dict get $before $corner]) / $count}]
                    if {$gained > 1.0} { dict set chains $name step $corner $gained }
                }
            }
            dict unset chains $name last
        }
        if {$hold >= $port_hold_threshold && ![dict exists $chains $name count]} continue
        if {$hold >= $::top_hold_margin} continue
        set count 0
        foreach corner {slow fast} {
            set need [expr {$::top_hold_margin - [dict get $slacks $corner]}]
            if {$need <= 0} continue
            if {$coarse} {
                # Enough hold buffers for the need, where setup allows
                set count [expr {max($count, int(ceil($need / [dict get $coarse_step $corner])))}]
            } else {
                set step [expr {[dict exists $chains $name step $corner] ? [dict get $chains $name step $corner] : [dict get $step_guess $corner]}]
                set count [expr {max($count, int(ceil($need / $step)))}]
            }
        }
        if {!$count} continue
        set setup [port_slack $port max slow]
        set room [expr {int(floor(($setup - $port_hold_setup_reserve) / ($coarse ? $coarse_late_step : $late_step)))}]
        if {$room < $count} {
            puts [format "Port hold: %s needs %d of %s, its setup slack %.1f ps allows %d" $name $count $master_name $setup $room]
            set count [expr {max(0, $room)}]
        }
        if {$count > 0} { lappend plan $port $count $slacks }
    }
    puts [format "Port hold: round %d (%s), worst port hold slack %.1f ps, %d ports to delay" $round $master_name $worst [expr {[llength $plan] / 3}]]
    if {![llength $plan]} {
        if {$coarse} continue
        break
    }
    global_route -start_incremental
    set added 0
    foreach {port count slacks} $plan {
        set name [get_full_name $port]
        incr added [add_port_chain $port $count $master_name]
        dict set chains $name last [list $count $slacks $coarse]
        set before [expr {[dict exists $chains $name count] ? [dict get $chains $name count] : 0}]
        dict set chains $name count [expr {$before + $count}]
    }
    dict incr cells_used $master_name $added
    # The hold buffers get a site of padding at each side, so that the
    # legaliser spreads them among the port logic
    set_placement_padding -masters $port_hold_cell -left 1 -right 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_grt_congestion_port_hold.rpt
    puts "Port hold: round $round added $added of $master_name"
}
dict for {master_name used} $cells_used { puts "Port hold: $used of $master_name" }
puts "Port hold: $port_hold_index buffers on [dict size $chains] ports"
