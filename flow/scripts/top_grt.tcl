# Control top global route and repair

source flow/settings.tcl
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

# Route globally, and stop on overflow. The trunk's rule is brought to the
# form that top_cts.tcl now gives (route_common.tcl).
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers
set block [ord::get_db_block]
keep_rule_on_top_trunk $block
narrow_trunk_rules $block
foreach {layer adjustment} $top_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance on the routed wires. The scan enable is freed
# for this: held at 0 its fan-out is a constant, which repair_design leaves
# alone, and sign-off judged the clock gates' enable pins at up to 0.374 ns
# against 0.32 ns (run top-8).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_grt_congestion_design.rpt

# Repair after the global route. TOP_GRT_REPAIR chooses how far:
#   design  slew repair alone
#   setup   and setup repair (the default)
#   full    and hold repair, with the scan enable held at 0 as sign-off
#           holds it, at the cost of setup where it must
# The hold repair is not the default: in runs top-6 and top-7 it had made
# no step after 55 minutes, and after at least 10 when it was stopped, on
# over 3,000 endpoints behind the strip's register tree, whose spread is
# about 100 ps. The hold misses stand open in sign-off until the tree is
# balanced better.
set repair_mode [expr {[info exists ::env(TOP_GRT_REPAIR)] ? $::env(TOP_GRT_REPAIR) : "setup"}]
if {[lsearch -exact {design setup full} $repair_mode] < 0} {
    error "Global route: TOP_GRT_REPAIR is $repair_mode, not design, setup or full"
}
puts "Global route: repair $repair_mode"
if {$repair_mode ne "design"} {
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100 -verbose
    if {$repair_mode eq "full"} {
        repair_timing -hold -hold_margin $top_hold_margin -allow_setup_violations -verbose
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_grt_congestion_timing.rpt
}
check_placement -verbose

write_db $::env(OUTPUT)

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/6_grt_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/6_grt_hold.rpt
report_clock_skew -setup -digits 1 > $::env(REPORTS)/6_grt_skew.rpt
write_stage_figures 6_grt
