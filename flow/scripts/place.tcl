# Placement and timing repair

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/scan.tcl

set level $::env(LEVEL)
open_stage
set block [ord::get_db_block]
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] -clock M4-[set ${level}_max_layer]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}

# The CI run places without timing, stitches, checks the constraints and
# legalizes. The full run drives placement by timing and repairs.
set full [expr {![info exists ::env(PLACE_MODE)] || $::env(PLACE_MODE) ne "ci"}]

# Buffer the ports, including those under case analysis, which
# buffer_ports leaves out
set scan_enable [expr {$level eq "top" ? "scan_en" : "scan_en_in"}]
if {$full} {
    buffer_ports
    buffer_held_ports $port_buffer_cell
}

# Place globally. The top places by wire length alone, because timing-driven
# placement packs the west column's slot registers beyond the legalizer's
# reach (DPL-0036 on 44 cells), and repair follows at the end of the stage.
if {$full && [set ${level}_timing_driven]} {
    global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
} else {
    global_placement -density $place_density -pad_left 1 -pad_right 1
}

# Give every tie load its own tie cell once the loads stand. With the top's
# 450 extra tie cells split before it, global placement ended at 1.21
# million um of wire (run top-7), against 0.70 million in run top-6 without
# them, and the global route overflowed.
if {$full} {
    split_tie_fanout
}

# Stitch the scan chains by location
if {$level eq "top"} {
    stitch_top_scan_chains $top_scan_chains
} else {
    stitch_scan_chains $tile_scan_chains
}

# Check the constraints once the chains are stitched
if {![check_setup -verbose]} {
    error "Constraints: check_setup found unconstrained or unclocked paths"
}
puts "Constraints: check_setup is clean"

# Repair slew, capacitance and fanout, with the scan enable free so that
# its fan-out gets a tree too
if {$full} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports $scan_enable]
    repair_design
    set_case_analysis 0 [get_ports $scan_enable]
}

# Legalize, and stop on an illegal cell or macro
detailed_placement
check_placement -verbose

# Repair setup on every violating endpoint. Synthesis maps to LVT and RVT
# only, so repair may take the critical cells into SLVT, under its limit of
# 28% of cells.
if {$full} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}

write_db $::env(OUTPUT)

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/4_place_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/4_place_hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Count the cells by kind and flavour
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 taps 0 buffers 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[string match TAPCELL* $name]} { dict incr counts taps }
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    switch -glob $name {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# Write the figures for the run table
set figures [open $::env(REPORTS)/4_place.figures w]
foreach {key value} [list \
    setup_wns_ps [format %.1f $setup_wns] \
    setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns] \
    hold_tns_ps [format %.1f $hold_tns] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
    {*}$counts] {
    puts $figures "$key $value"
    puts "Place: $key $value"
}
close $figures
