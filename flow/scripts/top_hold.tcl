# Control top hold repair on the global routes, in two sessions
#
# HOLD_STEP=ports reads the database that the global route stage writes
# (top_grt.tcl, setup repaired), puts delay chains at the input ports
# (port_hold.tcl) and writes its database. HOLD_STEP=repair reads that,
# repairs hold at every other endpoint, routes the changes globally and
# writes the database that the detailed route starts from. In one session
# the repair stopped at once with EST-0104 (inconsistent parasitics state):
# the chains' cells and nets are made by odb after estimate_parasitics, and
# a later estimate_parasitics does not clear the nets that those edits
# marked, which repair_timing refuses.
#
# In runs top-6 and top-7 the hold repair had made no step after 55
# minutes, on over 3,000 endpoints behind the strip's register tree; that
# tree's spread on the global routes came from the router's layer
# assignment, which the global route stage now makes by resistance. In run
# top-13 the repair stood at -80.7 ps for 700 iterations on the inputs that
# run straight into registers (job_in_data into admission/job_record), which
# the port chains now take.

source flow/settings.tcl
use_top_legalizer
source flow/scripts/libraries.tcl
source flow/scripts/figures.tcl
source flow/scripts/route_common.tcl

read_top_corner_libraries
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
exclude_mixed_corner_crossings
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set step $::env(HOLD_STEP)
if {$step eq "ports"} {
    set start [clock seconds]
    source flow/scripts/port_hold.tcl
    puts "Hold: port chains took [expr {[clock seconds] - $start}] s"
    check_placement -verbose
    write_db $::env(OUTPUT)
    exit
} elseif {$step ne "repair"} {
    error "Hold: HOLD_STEP is $step, not ports or repair"
}

# Every other endpoint, with the scan enable free as the shift mode times
# it (release_scan_enable). A hold miss that the enable's whole fan-out
# shares is repaired at the first driver of the path, the scan_en port,
# so one short chain ahead of the port buffer delays every SE pin, clock
# gate test enable and row-0 tile pin at once. Setup is kept: hit_out_ready,
# for one, has no setup slack for its hold delay (port_hold.tcl prints such
# ports). Capped, so that a repair that stands still ends: in run top-16 it
# stood at -19.2 ps from its tenth iteration on. hold_mend.tcl then delays
# the branches that the repair leaves.
set start [clock seconds]
release_scan_enable scan_en
unset_case_analysis [get_pins tile_c*_r*/scan_en_in]
repair_timing -hold -hold_margin $top_hold_margin -max_iterations 400 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins tile_c*_r*/scan_en_in]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_hold_congestion.rpt
puts "Hold: repair took [expr {[clock seconds] - $start}] s"

# What the repair leaves, on the branches that have setup room. The scan
# enable is held again, because the mend puts its buffer on the branch
# nearest the endpoint, which on the enable's fan-out is one for each SE pin.
set start [clock seconds]
source flow/scripts/hold_mend.tcl
hold_mend $top_hold_margin
puts "Hold: mend took [expr {[clock seconds] - $start}] s"
check_placement -verbose

write_db $::env(OUTPUT)

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Hold: from the scan enable, freed, [scan_enable_hold_slack scan_en] ps"
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/6_hold_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/6_hold_hold.rpt
report_clock_skew -setup -digits 1 > $::env(REPORTS)/6_hold_skew.rpt
write_stage_figures 6_hold
