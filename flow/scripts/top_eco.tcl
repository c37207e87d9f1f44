# Timing and electrical ECO on the routed top, on its extracted wires
#
# The top's stages repair on global-route estimates. On run top-24 the
# extracted wires then read 710 pins over the slew limit at SS (the global
# routes had left none), setup -72.3 ps at SS behind those slews, and hold
# -22.0 ps at FF and -38.7 ps at SS where the global routes had read +6.0 and
# +7.0 ps. This stage repairs slew, capacitance, setup and hold on the
# extracted wires with both corners loaded, and ends with the global route
# of the changed nets (OUTPUT); eco_route.tcl then routes in detail.
#
# Both corners are loaded in one session, so that one detailed route serves
# both repairs. As in the two-corner stages, the paths between clk and aclk
# are left out (exclude_mixed_corner_crossings); sign-off times them with
# one corner at a time.

source flow/settings.tcl
use_top_legalizer
source flow/scripts/libraries.tcl

# Slew and capacitance are repaired to these margins below their limits, in
# percent, for the wires that the detailed route lays again
set eco_slew_margin 15
set eco_cap_margin 10
# Hold uncertainty of the clocks (ciu_top.common.sdc), in ps, and the extra
# hold margin at the strip registers that the tiles' outputs reach. The
# tile's Liberty view, which this stage and sign-off read, gives the row-0
# tiles' result_out paths more delay than the tile's netlist and parasitics
# do: on run top-24, tile_c2_r0/result_out[76] to
# column2/manager/result_kind_q[1] read -22.0 ps at FF in sign-off and
# -29.7 ps in flat timing. The extra margin covers that 7.7 ps.
set eco_hold_uncertainty 8.0
set eco_tile_output_hold_margin 10.0

read_top_corner_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
exclude_mixed_corner_crossings
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers

# Extract with the platform's rules, as the final stage does, and read the
# SPEF back for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(REPORTS)/6_eco_input.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc eco_figures {when} {
    puts [format "ECO: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $when \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "extracted wires"

# The strip registers that the tiles' outputs reach, by their clock pins:
# the endpoints of the paths that the tiles launch, less the tiles' own
# inputs. A path end is freed by the next timing query, so the cells are
# gathered first.
proc tile_output_capture_pins {} {
    set cells {}
    foreach path [find_timing_paths -from [get_pins tile_c*_r*/clk] -path_delay min \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[get_property $cell ref_name] eq "ciu_tile"} continue
        dict set cells [get_full_name $cell] $cell
    }
    set pins {}
    dict for {name cell} $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
        }
    }
    return [list $pins [dict size $cells]]
}
# The worst hold slack at some endpoints, in ps (the SDC's unit)
proc worst_hold_at {cells_pins} {
    set worst ""
    foreach path [find_timing_paths -to $cells_pins -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
lassign [tile_output_capture_pins] capture_pins capture_cells
if {[llength $capture_pins] != $capture_cells} {
    error "ECO: [llength $capture_pins] clock pins found on $capture_cells strip cells that the tiles' outputs reach"
}
# The registers' data pins, for the reading before and after
set capture_ends {}
foreach pin $capture_pins {
    foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[get_property $data lib_pin_name] eq "D"} { lappend capture_ends $data }
    }
}
set before [worst_hold_at $capture_ends]
set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $eco_tile_output_hold_margin}] $capture_pins
set after [worst_hold_at $capture_ends]
set added [expr {$before - $after}]
puts [format "ECO: %d strip registers reached by the tiles' outputs, worst hold %.1f ps, %.1f ps with the extra margin" \
    [llength $capture_pins] $before $after]
# The pin's uncertainty takes the place of the clock's: the reading must
# fall by the extra margin alone
if {abs($added - $eco_tile_output_hold_margin) > 0.05} {
    error [format "ECO: the extra hold margin moved the worst hold by %.2f ps, not %.1f ps" $added $eco_tile_output_hold_margin]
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
set states [cell_states]
global_route -start_incremental

# Give every tie load its own tie cell, and repair slew, capacitance and
# fan-out with margins. The scan enable is freed for this, as in the global
# route stage: held at 0 its fan-out is a constant, which repair_design
# leaves alone, while sign-off judges its pins in the shift mode.
set tie_nets [tie_net_names]
split_tie_fanout
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports scan_en]
eco_figures "after the slew and capacitance repair"

# Setup with a margin, since the changed nets route again, keeping the
# buffers of the earlier hold repairs
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal -max_iterations 400
eco_figures "after the setup repair"

# Hold with the scan enable free, as the shift mode times it. Both corners
# are loaded, so the repair keeps setup at SS with no further margin.
release_scan_enable scan_en
unset_case_analysis [get_pins tile_c*_r*/scan_en_in]
repair_timing -hold -hold_margin $top_hold_margin -max_iterations 400
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins tile_c*_r*/scan_en_in]
eco_figures "after the hold repair"
puts [format "ECO: strip registers reached by the tiles' outputs, worst hold %.1f ps with the extra margin" \
    [worst_hold_at $capture_ends]]

# Legalize the new and resized cells alone: every other placed cell is
# locked, so that its wires stay (eco.tcl, run tile-9)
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
puts "ECO: [llength $locked] unchanged cells held in place"

# Take the wires off every net of a new, resized or moved cell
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
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $changed cells changed, [dict size $nets] nets to route again"

# Route the changed nets globally with the trunk's rule lifted, and put the
# rule back for the detailed route (eco.tcl, run tile-8)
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
check_placement -verbose
write_db $::env(OUTPUT)
puts "ECO: wrote [file tail $::env(OUTPUT)]"
