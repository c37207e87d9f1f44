# Second ECO round on the routed top, one corner a session: ROLE fast, then
# ROLE slow on the fast session's database, and one detailed route after
# both (eco_route.tcl)
#
# The first round (top_eco.tcl) repairs with both corners loaded and leaves
# the paths between clk and aclk out. On its routed result (run top-25)
# sign-off read the aclk group's setup at -3.4 ps at SS, the scan enable's
# hold at FF at -21.1 ps into the aclk registers' SE pins, and 54 pins over
# the slew limit at SS, the worst behind gates that the setup repair cloned
# after the slew repair had run. Here each corner is loaded alone, as
# sign-off times it, so the crossings are repaired too; the slew repair runs
# again after the setup repair; and the strip registers that the tiles'
# outputs reach keep the first round's extra hold margin.
#
# The fast session repairs slew and capacitance, then hold with the scan
# enable free and a setup margin kept for SS (top_fast_hold_setup_margin).
# The slow session repairs slew and capacitance, setup with the ECO margin,
# slew and capacitance again, and hold at SS. Each session extracts the
# wires that its database holds. The slow session's database lacks the
# wires of the nets that the fast session changed, which read as pin loads
# alone there: the fast session's hold buffers stand beside their loads.

source flow/settings.tcl
use_top_legalizer
source flow/scripts/libraries.tcl
source flow/scripts/figures.tcl
source flow/scripts/hold_mend.tcl

set role $::env(ROLE)
if {$role ni {slow fast}} { error "ECO: ROLE is $role, not slow or fast" }
set eco_slew_margin 15
set eco_cap_margin 10
set eco_hold_uncertainty 8.0
set eco_tile_output_hold_margin 10.0

read_one_corner_libraries top $role
read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(REPORTS)/6_eco2_${role}_input.spef
write_spef $spef
read_spef $spef

proc eco_figures {when} {
    puts [format "ECO %s: %s, setup %.1f ps, hold %.1f ps, between clk and aclk setup %s ps and hold %s ps, scan enable hold %s ps, %d slew and %d capacitance violations" \
        $::role $when [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [crossing_slack max] [crossing_slack min] [scan_enable_hold_slack scan_en] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "extracted wires"

# The strip registers that the tiles' outputs reach keep the first round's
# extra hold margin (top_eco.tcl)
set cells {}
foreach path [find_timing_paths -from [get_pins tile_c*_r*/clk] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[get_property $cell ref_name] eq "ciu_tile"} continue
    dict set cells [get_full_name $cell] $cell
}
set capture_pins {}
dict for {name cell} $cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend capture_pins $pin }
    }
}
if {[llength $capture_pins] != [dict size $cells]} {
    error "ECO: [llength $capture_pins] clock pins found on [dict size $cells] strip cells that the tiles' outputs reach"
}
set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $eco_tile_output_hold_margin}] $capture_pins
puts "ECO $role: [llength $capture_pins] strip registers reached by the tiles' outputs, $eco_tile_output_hold_margin ps more hold uncertainty"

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
proc eco_repair_design {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
    set_case_analysis 0 [get_ports scan_en]
}

remove_fillers
set states [cell_states]
global_route -start_incremental

eco_repair_design
eco_figures "after the slew and capacitance repair"
if {$role eq "slow"} {
    repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal -max_iterations 400
    eco_figures "after the setup repair"
    eco_repair_design
    eco_figures "after the second slew and capacitance repair"
}
release_scan_enable scan_en
unset_case_analysis [get_pins tile_c*_r*/scan_en_in]
repair_timing -hold -hold_margin $top_hold_margin \
    -setup_margin [expr {$role eq "fast" ? $top_fast_hold_setup_margin : 0}] -max_iterations 400
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins tile_c*_r*/scan_en_in]
eco_figures "after the hold repair"

# Legalize the new and resized cells alone (top_eco.tcl)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $states $name]} continue
    set state [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $states $name] ne $state} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO $role: [llength $locked] unchanged cells held in place"

set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO $role: $changed cells changed, [dict size $nets] nets to route again"

set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::env(REPORTS)/6_eco2_${role}_congestion.rpt
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}
check_placement -verbose
write_db $::env(OUTPUT)
puts "ECO $role: wrote [file tail $::env(OUTPUT)]"
