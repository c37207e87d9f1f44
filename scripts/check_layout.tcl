# Layout check after routing

source flow/settings.tcl
source scripts/check_procs.tcl

set level $::env(LEVEL)
if {$level ni {tile top}} {
    puts "Layout check: LEVEL must be tile or top, not $level"
    exit 1
}
if {![file exists $::env(INPUT)]} {
    puts "Layout check: no database $::env(INPUT)"
    exit 1
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set m7 [$tech findLayer M7]
set failures 0
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"}]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "Checking %s (%s), die %.3f x %.3f um" $level [file tail $::env(INPUT)] $die_width $die_height]

# Damage the copy in memory: hold buffers, and at the top a strap on a
# reserved M7 track and a long chain net. The fault run must fail on these.
if {$fault} {
    puts "Fault: damaging the database in memory"
    set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set count [expr {int(ceil(0.12 * [dict get [cell_census] area] / $buffer_area))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
    }
    puts "Fault: added $count buffers named as hold repair names them"
    if {$level eq "top"} {
        set track [lindex [lsort -integer -index 1 [m7_reservation]] 10]
        set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $wire $m7 [lindex $track 1] 0 [lindex $track 2] [expr {round($die_height * $dbu)}] STRIPE
        puts [format "Fault: added a VSS strap on the reserved M7 track at x %.3f um" [um [lindex $track 0]]]

        # Route one chain net with a 3 um jog each way on M5 and a stub on
        # that reserved M7 track
        set net [[[$block findInst tile_c0_r0] findITerm work_out\[0\]] getNet]
        set ends {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lassign $ends x0 y0 x1 y1
        set jog [expr {round(3.0 * $dbu)}]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer M5] ROUTED
        $encoder addPoint $x0 $y0
        $encoder addPoint [expr {$x0 + $jog}] $y0
        $encoder addPoint [expr {$x0 + $jog}] $y1
        $encoder addPoint $x1 $y1
        $encoder newPath $m7 ROUTED
        $encoder addPoint [lindex $track 0] $y0
        $encoder addPoint [lindex $track 0] [expr {$y0 + $dbu}]
        $encoder end
        puts "Fault: routed [$net getName] 7 um longer than straight, 1 um of it on the reserved M7 track"
    }
}

# Damage the copy for the hold-name fault: cells named as port_hold.tcl and
# hold_mend.tcl name theirs, each kind to 5% of the cell area, under the
# limit alone and over it together, so that the check fails only where it
# counts both kinds.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "hold_names"} {
    set area [dict get [cell_census] area]
    foreach {prefix master_name} {port_hold_ HB4xp67_ASAP7_75t_R hold_mend_ BUFx2_ASAP7_75t_L} {
        set master [[ord::get_db] findMaster $master_name]
        set master_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set count [expr {int(ceil(0.05 * $area / $master_area))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master $prefix[expr {900000 + $index}]
        }
        puts "Fault: added $count $master_name named $prefix<n>"
    }
}

# Iterate over the routed shapes of a net's wire as {kind layer x0 y0 x1 y1 length},
# vias once for each of their layers
set wire_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
    global wire_iterator wire_path wire_path_shape
    set shapes {}
    $wire_iterator begin $wire
    while {[$wire_iterator getNextPath $wire_path]} {
        while {[$wire_iterator getNextShape $wire_path_shape]} {
            set shape [$wire_path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [via_boxes $via [$shape xMin] [$shape yMin]] { lappend shapes [concat via $box 0] }
            } else {
                lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getLength]]
            }
        }
    }
    return $shapes
}

