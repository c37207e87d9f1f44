# Stage figures for the run table

# Write the timing, area and clock figures of a stage and print them
proc write_stage_figures {stage} {
    set block [ord::get_db_block]

    # Count the cells by kind and flavour
    set counts [dict create cells 0 flops 0 clock_gates 0 clock_buffers 0 taps 0 fill 0 slvt 0]
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} continue
        if {[string match FILL* $name] || [string match DECAP* $name]} {
            dict incr counts fill
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        dict incr counts cells
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[$inst getSourceType] eq "TIMING" && [regexp {^(BUF|INV)} $name] && [string match clkbuf* [$inst getName]]} {
            dict incr counts clock_buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]

    # Read setup and hold over every loaded corner
    set figures [list \
        setup_wns_ps [format %.1f [sta::worst_slack -max]] \
        setup_tns_ns [format %.2f [expr {[sta::total_negative_slack -max] / 1000.0}]] \
        hold_wns_ps [format %.1f [sta::worst_slack -min]] \
        hold_tns_ns [format %.2f [expr {[sta::total_negative_slack -min] / 1000.0}]] \
        cell_area_um2 [format %.1f $cell_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $core_area}]] \
        slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]]

    # Measure the tree once it is built
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lassign [::clock_arrival::measure clk] name pins means
        dict for {corner mean} $means {
            lappend figures clock_latency_${corner}_ps [format %.1f [sta::time_sta_ui $mean]]
        }
        dict for {corner spread} [clock_arrival_spread $pins] {
            lappend figures clock_skew_${corner}_ps [format %.1f [sta::time_sta_ui $spread]]
        }
    }

    set file [open $::env(REPORTS)/$stage.figures w]
    foreach {key value} [concat $figures $counts] {
        puts $file "$key $value"
        puts "Figures: $stage $key $value"
    }
    close $file
}

# Spread of the register clock arrivals at each corner
proc clock_arrival_spread {pins} {
    set times {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    return [dict map {corner values} $times {
        expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
    }]
}

# Worst slack of the paths between clk and aclk, both ways, in ps ("none"
# where no path is timed). Only a session with one corner loaded times
# them as sign-off does (exclude_mixed_corner_crossings).
proc crossing_slack {type} {
    set worst ""
    foreach {from to} {clk aclk aclk clk} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Worst hold slack from the scan enable, freed as the shift mode frees it,
# in ps; the enable is held at 0 again afterwards
proc scan_enable_hold_slack {port} {
    release_scan_enable $port
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    set_case_analysis 0 [get_ports $port]
    return $slack
}

# Write and print the figures of a top stage at the one corner loaded:
# every path, the paths between clk and aclk, and the scan enable's hold
proc write_corner_figures {stage role} {
    set figures [list \
        setup_wns_ps [format %.1f [sta::worst_slack -max]] \
        setup_tns_ns [format %.2f [expr {[sta::total_negative_slack -max] / 1000.0}]] \
        hold_wns_ps [format %.1f [sta::worst_slack -min]] \
        hold_tns_ns [format %.2f [expr {[sta::total_negative_slack -min] / 1000.0}]] \
        crossing_setup_wns_ps [crossing_slack max] \
        crossing_hold_wns_ps [crossing_slack min] \
        enable_hold_wns_ps [scan_enable_hold_slack scan_en]]
    set file [open $::env(REPORTS)/${stage}_$role.figures w]
    foreach {key value} $figures {
        puts $file "$key $value"
        puts "Figures: $stage $role $key $value"
    }
    close $file
}
