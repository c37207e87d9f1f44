# Shared layout measures

proc um {value} { return [expr {double($value) / $::dbu}] }

proc verdict {ok what} {
    if {$ok} {
        puts "  ok    $what"
    } else {
        puts "  FAIL  $what"
        incr ::failures
    }
}

# Return {layer x0 y0 x1 y1} of a port's first pin shape
proc pin_shape {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}

# Return the edge a pin shape touches
proc pin_edge {shape} {
    lassign $shape layer x0 y0 x1 y1
    set die [$::block getDieArea]
    if {$y0 <= [um [$die yMin]]} { return south }
    if {$y1 >= [um [$die yMax]]} { return north }
    if {$x0 <= [um [$die xMin]]} { return west }
    if {$x1 >= [um [$die xMax]]} { return east }
    return inside
}

# Fill and decap cells carry no logic and count as no cell
proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

# Count standard cells, their area and SLVT share, and collect the macros
proc cell_census {} {
    set area 0.0
    set cells 0
    set slvt 0
    set macros {}
    set unplaced 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced]} { incr unplaced }
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {[is_fill $master]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [dict create area $area cells $cells slvt $slvt macros $macros unplaced $unplaced]
}

# Sort the top's macros into tiles, record SRAMs and stack SRAMs
proc sort_macros {macros} {
    set sorted [dict create tiles {} records {} stacks {} others {}]
    foreach inst $macros {
        switch -glob [[$inst getMaster] getName] {
            ciu_tile { dict lappend sorted tiles $inst }
            fakeram7_64x256 { dict lappend sorted records $inst }
            fakeram_256x64 { dict lappend sorted stacks $inst }
            default { dict lappend sorted others $inst }
        }
    }
    return $sorted
}

proc box_area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Measure the top's utilization: its own cells and SRAMs over the core
# outside the array, which the floorplan closes by placement blockages
proc top_utilization {cell_area srams} {
    set core [$::block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set array_area 0.0
    foreach blockage [$::block getBlockages] {
        set array_area [expr {$array_area + [box_area [$blockage getBBox]]}]
    }
    set sram_area 0.0
    foreach inst $srams {
        set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
    }
    set placeable [expr {$core_area - $array_area}]
    return [dict create utilization [expr {($cell_area + $sram_area) / $placeable}] sram_area $sram_area placeable $placeable]
}

# Split the standard cell area into the strip's and the channels' between
# the tiles, by each cell's centre against the array's blockage
proc strip_cell_area {} {
    set array_bottom ""
    foreach blockage [$::block getBlockages] {
        set bottom [[$blockage getBBox] yMin]
        if {$array_bottom eq "" || $bottom < $array_bottom} { set array_bottom $bottom }
    }
    if {$array_bottom eq ""} { error "no blockage over the array" }
    set strip 0.0
    set channels 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set area [box_area $box]
        if {([$box yMin] + [$box yMax]) / 2 < $array_bottom} {
            set strip [expr {$strip + $area}]
        } else {
            set channels [expr {$channels + $area}]
        }
    }
    return [list $strip $channels]
}

# Return the column and row extents of the tiles and the channels between them
proc tile_channels {tiles} {
    set xs {}
    set ys {}
    foreach inst $tiles {
        set box [$inst getBBox]
        lappend xs [list [um [$box xMin]] [um [$box xMax]]]
        lappend ys [list [um [$box yMin]] [um [$box yMax]]]
    }
    set xs [lsort -unique -real -index 0 $xs]
    set ys [lsort -unique -real -index 0 $ys]
    set channels {}
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] { lappend channels [expr {[lindex $b 0] - [lindex $a 1]}] }
    foreach a [lrange $ys 0 end-1] b [lrange $ys 1 end] { lappend channels [expr {[lindex $b 0] - [lindex $a 1]}] }
    return [list $xs $ys $channels]
}

# Count SRAMs whose pin edge does not face the manager: record SRAMs
# mirrored east, stack SRAMs unmirrored
proc sram_orientation_errors {records stacks} {
    set wrong 0
    foreach inst $records { if {[$inst getOrient] ne "MY"} { incr wrong } }
    foreach inst $stacks { if {[$inst getOrient] ne "R0"} { incr wrong } }
    return $wrong
}

# List the top's ports on the wrong edge
proc top_pin_errors {} {
    set wrong {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shape [pin_shape $name]
        set edge [expr {$shape eq "" ? "none" : [pin_edge $shape]}]
        if {[regexp {^(job_in_|hit_out_)} $name] && $edge ne "south"} { lappend wrong "$name $edge" }
        if {[regexp {^(s_axi_|clk$)} $name] && $edge ne "west"} { lappend wrong "$name $edge" }
    }
    return $wrong
}

# Return the M7 reservation as {centre xMin xMax} of each obstruction, in DBU
proc m7_reservation {} {
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set reserved {}
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} {
            lappend reserved [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax]]
        }
    }
    return $reserved
}

# Number of M7 tracks that every third track of the die gives
proc m7_expected_tracks {die_width} {
    return [expr {int(ceil(($die_width - 0.016) / (0.064 * $::m7_reserved_step)))}]
}