# Return {layer x0 y0 x1 y1} for each layer of a via whose bounding box
# starts at x, y. A via's own boxes count from its origin.
proc via_boxes {via x y} {
    set bbox [$via getBBox]
    set x [expr {$x - [$bbox xMin]}]
    set y [expr {$y - [$bbox yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Return the area of the SRAM halos inside the core and outside the
# blockages. The plane is cut at every box edge and each piece is counted
# once, so halos that meet are not counted twice.
proc halo_area {srams halo} {
    set core [$::block getCoreArea]
    set margin [expr {round($halo * $::dbu)}]
    set halos {}
    set macros {}
    foreach inst $srams {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend halos [list [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
            [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
    }
    set blocked $macros
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set xs {}
    set ys {}
    foreach box [concat $halos $blocked] {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set in_halo 0
            foreach box $halos {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set in_halo 1; break }
            }
            if {!$in_halo} continue
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set in_halo 0; break }
            }
            if {$in_halo} { set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}] }
        }
    }
    return $area
}

# Count cells and macros
set census [cell_census]
set cell_area [dict get $census area]
set cells [dict get $census cells]
set macros [dict get $census macros]

# Every signal net must have wires
puts "Routing"
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set routed [expr {$signal_nets > 0 && $unrouted == 0}]
verdict $routed "every signal net has routed wires ($unrouted of $signal_nets without)"

# Utilization
puts "Utilization"
if {$level eq "tile"} {
    set utilization [expr {$cell_area / $core_area}]
    set low [expr {$tile_routed_utilization - 0.10}]
    verdict [expr {$utilization <= $tile_routed_utilization && $utilization >= $low}] \
        [format "cells %.1f um2 fill %.1f%% of the %.1f um2 core (%.0f%% to %.0f%%)" \
            $cell_area [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $tile_routed_utilization}]]
} else {
    set sorted [sort_macros $macros]
    set tiles [dict get $sorted tiles]
    set records [dict get $sorted records]
    set stacks [dict get $sorted stacks]
    set srams [concat $records $stacks]

    # Damage the copy for the strip fault: raise the array's blockage, as
    # if the strip had been drawn 20 um taller than its cells need
    if {[info exists ::env(FAULT)] && $::env(FAULT) eq "strip"} {
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set raised [list [$box xMin] [expr {[$box yMin] + round(20.0 * $dbu)}] [$box xMax] [$box yMax]]
            odb::dbBlockage_destroy $blockage
            [odb::dbBlockage_create $block {*}$raised] setSoft
        }
        puts "Fault: raised the array's blockage by 20 um"
    }

    set usage [top_utilization $cell_area $srams]
    set placeable [expr {[dict get $usage placeable] - [halo_area $srams $sram_halo]}]
    # Count the strip's own cells alone: the taps and tree buffers in the
    # channels between the tiles stand outside the placeable area
    lassign [strip_cell_area] strip_area channel_area
    set utilization [expr {($strip_area + [dict get $usage sram_area]) / $placeable}]
    verdict [expr {abs($utilization - $top_utilization) <= $top_utilization_band}] \
        [format "strip cells %.0f um2 and SRAMs %.0f um2 fill %.1f%% of the %.0f um2 outside the array and the SRAM halos (%.0f%% to %.0f%%), %.0f um2 of cells in the channels" \
            $strip_area [dict get $usage sram_area] [expr {100 * $utilization}] $placeable \
            [expr {100 * ($top_utilization - $top_utilization_band)}] [expr {100 * ($top_utilization + $top_utilization_band)}] $channel_area]
}

# Vt mix
puts "Cells"
set slvt_pct [expr {100.0 * [dict get $census slvt] / $cells}]
verdict [expr {$slvt_pct <= 28.0}] [format "SLVT is %.1f%% of %d cells (at most 28%%)" $slvt_pct $cells]

# Hold buffers, found by the names that the flow's hold steps give them
# and that later stages keep: repair_timing -hold names its buffers
# hold<n> (in every stage and ECO of both levels), port_hold.tcl its port
# chains' cells port_hold_<n> and hold_mend.tcl its buffers hold_mend_<n>.
set hold_kinds {repair {hold[0-9]+} port {port_hold_[0-9]+} mend {hold_mend_[0-9]+}}
set hold_counts [dict create repair 0 port 0 mend 0]
set hold_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {kind pattern} $hold_kinds {
        if {![regexp "(^|/)$pattern\$" $name]} continue
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        dict incr hold_counts $kind
        break
    }
}
set hold_count [tcl::mathop::+ {*}[dict values $hold_counts]]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_pct < 8.0}] [format "%d hold buffers take %.1f um2, %.2f%% of the cell area (under 8%%): %d from repair_timing, %d in port chains, %d from the mend" \
    $hold_count $hold_area $hold_pct [dict get $hold_counts repair] [dict get $hold_counts port] [dict get $hold_counts mend]]

