# Global route and repair on its parasitics

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/figures.tcl

read_corner_libraries
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}

# Route globally, and stop on overflow
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock M4-$tile_max_layer
foreach {layer adjustment} $tile_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Assign layers by their resistance. The router's default assignment puts
# wires on the lowest layers that have room, and a clock net that reaches
# registers takes the signal layers: on run tile-14's tree the register
# spread grew from 16.4 ps on placement estimates (which put clock wires on
# M5) to 26.3 ps on the global routes, and setup lost 11.4 ps between the
# repair's end and the stage's end once the repaired nets were routed. With
# the resistance-aware assignment, on the same database, the stage ended at
# -6.2 ps (TNS -0.11 ns) against -22.2 ps, with a spread of 23.0 ps at SS.
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance on the routed wires, with the scan enable
# freed so that its tree is repaired on these wires too. Placement alone had
# repaired it, and sign-off read 14 enable pins at up to 0.331 ns against
# 0.32 ns at FF on the routed tile (run tile-10). The margin covers the
# detailed route's growth over the global routes.
unset_case_analysis [get_ports scan_en_in]
repair_design -slew_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en_in]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_grt_congestion_design.rpt

# Repair setup, then hold, in both modes as at the tree. The setup repair
# is capped, so that the stage ends in about half an hour.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $tile_hold_margin -verbose
release_scan_enable scan_en_in
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $tile_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en_in]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_grt_congestion_timing.rpt
check_placement -verbose

write_db $::env(OUTPUT)

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/6_grt_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/6_grt_hold.rpt
report_clock_skew -setup -digits 1 > $::env(REPORTS)/6_grt_skew.rpt
write_stage_figures 6_grt
