# Control top timing with one corner loaded

source flow/settings.tcl
use_top_legalizer
source flow/scripts/libraries.tcl
source flow/scripts/figures.tcl
source flow/scripts/hold_mend.tcl

# The two-corner stages leave out the paths between clk and aclk
# (exclude_mixed_corner_crossings), so here the corner ROLE is loaded
# alone, as sign-off times it. REPAIR none reports only, hold repairs hold
# at FF, and setup_hold repairs setup and then hold at SS.
set role $::env(ROLE)
set stage $::env(STAGE)
set repair [expr {[info exists ::env(REPAIR)] ? $::env(REPAIR) : "none"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_routing"}]
if {$role ni {slow fast}} {
    error "Corner: ROLE is $role, not slow or fast"
}
if {!($repair eq "none" || ($repair eq "hold" && $role eq "fast") || ($repair eq "setup_hold" && $role eq "slow"))} {
    error "Corner: REPAIR is $repair at $role, not none, hold at fast or setup_hold at slow"
}
if {$parasitics ni {placement global_routing} || ($repair ne "none" && $parasitics ne "global_routing")} {
    error "Corner: PARASITICS is $parasitics, not placement or global_routing, or placement with REPAIR $repair"
}

read_one_corner_libraries top $role
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers
estimate_parasitics -$parasitics
puts "Corner: $stage at $role alone, repair $repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$repair ne "none"} {
    set start [clock seconds]
    puts [format "Corner: before repair, between clk and aclk setup %s ps, hold %s ps" \
        [crossing_slack max] [crossing_slack min]]

    # Repair setup at SS, keeping the buffers of the hold repair at FF
    if {$repair eq "setup_hold"} {
        repair_timing -setup -repair_tns 100 -max_iterations 400 -skip_buffer_removal -verbose
    }

    # Repair hold with the scan enable free, as the shift mode times it.
    # At FF the repair keeps a setup margin for SS's sake
    # (top_fast_hold_setup_margin). Capped, as in top_hold.tcl.
    release_scan_enable scan_en
    unset_case_analysis [get_pins tile_c*_r*/scan_en_in]
    set setup_margin [expr {$role eq "fast" ? $top_fast_hold_setup_margin : 0}]
    repair_timing -hold -hold_margin $top_hold_margin -setup_margin $setup_margin -max_iterations 400 -verbose
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_pins tile_c*_r*/scan_en_in]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/${stage}_${role}_congestion.rpt

    # Mend what the repair leaves at SS, with the scan enable held: a mend
    # buffer goes on the branch nearest the endpoint, which on the enable's
    # fan-out would be one for each SE pin
    if {$role eq "slow"} {
        hold_mend $top_hold_margin
    }

    # What the repair leaves on the enable's fan-out at FF, with the enable
    # freed again (enable_hold_mend, hold_mend.tcl)
    if {$role eq "fast"} {
        release_scan_enable scan_en
        unset_case_analysis [get_pins tile_c*_r*/scan_en_in]
        enable_hold_mend scan_en $top_hold_margin $setup_margin
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_pins tile_c*_r*/scan_en_in]
    }
    puts "Corner: repair took [expr {[clock seconds] - $start}] s"
    check_placement -verbose
    write_db $::env(OUTPUT)
    estimate_parasitics -$parasitics
}

# Report this corner's timing, the paths between clk and aclk among them
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/${stage}_${role}_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/${stage}_${role}_hold.rpt
write_corner_figures $stage $role
