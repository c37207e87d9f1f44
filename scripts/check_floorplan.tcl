# Floorplan and scan check

source flow/settings.tcl
source scripts/check_procs.tcl

set level $::env(LEVEL)
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "Checking %s (%s), die %.3f x %.3f um" $level [file tail $::env(INPUT)] $die_width $die_height]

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

# Measure cells and macros
set census [cell_census]
set cell_area [dict get $census area]
set macros [dict get $census macros]
set unplaced [dict get $census unplaced]

puts "Placement"
verdict [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"
set outside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
verdict [expr {$outside == 0}] "every standard cell lies in the core ($outside outside)"

# Scan and clock gating
puts "Scan and clock gating"
set plain_flops {}
set scan_flops {}
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend plain_flops [$inst getName] }
    if {[string match SDFH* $name]} { lappend scan_flops $inst }
    if {[string match ICG* $name]} { incr gates }
}
verdict [expr {[llength $plain_flops] == 0}] "every flip-flop is an SDFH scan flop ([llength $scan_flops] SDFH, [llength $plain_flops] other: [lrange $plain_flops 0 4])"
verdict [expr {$gates > 0}] "clock gates are ICG cells ($gates)"

# Follow a net through buffers and inverters to its other loads
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend found [list pin $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Walk every chain from its scan input to a scan output
set chained 0
set enable_port [expr {$level eq "tile" ? "scan_en_in" : "scan_en"}]
set enable_net [[$block findBTerm $enable_port] getNet]
set enabled {}
foreach hop [loads_through_buffers $enable_net] {
    lassign $hop kind object pin
    if {$kind eq "pin" && $pin eq "SE"} { dict set enabled [$object getName] 1 }
}
set bad_enable 0
set open_si 0
foreach flop $scan_flops {
    if {![dict exists $enabled [$flop getName]]} { incr bad_enable }
    if {[[$flop findITerm SI] getNet] eq "NULL"} { incr open_si }
}
verdict [expr {$bad_enable == 0}] "every scan flop's SE comes from $enable_port"
verdict [expr {$open_si == 0}] "every scan flop's SI is connected ($open_si open)"

if {$level eq "tile"} {
    foreach chain $tile_scan_chains {
        lassign $chain scan_in scan_out
        set net [[$block findBTerm $scan_in] getNet]
        set length 0
        set end ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next "NULL"
            foreach hop [loads_through_buffers $net] {
                lassign $hop kind object pin
                if {$kind eq "port" && [string match scan_out* $object]} { set end $object }
                if {$kind eq "pin" && $pin eq "SI"} { set next [[$object findITerm QN] getNet]; incr length }
            }
            if {$end ne ""} break
            set net $next
        }
        verdict [expr {$end eq $scan_out}] "chain $scan_in reaches $scan_out through $length flops"
        incr chained $length
    }
    verdict [expr {$chained == [llength $scan_flops]}] "the chains hold every scan flop ($chained of [llength $scan_flops])"
} else {
    foreach chain $top_scan_chains {
        lassign $chain scan_in tile_name tile_pin
        set net [[$block findBTerm $scan_in] getNet]
        set length 0
        set end ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next "NULL"
            foreach hop [loads_through_buffers $net] {
                lassign $hop kind object pin
                if {$kind eq "pin" && $pin eq $tile_pin && [$object getName] eq $tile_name} { set end $tile_name/$pin }
                if {$kind eq "pin" && $pin eq "SI"} { set next [[$object findITerm QN] getNet]; incr length }
            }
            if {$end ne ""} break
            set net $next
        }
        verdict [expr {$end eq "$tile_name/$tile_pin"}] "chain $scan_in reaches $tile_name/$tile_pin through $length strip flops"
        incr chained $length
    }
    verdict [expr {$chained == [llength $scan_flops]}] "the chains hold every strip scan flop ($chained of [llength $scan_flops])"
}

# Every flop's clock comes from the clock port or a clock gate
set bad_clock 0
foreach flop $scan_flops {
    set net [[$flop findITerm CLK] getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { set source port; break }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { set source gate; break }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq ""} { incr bad_clock }
}
verdict [expr {$bad_clock == 0}] "every flop is clocked from clk or an ICG through buffers only ($bad_clock others)"

# Vt mix
set slvt [dict get $census slvt]
set cells [dict get $census cells]
set slvt_pct [expr {100.0 * $slvt / $cells}]
verdict [expr {$slvt_pct <= 28.0}] [format "SLVT is %.1f%% of %d cells (at most 28%%)" $slvt_pct $cells]

