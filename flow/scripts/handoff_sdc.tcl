# Plain constraints for the hand-off

source flow/settings.tcl
source flow/scripts/libraries.tcl

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "ciu_tile"}]
set mode $::env(MODE)
set corners {SS TT FF}
set roles {slow typical fast}

# Load every corner, so that the reference register of each port delay is
# the one nearest the mean clock arrival at all three
define_corners {*}$corners
suppress_message STA 1212
suppress_message STA 1111
foreach corner $corners role $roles {
    foreach file [cell_library_files $corner] {
        read_liberty -corner $corner $file
    }
    if {$design eq "ciu_top"} {
        foreach file $::env(SRAM_LIBS) {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $::env(TILE_VIEWS)/ciu_tile_$role.lib
    }
}
read_db $::env(INPUT)

# Read the parasitics ahead of the constraints, because the constraints
# measure the clock arrival as they are read. A level that is not routed
# gets placement estimates, for trials only.
if {[info exists ::env(SPEF_PREFIX)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_PREFIX).$corner.spef
    }
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "Handoff SDC: no SPEF, placement estimates only"
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Report the register that each clock's port delays count from, and how
# far it lies from the mean arrival. With several corners loaded, a
# generated clock's latency up to its gate mixes the corners, so only a
# master clock's mean is printed. The offset of the reference is right for
# both, since every register of a generated clock shares that error.
foreach name [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($name)
    set clock [lindex [split $name ,] 0]
    lassign [::clock_arrival::measure $clock] - - means
    set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set generated [get_property [get_clocks $clock] is_generated]
    set line "Handoff SDC: $mode $clock delays count from [get_full_name $pin]"
    foreach corner $corners {
        set mean [expr {[dict get $means $corner] * 1e12}]
        set offset [expr {[dict get $rising $corner] * 1e12 - $mean}]
        if {$generated} {
            append line [format ", %s %+.1f ps from the mean" $corner $offset]
        } else {
            append line [format ", %s mean %.1f ps (%+.1f)" $corner $mean $offset]
        }
    }
    puts $line
}

# Write the constraints as the timer holds them, with every delay a number
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
puts "Handoff SDC: wrote $::env(OUTPUT)"
