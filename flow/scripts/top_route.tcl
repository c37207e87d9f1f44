# Control top detailed route, fill and supplies

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/route_common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# Route on a fixed thread count, because the router's memory grows with it
set_thread_count $top_route_threads
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers
narrow_trunk_rules $block
set part [route_part]
set report $::env(REPORTS)/6_route_drc.rpt
if {$part eq "first"} {
    set report $::env(REPORTS)/6_route_first_drc.rpt
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $route_first_passes
} else {
    # A marker report after every pass, so that a route that is stopped
    # still shows where it stood (run top-15 was stopped after six passes
    # at 6,321 markers with no report)
    detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1
}
set markers [count_markers $report]
summarize_markers $report
puts "Route: $markers markers"

if {$part ne "first"} {
    # Fill every free site, and connect the fill's rails
    filler_placement $tile_fill_cells
    global_connect
    check_supplies
    check_placement -verbose
}
write_db $::env(OUTPUT)