# Routing layers
puts "Routing layers"
set max_layer [set ${level}_max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set supply_limit [expr {$level eq "tile" ? $max_level : [[$tech findLayer M9] getRoutingLevel]}]
set high 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $max_level}]
            if {[$layer getRoutingLevel] > $limit} { incr high }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_limit} { incr high }
        }
    }
}
verdict [expr {$high == 0}] "no pin or supply shape above [expr {$level eq "tile" ? $max_layer : "M9"}] ($high found), signals up to $max_layer"

if {$level eq "tile"} {
    puts "Tile floorplan"

    # Utilization
    set utilization [expr {$cell_area / $core_area}]
    set low [expr {$tile_routed_utilization - 0.10}]
    verdict [expr {$utilization <= $tile_routed_utilization && $utilization >= $low}] \
        [format "placed utilization %.1f%% lies between %.0f%% and the routed target %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $tile_routed_utilization}]]

    # Outline against the array's aspect ratio
    set array_width [expr {4 * ($die_width + $channel_width) + $channel_width}]
    set array_height [expr {$strip_height + 4 * ($die_height + $channel_width) + $channel_width}]
    set aspect [expr {$array_height / $array_width}]
    verdict [expr {abs($aspect - $top_aspect) <= 0.02 * $top_aspect}] \
        [format "four rows of tiles over the strip give a %.1f x %.1f um top, %.3f tall per wide" $array_width $array_height $aspect]

    # Chain pins in pairs at identical x on M5, every second track
    set twins {scan_en_in scan_en_out rst_n_in rst_n_out}
    foreach {south north} {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_out[2] scan_in[2] scan_out[3] scan_in[3]} {
        lappend twins $south $north
    }
    foreach bterm [$block getBTerms] {
        if {[regexp {^(work_in|result_out)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
            lappend twins [$bterm getName] [string map {work_in work_out result_out result_in} $bus]\[$bit\]
        }
    }
    set misplaced {}
    set xs {}
    foreach {south north} $twins {
        set south_shape [pin_shape $south]
        set north_shape [pin_shape $north]
        if {$south_shape eq "" || $north_shape eq ""} { lappend misplaced "$south/$north unplaced"; continue }
        if {[lindex $south_shape 0] ne $tile_pin_layer || [lindex $north_shape 0] ne $tile_pin_layer} { lappend misplaced "$south/$north not on $tile_pin_layer" }
        if {[pin_edge $south_shape] ne "south"} { lappend misplaced "$south not south" }
        if {[pin_edge $north_shape] ne "north"} { lappend misplaced "$north not north" }
        set south_x [expr {([lindex $south_shape 1] + [lindex $south_shape 3]) / 2}]
        set north_x [expr {([lindex $north_shape 1] + [lindex $north_shape 3]) / 2}]
        if {abs($south_x - $north_x) > 0.0005} { lappend misplaced [format "%s at x %.3f, %s at %.3f" $south $south_x $north $north_x] }
        lappend xs $south_x
    }
    verdict [expr {[llength $misplaced] == 0}] "[expr {[llength $twins] / 2}] chain pin pairs at identical x on $tile_pin_layer, south and north [lrange $misplaced 0 3]"

    set off_track 0
    set crowded 0
    set xs [lsort -real $xs]
    foreach x $xs {
        set tracks [expr {($x - 0.012) / 0.048}]
        if {abs($tracks - round($tracks)) > 0.01} { incr off_track }
    }
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        if {$b - $a < $tile_pin_track_step * 0.048 - 0.0005} { incr crowded }
    }
    verdict [expr {$off_track == 0 && $crowded == 0}] "chain pins sit on M5 tracks, every second track ($off_track off track, $crowded closer)"
    verdict [expr {[lindex $xs end] - [lindex $xs 0] < $die_width}] [format "chain pins form one band from x %.3f to %.3f um" [lindex $xs 0] [lindex $xs end]]

    set clock_shape [pin_shape clk]
    verdict [expr {$clock_shape ne "" && [pin_edge $clock_shape] eq "south"}] "clock pin on the south edge"

    # Keep pins clear of the M5 power straps
    set m5 [$tech findLayer $tile_pin_layer]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $m5 && ![$box isVia]} { lappend straps [list [um [$box xMin]] [um [$box xMax]]] }
            }
        }
    }
    set blocked 0
    foreach x $xs {
        foreach strap $straps {
            lassign $strap x0 x1
            if {$x > $x0 - 0.1 && $x < $x1 + 0.1} { incr blocked; break }
        }
    }
    verdict [expr {[llength $straps] > 0 && $blocked == 0}] "no chain pin within 0.1 um of the [llength $straps] M5 power straps ($blocked)"

    # Supply pins for the top's grid
    set supply_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M6"} { incr supply_pins }
                }
            }
        }
    }
    verdict [expr {$supply_pins > 0}] "supply pins on M6 for the top's grid ($supply_pins)"
}