# Pin edges
puts "Pins and macros"
if {$level eq "tile"} {
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set shape [pin_shape $name]
        if {$shape eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        set edge [pin_edge $shape]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {[lindex $shape 0] ne "M6"} { lappend wrong "$name on [lindex $shape 0]" }
        } elseif {[lindex $shape 0] ne $tile_pin_layer || $edge ni {north south}} {
            lappend wrong "$name [lindex $shape 0] $edge"
        } elseif {$name eq "clk" && $edge ne "south"} {
            lappend wrong "clk $edge"
        }
    }
    verdict [expr {[llength $wrong] == 0}] "signal pins on $tile_pin_layer at the north or south edge, clk south, supply pins on M6 [lrange $wrong 0 3]"
    verdict [expr {[llength $macros] == 0}] "the tile holds no macro ([llength $macros])"
} else {
    set wrong [top_pin_errors]
    verdict [expr {[llength $wrong] == 0}] "job_in and hit_out on the south edge, s_axi and clk on the west edge [lrange $wrong 0 3]"

    set turned 0
    foreach inst $tiles { if {[$inst getOrient] ne "R0"} { incr turned } }
    set facing [sram_orientation_errors $records $stacks]
    verdict [expr {[llength $tiles] == 16 && $turned == 0}] "16 tiles unturned (R0) so their chain pins line up ([llength $tiles] tiles, $turned turned)"
    verdict [expr {[llength $records] == 4 && [llength $stacks] == 8 && $facing == 0}] \
        "4 record SRAMs mirrored (MY) and 8 stack SRAMs unmirrored, pin edges facing ($facing wrong)"

    # Channels between tiles
    lassign [tile_channels $tiles] xs ys channels
    set wide 0
    foreach width $channels { if {$width > 10.0 || $width < $channel_width - 0.01} { incr wide } }
    verdict [expr {[llength $xs] == 4 && [llength $ys] == 4 && $wide == 0}] \
        [format "channels between tile columns and rows %.2f to %.2f um (at least %.1f, at most 10)" \
            [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $channel_width]
}

if {$level eq "top"} {
    puts "M7 reservation"

    # Lay out the reserved tracks from the track grid, each as its
    # 0.032 um band in DBU
    set reserved {}
    set starts {}
    set half [expr {round(0.016 * $dbu)}]
    for {set track 0} {0.016 + $track * 0.064 < $die_width} {incr track $m7_reserved_step} {
        set centre [expr {round((0.016 + $track * 0.064) * $dbu)}]
        lappend reserved [list [expr {$centre - $half}] [expr {$centre + $half}]]
        lappend starts [expr {$centre - $half}]
    }

    # Return the index of the reserved track that x0 to x1 overlaps, or -1
    proc reserved_track {x0 x1} {
        set index [lsearch -sorted -integer -bisect $::starts [expr {$x1 - 1}]]
        if {$index < 0 || [lindex $::reserved $index 1] <= $x0} { return -1 }
        return $index
    }
    proc on_reserved {x0 x1} { return [expr {[reserved_track $x0 $x1] >= 0}] }

    # Match each M7 obstruction to its track. The floorplan truncates the
    # edges to DBU, so an edge may be 1 DBU off.
    set covered {}
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        set index [reserved_track [$box xMin] [$box xMax]]
        lassign [lindex $reserved $index] x0 x1
        if {$index >= 0 && abs([$box xMin] - $x0) <= 1 && abs([$box xMax] - $x1) <= 1 &&
            [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            dict set covered $index 1
        } else {
            lappend blockages [list obstruction [$box xMin] [$box xMax]]
        }
    }
    verdict [expr {[dict size $covered] == [llength $reserved]}] \
        "[dict size $covered] of [llength $reserved] M7 tracks reserved over the whole die, every third from x 0.016 um"

    # Collect every M7 shape of the top's own
    set hits {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    foreach shape [via_boxes $via [$box xMin] [$box yMin]] {
                        lassign $shape layer x0 y0 x1 y1
                        if {$layer eq $m7 && [on_reserved $x0 $x1]} { lappend hits "supply via [$net getName]" }
                    }
                } elseif {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} {
                    lappend hits "supply strap [$net getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire] {
            lassign $shape kind layer x0 y0 x1 y1
            if {$layer eq $m7 && [on_reserved $x0 $x1]} { lappend hits "$kind [$net getName]" }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} { lappend hits "pin [$bterm getName]" }
            }
        }
    }
    foreach blockage $blockages {
        lassign $blockage kind x0 x1
        if {[on_reserved $x0 $x1]} { lappend hits "other M7 obstruction" }
    }
    foreach fill [$block getFills] {
        set box [$fill getRect]
        if {[$fill getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} { lappend hits "fill" }
    }
    verdict [expr {[llength $hits] == 0}] "no top-level wire, via, strap, pin, fill or other obstruction on a reserved M7 track ([llength $hits] found) [join [lrange $hits 0 3] {, }]"

    # Macros must bring no M7 of their own
    set masters {}
    foreach inst $macros { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
    set high {}
    dict for {name master} $masters {
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m7} { lappend high $name }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m7} { lappend high $name }
                }
            }
        }
    }
    verdict [expr {[llength $high] == 0}] "no macro of [dict size $masters] kinds has M7 pins or obstructions [lsort -unique $high]"

    # Chain nets between neighbouring tiles
    puts "Chain nets"
    set pairs 0
    set turns 0
    set other 0
    set unrouted_chain 0
    set long {}
    set worst -1e9
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 2} continue
        set places {}
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![regexp {^tile_c(\d+)_r(\d+)$} [$inst getName] -> column row]} break
            lappend places [list $column $row $iterm]
        }
        if {[llength $places] != 2} continue
        lassign $places first second
        if {[lrange $first 0 1] eq [lrange $second 0 1]} {
            incr turns
            continue
        }
        if {[lindex $first 0] != [lindex $second 0] || abs([lindex $first 1] - [lindex $second 1]) != 1} {
            incr other
            continue
        }
        incr pairs
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted_chain
            continue
        }
        set length 0
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "segment"} { incr length [lindex $shape 6] }
        }
        set ends {}
        foreach place $places {
            set box [[lindex $place 2] getBBox]
            lappend ends [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        lassign $ends x0 y0 x1 y1
        set straight [expr {hypot($x1 - $x0, $y1 - $y0)}]
        set excess [um [expr {$length - $straight}]]
        if {$excess > $worst} { set worst $excess }
        if {$excess > 2.0} { lappend long [list $excess [$net getName]] }
    }
    verdict [expr {$pairs > 0 && $unrouted_chain == 0}] \
        "$pairs chain nets join neighbouring tiles and every one is routed ($unrouted_chain without wires, length not judged for these)"
    if {$pairs > $unrouted_chain} {
        set shown {}
        foreach item [lrange [lsort -real -decreasing -index 0 $long] 0 3] {
            lappend shown [format "%s %+.2f" [lindex $item 1] [lindex $item 0]]
        }
        verdict [expr {[llength $long] == 0}] [format "every routed chain net within 2 um of the straight pin distance (worst %+.2f um, %d over) %s" \
            $worst [llength $long] [join $shown {, }]]
    }
    verdict [expr {$other == 0}] "no net joins tiles that are not neighbours in one column ($other, besides $turns chain turns within a tile)"
}

if {$failures} {
    puts "Layout check: $failures failed"
    exit 1
}
puts "Layout check: all passed"
