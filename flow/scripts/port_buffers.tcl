# Buffer the input ports that buffer_ports leaves out (buffer_held_ports in
# libraries.tcl). On a global-routed database the routes are updated
# incrementally. A database whose ports all have a buffer passes through
# unchanged.

source flow/settings.tcl
source flow/scripts/libraries.tcl

set level $::env(LEVEL)
if {$level eq "top"} {
    read_top_corner_libraries
} else {
    read_corner_libraries
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] \
    -clock [expr {$level eq "top" ? $top_clock_layers : "M4-$tile_max_layer"}]

set scan_enable [expr {$level eq "top" ? "scan_en" : "scan_en_in"}]
unset_case_analysis [get_ports $scan_enable]
set inserted [buffer_held_ports $port_buffer_cell]
set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
if {$inserted > 0} {
    if {$routed} { global_route -start_incremental }
    estimate_parasitics -placement
    repair_design
    detailed_placement
    if {$routed} { global_route -end_incremental }
    check_placement -verbose
}
set_case_analysis 0 [get_ports $scan_enable]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getName] eq $scan_enable} {
        puts "Ports: $scan_enable drives [llength [$net getITerms]] pins"
    }
}
puts "Ports: $inserted ports buffered"
write_db $::env(OUTPUT)
