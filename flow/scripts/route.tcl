# Detailed route, fill and supplies. ROUTE_PART=first (route_common.tcl)
# stops part way for a look at the markers.

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/route_common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set part [route_part]

# Route on a fixed thread count, because the router's memory and its result
# follow it
set_thread_count $tile_route_threads
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock M4-$tile_max_layer
narrow_trunk_rules $block
set report $::env(REPORTS)/6_route_drc.rpt
if {$part eq "first"} {
    set report $::env(REPORTS)/6_route_first_drc.rpt
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $route_first_passes
} else {
    detailed_route -output_drc $report -verbose 1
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
