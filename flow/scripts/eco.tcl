# Timing ECO on a routed level

source flow/settings.tcl
source flow/scripts/libraries.tcl

set level $::env(LEVEL)
# ECO_CORNER=slow or fast loads that corner alone, which times the top's
# paths between clk and aclk as sign-off does: fast repairs hold at FF with
# a setup margin kept for SS (top_fast_hold_setup_margin), and slow then
# repairs setup, keeping those hold buffers, and hold at SS
set eco_corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "both"}]
if {$eco_corner ne "both"} {
    read_one_corner_libraries $level $eco_corner
} elseif {$level eq "top"} {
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
if {$eco_corner eq "both" && $level eq "top"} {
    exclude_mixed_corner_crossings
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] \
    -clock [expr {$level eq "top" ? $top_clock_layers : "M4-$tile_max_layer"}]

# Read the extracted parasitics of the routed database at each corner
if {[info exists ::env(SPEF_SLOW)]} {
    if {$eco_corner ne "both"} {
        read_spef [expr {$eco_corner eq "slow" ? $::env(SPEF_SLOW) : $::env(SPEF_FAST)}]
    } else {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
    }
} else {
    # Extract with the platform's rules, as the final stage does, and read
    # the SPEF back for each corner. The extraction alone annotated one
    # corner only, which read +59.8 ps setup where sign-off read -18.5 ps.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $::env(REPORTS)/6_eco_input.spef
    write_spef $spef
    if {$eco_corner eq "both"} {
        read_spef -corner slow $spef
        read_spef -corner fast $spef
    } else {
        read_spef $spef
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$eco_corner ne "both"} {
    source flow/scripts/figures.tcl
    puts "ECO: between clk and aclk at $eco_corner, setup [crossing_slack max] ps, hold [crossing_slack min] ps"
}

# Note every cell's footprint and place, so that the nets of changed cells
# can be rerouted. A cell's flavours (L, R, SL) share one footprint and
# differ only in their threshold layer, so a threshold swap in place keeps
# every wire and is not a change here.
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Repair on the extracted wires, with the fill taken out for room
remove_fillers
set before [cell_states]
global_route -start_incremental

# Give every tie load its own tie cell, since one tie cell on 424 pins broke
# the slew limit (run tile-8), and repair slew, capacitance and fan-out on
# the extracted wires. The tie nets' old wires are taken off below.
set tie_nets [tie_net_names]
split_tie_fanout
repair_design
# Setup is repaired with a margin, since the changed nets route again and
# slack moved by several ps between the global and the detailed route
if {$eco_corner eq "both"} {
    repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
} elseif {$eco_corner eq "slow"} {
    repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
}
# Hold is repaired with the scan enable free, as the shift mode times it
# (release_scan_enable). The buffers that this puts on the enable's tree,
# whose nets are among the largest in the tile, route again with every
# other net (eco_reroute all): the changed-net route of run tile-8's ECO
# diverged on that tree.
set enable [expr {$level eq "top" ? "scan_en" : "scan_en_in"}]
release_scan_enable $enable
repair_timing -hold -hold_margin [set ${level}_hold_margin] \
    -setup_margin [expr {$eco_corner eq "fast" ? $top_fast_hold_setup_margin : 0}]
set_case_analysis 0 [get_ports $enable]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$eco_corner ne "both"} {
    puts "ECO: between clk and aclk at $eco_corner after repair, setup [crossing_slack max] ps, hold [crossing_slack min] ps"
}
# Legalize the new and resized cells alone: every other placed cell is
# locked, so that its wires stay. Unlocked, the legalizer moved neighbours
# by up to 2.3 um, whose nets then routed again, among them the scan
# enable's tree (55 to 63 loads a net), where run tile-8's changed-net route
# twice stood at over 900,000 markers a third of the way through its first
# pass.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name]} continue
    set state [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before $name] ne $state} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] unchanged cells held in place"

# Take the wires off every net of a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $changed cells changed, [dict size $nets] nets to route again"
set sizes {}
dict for {name net} $nets {
    lappend sizes [list $name [llength [$net getITerms]]]
}
puts "ECO: largest nets to route again: [lrange [lsort -integer -decreasing -index 1 $sizes] 0 4]"

# Route the changed nets globally with the trunk's rule lifted, and put the
# rule back for the detailed route. With the rule on, the incremental route
# took it off net after net for congestion and had not ended after 40
# minutes (run tile-8); the trunk's own wires are not rerouted.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::env(REPORTS)/6_eco_congestion.rpt
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}

if {[info exists ::env(OUTPUT_GRT)]} {
    write_db $::env(OUTPUT_GRT)
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "grt"} {
    exit
}
source flow/scripts/eco_route.tcl
