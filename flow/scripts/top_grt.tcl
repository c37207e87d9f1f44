# Control top global route and repair

source flow/settings.tcl
use_top_legalizer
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

# Feed each row-0 tile's reset input from the reset's root through a line of
# repeaters of its own. Synthesis merges the four column bases' reset
# registers into one, and the tiles' inputs hung at the ends of its repair
# tree, 1,278 um of wire from cell to cell for the 387 um to column 3's
# tile (run top-11, -406 ps before repair). The line runs above the SRAM
# row and then up to the pin.
set reset_buffer BUFx12_ASAP7_75t_L
set reset_repeater_distance 100.0
set db [ord::get_db]
set array_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ciu_tile"} {
        set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin] / 1000.0)}]
    }
}
set reset_y [expr {$array_bottom - 10.0}]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc add_reset_buffer {name x y input} {
    global block db reset_buffer
    set inst [odb::dbInst_create $block [$db findMaster $reset_buffer] $name]
    $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / 0.27) * 270}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    return $net
}

for {set column 0} {$column < 4} {incr column} {
    set pin [[$block findInst tile_c${column}_r0] findITerm rst_n_in]
    set old [$pin getNet]
    # Find the root, the first driver ahead of the pin that is no buffer
    set net $old
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "Reset: tile_c${column}_r0/rst_n_in has no driver" }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    lassign [pin_centre $driver] root_x root_y
    lassign [pin_centre $pin] pin_x pin_y
    $pin disconnect

    # Drop the repair buffers that fed the pin alone
    while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set inst [[$old getFirstOutput] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
    }

    # Place repeaters at equal steps along the line
    set corners [list [list $root_x $root_y] [list $root_x $reset_y] [list $pin_x $reset_y] [list $pin_x $pin_y]]
    set length [expr {abs($reset_y - $root_y) + abs($pin_x - $root_x) + abs($pin_y - $reset_y)}]
    set steps [expr {max(1, int(ceil($length / $reset_repeater_distance)))}]
    for {set step 0} {$step < $steps} {incr step} {
        set left [expr {$step * $length / $steps}]
        foreach {from to} [list 0 1 1 2 2 3] {
            lassign [lindex $corners $from] x0 y0
            lassign [lindex $corners $to] x1 y1
            set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $leg} break
            set left [expr {$left - $leg}]
        }
        set fraction [expr {$leg > 0 ? $left / $leg : 0.0}]
        set net [add_reset_buffer reset_tile_c${column}_$step [expr {$x0 + $fraction * ($x1 - $x0)}] \
            [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
    }
    $pin connect $net
    puts [format "Reset: tile_c%d_r0/rst_n_in fed through %d repeaters over %.1f um" $column $steps $length]
}
detailed_placement

foreach {layer adjustment} $top_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Leave more of M6 to the router. M6 is the only horizontal layer over the
# SRAM row, which blocks M1 to M4, and the hit return's buses from the
# columns meet above column 1's odd stack SRAM. With 0.3 the stage ended
# with 334 overflows, 312 of them on M6 (run top-22); with 0.15 and the pin
# gap without rows, with 140, 133 of them on M6 at x 250 to 270 um and
# y 50 to 60 um, and the router asked for 0.12 (run top-23).
set_global_routing_layer_adjustment M6 0.10
# Assign layers by their resistance. With the router's default
# assignment, 733 of the strip's 1,564 clock nets that reach registers or
# gates had more guides on M2 or on M3 than they have pins (such nets take
# the signal layers, not the clock layers), where placement estimates put
# clock wires on M5. The strip's register arrivals then spread from 1,016 to 1,316 ps at SS on the global
# routes of run top-12's database, against 52 ps on estimates, and setup
# read -659.0 ps before repair. With the resistance-aware assignment, on the
# same database, they spread from 939 to 992 ps, and setup read -142.3 ps
# and hold -131.6 ps before repair.
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/6_grt_congestion.rpt -verbose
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
# Hold is repaired in a stage of its own (top_hold.tcl), on the database
# that this stage writes. Run top-14 had the hold step in this session: its
# port chains' first round printed its plan and then made no further line
# for over 50 minutes, where the same script on a database read from disk
# had taken 937 s for all three rounds.
set repair_mode [expr {[info exists ::env(TOP_GRT_REPAIR)] ? $::env(TOP_GRT_REPAIR) : "setup"}]
if {[lsearch -exact {design setup} $repair_mode] < 0} {
    error "Global route: TOP_GRT_REPAIR is $repair_mode, not design or setup"
}
puts "Global route: repair $repair_mode"
if {$repair_mode ne "design"} {
    estimate_parasitics -global_routing
    # Capped, so that the stage ends in about an hour: in run top-12 the
    # uncapped repair had run for over an hour when it was stopped. The cap
    # counts each phase of the repair apart.
    repair_timing -setup -repair_tns 100 -max_iterations 400 -verbose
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