if {$level eq "top"} {
    puts "Top floorplan"

    # Sort the macros
    set sorted [sort_macros $macros]
    set tiles [dict get $sorted tiles]
    set records [dict get $sorted records]
    set stacks [dict get $sorted stacks]
    verdict [expr {[llength $tiles] == 16 && [llength $records] == 4 && [llength $stacks] == 8}] \
        "16 tiles, 4 record SRAMs and 8 stack SRAMs ([llength $tiles], [llength $records], [llength $stacks])"

    # Utilization as the specification defines it, the SRAM halos left out
    set srams [concat $records $stacks]
    set usage [top_utilization $cell_area $srams]
    set sram_area [dict get $usage sram_area]
    set placeable [expr {[dict get $usage placeable] - [halo_area $srams $sram_halo]}]
    # Count the strip's own cells alone: the taps and tree buffers in the
    # channels between the tiles stand outside the placeable area
    lassign [strip_cell_area] strip_area channel_area
    set utilization [expr {($strip_area + $sram_area) / $placeable}]
    verdict [expr {abs($utilization - $top_utilization) <= $top_utilization_band}] \
        [format "strip cells %.0f um2 and SRAMs %.0f um2 fill %.1f%% of the %.0f um2 outside the array and the SRAM halos (%.0f%% to %.0f%%), %.0f um2 of cells in the channels" \
            $strip_area $sram_area [expr {100 * $utilization}] $placeable \
            [expr {100 * ($top_utilization - $top_utilization_band)}] [expr {100 * ($top_utilization + $top_utilization_band)}] $channel_area]

    # Channels between tiles
    lassign [tile_channels $tiles] xs ys channels
    set wide 0
    foreach width $channels { if {$width > 10.0 || $width < $channel_width - 0.01} { incr wide } }
    verdict [expr {[llength $xs] == 4 && [llength $ys] == 4 && $wide == 0}] \
        [format "channels between tiles %.2f to %.2f um (at least %.1f, at most 10)" \
            [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $channel_width]

    # SRAM pin edges face the logic: record SRAMs mirrored east, stacks west
    set facing [sram_orientation_errors $records $stacks]
    verdict [expr {$facing == 0}] "record SRAMs mirrored (MY) to face the stack SRAMs, stack SRAMs unmirrored ($facing wrong)"
    set gaps {}
    foreach record $records {
        set box [$record getBBox]
        set nearest 1e9
        foreach stack $stacks {
            set stack_box [$stack getBBox]
            set gap [um [expr {[$stack_box xMin] - [$box xMax]}]]
            if {$gap > 0 && $gap < $nearest} { set nearest $gap }
        }
        lappend gaps $nearest
    }
    verdict [expr {[tcl::mathfunc::min {*}$gaps] >= 15.0}] \
        [format "manager channel between facing pin edges %.2f um (at least 15)" [tcl::mathfunc::min {*}$gaps]]

    # Halos around SRAMs
    set intruders 0
    foreach sram [concat $records $stacks] {
        set box [$sram getBBox]
        set halo [expr {round($sram_halo * $dbu) - 1}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} { incr intruders }
        }
    }
    verdict [expr {$intruders == 0}] "no cell within the $sram_halo um halo of an SRAM ($intruders)"

    # Pin edges
    set wrong [top_pin_errors]
    verdict [expr {[llength $wrong] == 0}] "job_in and hit_out on the south edge, s_axi and clk on the west edge [lrange $wrong 0 3]"

    # Every third M7 track reserved, and nothing of the top's own on one
    set m7 [$tech findLayer M7]
    set reserved {}
    foreach track [m7_reservation] { lappend reserved [lindex $track 0] }
    set expected [m7_expected_tracks $die_width]
    verdict [expr {[llength $reserved] == $expected}] "[llength $reserved] M7 tracks reserved, every third of $die_width um ($expected expected)"
    set reserved_set {}
    foreach x $reserved { dict set reserved_set $x 1 }
    set on_reserved 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} continue
                } elseif {[$box getTechLayer] ne $m7} continue
                foreach x [dict keys $reserved_set] {
                    if {[$box xMin] < $x + 16 && [$box xMax] > $x - 16} { incr on_reserved }
                }
            }
        }
    }
    verdict [expr {$on_reserved == 0}] "no supply strap or via on a reserved M7 track ($on_reserved)"
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
