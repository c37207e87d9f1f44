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

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_grt_congestion_design.rpt

# TOP_GRT_REPAIR=design stops after the slew repair, for a first routed top
# whose timing misses sign-off is to measure: in runs top-6 and top-7 the
# hold repair below had made no step after 55 minutes, and after at least
# 10 when it was stopped.
set repair_timing [expr {![info exists ::env(TOP_GRT_REPAIR)] || $::env(TOP_GRT_REPAIR) ne "design"}]

# Repair setup, then hold. Hold is repaired with the scan enable held at 0,
# as sign-off holds it in both modes, and may cost setup: the strip's
# register tree spreads over about 150 ps, so that many paths need hold
# buffers where setup is also short, and a hold repair that kept setup made
# no step in 55 minutes (run top-6).
if {$repair_timing} {
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $top_hold_margin -allow_setup_violations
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
