# Threshold-swap ECO on a routed level, in two sessions
#
# The flavours of a cell (L, R, SL) share their footprint and pin shapes and
# differ only in the threshold layer, so a swap keeps every wire: no route
# is needed, only a new GDS. The ECO stage before it routes the level again
# in full, and its slack moves by several ps with each route (run tile-16:
# +7.9 ps on the repair's extraction, -5.1 ps at sign-off after the route).
#
# ECO_VT_STEP=plan reads the routed database, extracts it, repairs setup by
#   threshold swaps alone and writes the swaps to SWAPS. Extraction changes
#   the router's patches in the session, so this session writes no database.
# ECO_VT_STEP=apply reads the routed database again, makes the swaps and
#   writes OUTPUT.

source flow/settings.tcl
source flow/scripts/libraries.tcl

set step $::env(ECO_VT_STEP)
set level $::env(LEVEL)

# The footprint of a master: its name without the threshold suffix
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

if {$step eq "plan"} {
    if {$level eq "top"} { read_top_corner_libraries } else { read_corner_libraries }
    read_db $::env(INPUT)
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_wire_parasitics
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $::env(REPORTS)/6_eco_vt_input.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Swap to SLVT, one cell a violating path a round: the cell on that
    # path, off the clock and not a register or clock gate, whose arc takes
    # the longest. repair_timing -sequence vt_swap stopped with a
    # segmentation fault on this database (run tile-16).
    set margin $eco_setup_margin
    set swaps [dict create]
    for {set round 0} {$round < 100} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} break
        set made 0
        foreach path $paths {
            set best ""
            set best_delay -1
            set last ""
            foreach point [get_property $path points] {
                set arrival [get_property $point arrival]
                set pin [get_property $point pin]
                set delay [expr {$last eq "" ? 0 : $arrival - $last}]
                set last $arrival
                if {[get_property $pin direction] ne "output"} continue
                if {[catch {get_cells -of_objects $pin} inst] || ![llength $inst]} continue
                set master [get_property $inst ref_name]
                if {![regexp {_ASAP7_75t_(L|R)$} $master]} continue
                if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
                if {$delay > $best_delay} {
                    set best_delay $delay
                    set best $inst
                }
            }
            if {$best eq ""} continue
            set name [get_full_name $best]
            set master [regsub {_ASAP7_75t_(L|R)$} [get_property $best ref_name] {_ASAP7_75t_SL}]
            set cell [lindex [get_lib_cells */$master] 0]
            replace_cell $best $cell
            dict set swaps $name $master
            incr made
        }
        puts [format "ECO vt: round %d, %d paths under the margin, %d swaps" $round [llength $paths] $made]
        if {!$made} break
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1

    set file [open $::env(SWAPS) w]
    dict for {name master} $swaps { puts $file [list $name $master] }
    close $file
    puts "ECO vt: [dict size $swaps] threshold swaps written"
} elseif {$step eq "apply"} {
    read_db $::env(INPUT)
    set block [ord::get_db_block]
    set db [ord::get_db]
    set file [open $::env(SWAPS)]
    set count 0
    while {[gets $file line] >= 0} {
        lassign $line name master
        # The timer's names leave the brackets of flattened modules bare;
        # the database's escape them
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
        if {$inst eq "NULL"} { error "ECO vt: no cell $name" }
        set new [$db findMaster $master]
        if {$new eq "NULL"} { error "ECO vt: no master $master" }
        if {[footprint [[$inst getMaster] getName]] ne [footprint $master]} {
            error "ECO vt: $name is [[$inst getMaster] getName], not a flavour of $master"
        }
        if {![$inst swapMaster $new]} { error "ECO vt: swap of $name to $master failed" }
        incr count
    }
    close $file
    puts "ECO vt: $count threshold swaps made"
    write_db $::env(OUTPUT)
} else {
    error "ECO vt: ECO_VT_STEP is $step, not plan or apply"
}
