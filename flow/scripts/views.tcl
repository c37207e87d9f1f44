# Abstract views of a level, one corner a session

source flow/settings.tcl
source flow/scripts/libraries.tcl

# Read one corner only, because with several loaded every view takes the
# slow corner's clock to output
set corner $::env(CORNER)
set role $::env(ROLE)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "ciu_tile"}]
read_cell_libraries $corner
if {$design eq "ciu_top"} {
    foreach file $::env(SRAM_LIBS) { read_liberty $file }
    read_liberty $::env(TILE_VIEWS)/ciu_tile_$role.lib
}
read_db $::env(INPUT)

# Read the constraints without the input driver, which write_timing_model
# would otherwise fold into every arc
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics. A tile that is not routed yet gets
# placement estimates, for a first pass at the top only.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "Views: no SPEF, placement estimates only"
}

# Write the mean register clock arrival, which the top's strip tree is
# balanced to
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} { error "Views: no clock arrival measured at $corner" }
set latency [format %.1f [expr {[lindex [dict values $means] 0] * 1e12}]]
set file [open $::env(VIEWS)/${design}_$role.latency w]
puts $file $latency
close $file
puts "Views: mean register clock arrival $latency ps at $corner"

# Write the Liberty view. The tile's is written with scan_en_in free, so
# that it holds the enable's setup and hold at the SE pins and clock gates
# and its path to scan_en_out, which the top times in its shift mode. The
# top's functional mode holds scan_en at 0, which turns those arcs off.
if {$design eq "ciu_tile"} {
    unset_case_analysis [get_ports scan_en_in]
}
write_timing_model -library_name ${design}_$role -cell_name $design $::env(VIEWS)/${design}_$role.lib
puts "Views: wrote ${design}_$role.lib at $corner"

# Write the LEF once. A tile that is not routed yet has wires on only some
# of its routing layers; an obstruction over the whole outline on each layer
# up to its top routing layer, in this session alone, keeps the top from
# routing over it. The routed tile's abstract leaves a strip of 1.08 um free
# at its east and west edges, which this one covers too (run tile-10), so a
# top routed on it is also legal against the routed tile.
if {$corner eq "SS"} {
    if {![info exists ::env(SPEF)] && $design eq "ciu_tile"} {
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set tech [[ord::get_db] getTech]
        set top_level [[$tech findLayer $tile_max_layer] getRoutingLevel]
        foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {$level < 1 || $level > $top_level} continue
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
        puts "Views: unrouted tile, layers up to $tile_max_layer marked occupied"
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
    puts "Views: wrote $design.lef"

    # Open the GPU's M7 tracks in the top's abstract. The writer blocks all
    # of M7, which would hide from the GPU's router the tracks that it owns
    # (every third track, top_floorplan.tcl). The obstruction now covers the
    # tracks between, each opening its owned track and the M7 spacing beside
    # it on both sides.
    if {$design eq "ciu_top"} {
        set die [[ord::get_db_block] getDieArea]
        set width [expr {[$die xMax] / 1000.0}]
        set height [expr {[$die yMax] / 1000.0}]
        set clear [expr {0.016 + 0.032}]
        set stripes {}
        for {set x 0.016} {$x < $width} {set x [expr {$x + $m7_reserved_step * 0.064}]} {
            set left [expr {$x + $clear}]
            set right [expr {min($x + $m7_reserved_step * 0.064 - $clear, $width)}]
            if {$right > $left} {
                lappend stripes [format "     RECT  %.3f 0 %.3f %.3f ;" $left $right $height]
            }
        }
        set file [open $::env(VIEWS)/$design.lef]
        set text [read $file]
        close $file
        set pattern {    LAYER M7 ;\n(     RECT [^\n]*\n)+}
        if {[regsub $pattern $text "    LAYER M7 ;\n[join $stripes \n]\n" text] != 1} {
            error "Views: no M7 obstruction in $design.lef"
        }
        set file [open $::env(VIEWS)/$design.lef w]
        puts -nonewline $file $text
        close $file
        puts "Views: M7 obstruction of $design.lef in [llength $stripes] stripes, the GPU's tracks open"
    }
}
