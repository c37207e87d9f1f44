# Detailed route of a timing ECO, then fill and supplies. eco.tcl sources
# it after its global route; it also runs alone on the database that eco.tcl
# writes there (OUTPUT_GRT), with INPUT, OUTPUT, REPORTS and LEVEL set.
#
# ECO_REROUTE (default eco_reroute in settings.tcl): changed routes the nets
# whose wires eco.tcl took off and keeps every other wire; all takes the
# wires off every signal net and routes the level again on its global-route
# guides. On the tile the changed nets' route stood at over 900,000 markers
# a third of the way through its first pass, three times, with the markers
# on the scan enable's buffer tree; in the third, with unchanged cells held
# in place, no net of that tree was among those routed again (run tile-9).

if {![info exists level]} {
    source flow/settings.tcl
    source flow/scripts/libraries.tcl
    source flow/scripts/route_common.tcl
    set level $::env(LEVEL)
    read_db $::env(INPUT)
    set block [ord::get_db_block]
} elseif {[info procs narrow_trunk_rules] eq ""} {
    source flow/scripts/route_common.tcl
}
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : $eco_reroute}]
if {$reroute ni {changed all}} {
    error "ECO_REROUTE is changed or all, not $reroute"
}
if {$reroute eq "all"} {
    set taken 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    puts "ECO: wires taken off all $taken routed signal nets"
}

set_thread_count [set ${level}_route_threads]
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] \
    -clock [expr {$level eq "top" ? $top_clock_layers : "M4-$tile_max_layer"}]
narrow_trunk_rules $block
set report $::env(REPORTS)/6_eco_drc.rpt
detailed_route -output_drc $report -verbose 1
set markers [count_markers $report]
summarize_markers $report
puts "ECO route: $markers markers"
# Keep the routed database before fill, so that a fault in the steps below
# does not cost the route
write_db $::env(OUTPUT)

# Fill every free site, and connect the fill's rails
filler_placement $tile_fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $::env(OUTPUT)
