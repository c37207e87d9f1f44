# Third ECO round on the routed top, one corner a session, with the resizer
# sizing on the extracted wires: ROLE fast, then ROLE slow on the fast
# session's database, and one detailed route after both (eco_route.tcl)
#
# The first two rounds (top_eco.tcl, top_eco_corner.tcl) read the extracted
# SPEF into the timer, but the resizer reported EST-0027 ("no estimated
# parasitics. Using wire load models.") before every repair: with no
# estimate source set, it judged nets by their pin loads. On run top-26 the
# timer counted 43 pins over the slew limit at FF and the resizer's slew
# repair none of the 15 on the scan enable's net net2961, and the setup
# repair left hold6090, a BUFx2 driving 15.5 fF from hit_out_ready, at
# 142 ps (sign-off -93.9 ps at SS). Here the estimate source is set to
# placement after the SPEF is read: the timer keeps the extracted wires of
# every net that the repair leaves alone, and a net that the repair changes
# gets a placement estimate. The stage checks that the figures do not move
# when the source is set.
#
# Three more differences from the second round:
# - The SPEF is read before the constraints. The port budgets
#   (ciu_top.common.sdc) take the mean register clock arrival when the SDC
#   is read; read before the SPEF, that arrival was 943.4 ps at SS on run
#   top-26 against sign-off's 963.3 ps, and the input paths read 19.9 ps
#   better than sign-off's.
# - The slow session reads the nets that the fast session changed, whose
#   wires are off, on placement estimates instead of on their pin loads.
# - A load that stays over its slew limit less the margin after the repair
#   gets a buffer of its own (split_slow_loads).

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
set eco_slew_limit 320.0
set eco_split_buffer BUFx12f_ASAP7_75t_R

read_one_corner_libraries top $role
read_db $::env(INPUT)
set block [ord::get_db_block]

# Extract the wires that the database holds, and read them before the
# constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(REPORTS)/6_eco3_${role}_input.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_layers

proc eco_figures {when} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "ECO %s: %s, setup %.1f ps, hold %.1f ps, between clk and aclk setup %s ps and hold %s ps, scan enable hold %s ps, %d slew and %d capacitance violations" \
        $::role $when $setup $hold [crossing_slack max] [crossing_slack min] [scan_enable_hold_slack scan_en] $slews $caps]
    return [list [format %.3f $setup] [format %.3f $hold] $slews $caps]
}

set before [eco_figures "extracted wires"]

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
set before [eco_figures "with the tile-output hold margin"]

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

# Load pins over the slew limit less the margin, by net. The limit is the
# library's default, which sign-off holds; it is lowered by the margin in
# this session alone and set back.
proc slow_loads {} {
    set_max_transition [expr {$::eco_slew_limit * (100 - $::eco_slew_margin) / 100.0}] [current_design]
    set report $::env(REPORTS)/6_eco3_${::role}_slow_loads.rpt
    report_check_types -max_slew -violators -format slack_only > $report
    set count [sta::max_slew_violation_count]
    set_max_transition $::eco_slew_limit [current_design]
    set loads {}
    set parsed 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            incr parsed
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            if {[get_property $pin direction] ne "input"} continue
            set net [get_nets -of_objects $pin]
            dict lappend loads [get_full_name $net] $pin
        }
    }
    close $file
    if {$parsed != $count} {
        error "ECO: $parsed of $count pins over the lowered slew limit read from $report"
    }
    return $loads
}

# Give the loads that stay over the lowered limit a buffer of their own, at
# their centroid, in up to three passes
proc split_slow_loads {} {
    set inserted 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set loads [slow_loads]
        if {[dict size $loads] == 0} break
        dict for {name pins} $loads {
            set x 0.0
            set y 0.0
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] ok px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
            set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
            insert_buffer -load_pins $pins -buffer_cell $::eco_split_buffer -location $location \
                -buffer_name eco3_split -net_name eco3_split_net
            incr inserted
            puts "ECO $::role: pass $pass, [llength $pins] loads of $name over the lowered slew limit on a buffer of their own at $location"
        }
    }
    set left [dict size [slow_loads]]
    puts "ECO $::role: $inserted load buffers, $left nets with loads over the lowered slew limit left"
    return $inserted
}

proc eco_repair_design {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
    split_slow_loads
    set_case_analysis 0 [get_ports scan_en]
}

remove_fillers
set states [cell_states]
global_route -start_incremental

# Size on the extracted wires: the estimate source is set without
# estimating, so the timer's parasitics stay as read. The estimator takes
# its block from a call of the detailed_routing source, which estimates
# nothing.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement
if {![est::have_estimated_parasitics]} { error "ECO: the estimate source is not set" }
set after [eco_figures "estimate source set to placement"]
if {$after ne $before} {
    error "ECO: the figures moved when the estimate source was set ($before, then $after)"
}

# Nets without wires (those that the fast session changed) get placement
# estimates instead of their pin loads alone; the rest keep their extraction
set estimated 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} { error "ECO: net [$net getName] not found in the timer" }
    est::estimate_parasitic_net $sta_net
    incr estimated
}
puts "ECO $role: $estimated nets without wires on placement estimates"
eco_figures "nets without wires estimated"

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
    -congestion_report_file $::env(REPORTS)/6_eco3_${role}_congestion.rpt
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}
check_placement -verbose
write_db $::env(OUTPUT)
puts "ECO $role: wrote [file tail $::env(OUTPUT)]"
