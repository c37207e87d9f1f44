# Control top floorplan

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/scan.tcl
source flow/scripts/top_straps.tcl

# Read the synthesized netlist with the SRAM and tile abstracts
read_cell_lefs
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_cell_libraries $slow_corner
foreach file $::env(EXTRA_LIBS) { read_liberty $file }
read_verilog $::env(NETLIST)
link_design ciu_top
set block [ord::get_db_block]
set db [ord::get_db]

# Make the scan netlist
swap_scan_flops scan_en

# Measure the strip's cells and SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match fakeram* [$master getName]]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: strip cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# Take the tile size from its abstract
set tile_master [$db findMaster ciu_tile]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]

# Put the columns on a pitch that keeps M5 tracks and sites aligned in every tile
set column_pitch [expr {ceil(($tile_width + $channel_width) / $column_pitch_grid) * $column_pitch_grid}]
set row_height 0.27
set row_pitch [expr {ceil(($tile_height + $channel_width) / (2 * $row_height)) * 2 * $row_height}]

set die_width [expr {4 * $column_pitch + $channel_width}]
set die_width [expr {ceil($die_width / $column_pitch_grid) * $column_pitch_grid}]
set array_bottom [expr {ceil($strip_height / (2 * $row_height)) * 2 * $row_height}]

# Lengthen the row pitch by row pairs until one M6 strap offset clears every
# row edge by 1 um (top_straps.tcl). A tile 190.62 um tall at the shortest
# pitch moved each channel 1.62 um along the straps, and no offset cleared
# the edges by more than 0.744 um.
while {true} {
    set die_height [expr {$array_bottom + 4 * $row_pitch + $channel_width}]
    set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
    set rows {}
    for {set row 0} {$row < 4} {incr row} {
        set y [expr {$array_bottom + $channel_width + $row * $row_pitch}]
        lappend rows [list $y [expr {$y + $tile_height}]]
    }
    lassign [strap_offset $rows $top_core_margin [expr {$die_height - $top_core_margin}]] offset clearance
    if {$clearance >= 1.0} break
    set row_pitch [expr {$row_pitch + 2 * $row_height}]
    if {$row_pitch - $tile_height > 10.0} {
        error "Floorplan: no row pitch with channels of at most 10 um clears the M6 straps"
    }
}
puts [format "Floorplan: die %.3f x %.3f um, area %.0f um2, aspect %.3f tall per wide" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts [format "Floorplan: column pitch %.3f um, row pitch %.3f um, array from y %.3f um" $column_pitch $row_pitch $array_bottom]

set margin $top_core_margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles in four columns of four over the strip
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$channel_width + $column * $column_pitch}]
    set x [expr {ceil($x / $column_pitch_grid) * $column_pitch_grid}]
    lappend column_x $x
    for {set row 0} {$row < 4} {incr row} {
        set y [expr {$array_bottom + $channel_width + $row * $row_pitch}]
        place_macro -macro_name tile_c${column}_r$row -location [list $x $y] -orientation R0 -exact
    }
}

# Put an M5 strap pair in the trunk's channel (top_straps.tcl)
set top_m5_offset [strap_m5_offset [expr {[lindex $column_x 1] + $tile_width}] [lindex $column_x 2] $margin]
puts [format "Floorplan: M5 strap pairs from %.3f um east of the core's edge" $top_m5_offset]

set dbu [$block getDefUnits]

# Stop on an SRAM signal pin whose centre is off its layer's routing tracks
# (the pins run along one edge on M4, at the track pitch). With a stack gap
# of 14.04 um every stack_odd pin stood half a track off, and the detailed
# route stopped on them (DRT-0418, DRT-0255, run top-7).
proc check_sram_pins_on_tracks {block} {
    set off 0
    set checked 0
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set layer "NULL"
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} { set layer [$box getTechLayer] }
                }
            }
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set grid [$block findTrackGrid $layer]
            set rect [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                set tracks [$grid getGridY]
            } else {
                set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set tracks [$grid getGridX]
            }
            set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            incr checked
            if {($centre - [lindex $tracks 0]) % $pitch != 0} {
                if {$off < 5} { puts "Floorplan: [$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks" }
                incr off
            }
        }
    }
    if {$checked == 0} { error "Floorplan: no SRAM pin was checked against the tracks" }
    if {$off} { error "Floorplan: $off of $checked SRAM pins are off their tracks" }
    puts "Floorplan: all $checked SRAM pins are on their tracks"
}

proc place_sram {column name x y orientation} {
    global block dbu
    foreach inst [$block getInsts] {
        if {[string match "column${column}*${name}*" [$inst getName]] && [string match fakeram* [[$inst getMaster] getName]]} {
            $inst setOrient $orientation
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            return $inst
        }
    }
    error "Floorplan: no SRAM $name in column $column"
}

set record_master [$db findMaster fakeram7_64x256]
set stack_master [$db findMaster fakeram_256x64]
set record_width [expr {[$record_master getWidth] / 1000.0}]
set record_height [expr {[$record_master getHeight] / 1000.0}]
set stack_width [expr {[$stack_master getWidth] / 1000.0}]
set stack_height [expr {[$stack_master getHeight] / 1000.0}]

# Find the west end of the tile's work chain band
set band_start 1e9
foreach mterm [$tile_master getMTerms] {
    if {![string match work_in* [$mterm getName]]} continue
    set band_start [expr {min($band_start, [[$mterm getBBox] xMin] / 1000.0)}]
}

# Place each column's SRAMs in one row: the record SRAM mirrored so that its
# pin edge faces east across the manager channel, the even stack SRAM facing
# it, and the odd stack SRAM east of a passage behind the even one. The
# record SRAM starts under the west end of the chain band, so that the
# dispatcher's output register stands above it, or as far east as column 3's
# row still fits in the core.
set even_step [expr {ceil(($record_width + $manager_channel) / 0.048) * 0.048}]
set odd_step [expr {ceil(($stack_width + $sram_passage) / 0.048) * 0.048}]
set core_right [expr {$die_width - $margin}]
set row_offset [expr {min($band_start, $core_right - $sram_halo - $even_step - $odd_step - $stack_width - [lindex $column_x 3])}]
set row_offset [expr {floor($row_offset / 0.048) * 0.048}]
if {round($sram_row_bottom * $dbu) % round(2.16 * $dbu) != 0} {
    error "Floorplan: the SRAM row's bottom edge $sram_row_bottom um is not on a multiple of 2.16 um"
}
foreach x $column_x column {0 1 2 3} {
    set record_x [expr {$x + $row_offset}]
    set even_x [expr {$record_x + $even_step}]
    set odd_x [expr {$even_x + $odd_step}]
    if {$odd_x + $stack_width + $sram_halo > $core_right + 1e-6} {
        error [format "Floorplan: column %d's SRAM row ends at x %.3f um, past the core" $column [expr {$odd_x + $stack_width}]]
    }
    dict set sram_span $column [list $record_x [expr {$odd_x + $stack_width}]]
    place_sram $column record_sram $record_x $sram_row_bottom MY
    place_sram $column stack_even_sram $even_x $sram_row_bottom R0
    place_sram $column stack_odd_sram $odd_x $sram_row_bottom R0
    puts [format "Floorplan: column %d at x %.3f um, SRAMs from x %.3f to %.3f um, manager channel %.2f um, passage %.2f um" \
        $column $x $record_x [expr {$odd_x + $stack_width}] [expr {$even_x - $record_x - $record_width}] \
        [expr {$odd_x - $even_x - $stack_width}]]
}
puts [format "Floorplan: SRAM row at y %.3f um, record SRAMs start %.3f um west of the chain band, %.2f um of rows above them" \
    $sram_row_bottom [expr {$band_start - $row_offset}] [expr {$array_bottom - $sram_row_bottom - $record_height - $sram_halo}]]

# Estimate the strip's utilization from the scan netlist, with the SRAM
# halos out of the placeable area
set strip_area [expr {($die_width - 2 * $margin) * ($array_bottom - $margin)}]
set halo_area [expr {4 * (($record_width + 2 * $sram_halo) * ($record_height + 2 * $sram_halo) - $record_width * $record_height) +
    8 * (($stack_width + 2 * $sram_halo) * ($stack_height + 2 * $sram_halo) - $stack_width * $stack_height)}]
set placeable [expr {$strip_area - $halo_area}]
puts [format "Floorplan: strip %.0f um2, %.0f um2 placeable outside the SRAM halos, scan netlist cells and SRAMs fill %.1f%%" \
    $strip_area $placeable [expr {100 * ($cell_area + $sram_area) / $placeable}]]

# Fix the macros and check the SRAM pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_sram_pins_on_tracks $block

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Cut the rows under each column's SRAM row and its halo, so that the band
# there carries only the routes that pass along the strip below the SRAMs.
# With the hit return's read-ahead placed into the band under column 2's
# record SRAM, the global route overflowed at its west end (1,604 in all,
# run top-21).
set band_top [expr {round(($sram_row_bottom - $sram_halo) * $dbu)}]
set band_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_top} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach column {0 1 2 3} {
        lassign [dict get $sram_span $column] west east
        set cut_low [expr {round(($west - $sram_halo) * $dbu)}]
        set cut_high [expr {round(($east + $sram_halo) * $dbu)}]
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $piece
                continue
            }
            if {$cut_low > $low} { lappend kept [list $low $cut_low] }
            if {$cut_high < $high} { lappend kept [list $cut_high $high] }
        }
        set pieces $kept
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set origin [$box xMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece low high
        set first [expr {int(ceil(double($low - $origin) / $site_width))}]
        set last [expr {int(floor(double($high - $origin) / $site_width))}]
        if {$last - $first < 10} continue
        odb::dbRow_create $block ${name}_$index $site [expr {$origin + $first * $site_width}] $y \
            $orient HORIZONTAL [expr {$last - $first}] $site_width
        incr index
    }
    incr band_rows
}
puts "Floorplan: $band_rows rows cut under the SRAM rows"

# The pin gap between column 1's and column 2's SRAM rows keeps its rows
# for the port buffers and the port hold chains. Global placement keeps
# logic out of it (top_place.tcl).

# Widen the rows in the channel between columns 1 and 2 where the clock
# trunk branches, half way between the channels under the tile rows. The
# halos leave too little room there for its buffers otherwise.
set row_y {}
for {set row 0} {$row < 4} {incr row} {
    lappend row_y [expr {$array_bottom + $channel_width + $row * $row_pitch}]
}
set node_left [expr {[lindex $column_x 1] + $tile_width + $tile_halo}]
set node_right [expr {[lindex $column_x 2] - $tile_halo}]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set core_y [[$first_row getBBox] yMin]
set first_orient [$first_row getOrient]
set node_sites [expr {int(($node_right - $node_left) * $dbu) / $site_width}]
set node_x [expr {int(ceil($node_left * $dbu / $site_width)) * $site_width}]
set node_rows 0
set node_row_ys {}
foreach {lower upper} {0 1 1 2 2 3} {
    set centre [expr {([lindex $row_y $lower] + [lindex $row_y $upper]) / 2}]
    set first [expr {int(round(($centre * $dbu - $core_y) / 270.0)) - $clock_node_rows / 2}]
    for {set index $first} {$index < $first + $clock_node_rows} {incr index} {
        set orient [expr {$index % 2 == 0 ? $first_orient : ($first_orient eq "R0" ? "MX" : "R0")}]
        set y [expr {$core_y + $index * 270}]
        foreach old_row [$block getRows] {
            set box [$old_row getBBox]
            if {[$box yMin] == $y && [$box xMax] > $node_x && [$box xMin] < $node_x + $node_sites * $site_width} {
                odb::dbRow_destroy $old_row
            }
        }
        odb::dbRow_create $block CLOCK_NODE_ROW_$node_rows $site $node_x [expr {$core_y + $index * 270}] \
            $orient HORIZONTAL $node_sites $site_width
        lappend node_row_ys [expr {$core_y + $index * 270}]
        incr node_rows
    }
}
puts [format "Floorplan: %d clock node rows of %.3f um between columns 1 and 2" $node_rows [expr {$node_sites * $site_width / 1000.0}]]

# Keep logic out of the channels between tiles. A soft blockage still lets
# the tree and repair put buffers there.
set blockage [odb::dbBlockage_create $block [expr {int($margin * $dbu)}] [expr {int($array_bottom * $dbu)}] \
    [expr {int(($die_width - $margin) * $dbu)}] [expr {int(($die_height - $margin) * $dbu)}]]
$blockage setSoft

# The x spans on the south edge where the strip grid's M5 strap pairs
# stand, each widened by one M5 track at both sides. The pairs start at the
# core's bottom edge, 2.16 um above the pins, so a pin under one cannot
# leave northwards on its own track. In run top-16's detailed route all 722
# markers left after eight passes lay behind the south pin band, at
# y 0 to 2 um, most of them at the pair at x 291.0 um and beside it.
proc m5_strap_spans {} {
    global margin top_m5_width top_m5_spacing top_m5_pitch top_m5_offset die_width
    set spans {}
    set pair [expr {2 * $top_m5_width + $top_m5_spacing}]
    for {set centre [expr {$margin + $top_m5_offset}]} {$centre < $die_width} {set centre [expr {$centre + $top_m5_pitch}]} {
        set low [expr {$centre - $top_m5_width / 2 - 0.048}]
        lappend spans [list $low [expr {$low + $pair + 2 * 0.048}]]
    }
    return $spans
}

# The first pin position at or after a position that stands clear of the
# M5 strap pairs
proc past_straps {position step} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [m5_strap_spans] {
            lassign $span low high
            if {$position + 0.012 > $low && $position - 0.012 < $high} {
                set position [expr {$position + $step}]
                set moved 1
            }
        }
    }
    return $position
}

# The width of a band of a number of south pins from a start
proc south_band_width {start count} {
    set step 0.096
    set position [expr {0.012 + ceil(($start - 0.012) / $step) * $step}]
    set first ""
    for {set index 0} {$index < $count} {incr index} {
        set position [past_straps $position $step]
        if {$first eq ""} { set first $position }
        set position [expr {$position + $step}]
    }
    return [expr {$position - $first}]
}

# Place a band of pins on one edge, every second track, and on the south
# edge past the M5 strap pairs
proc place_band {ports edge layer start} {
    global die_width die_height
    set pitch 0.048
    set offset 0.012
    set step [expr {2 * $pitch}]
    set position [expr {$offset + ceil(($start - $offset) / $step) * $step}]
    set size [list 0.024 0.192]
    foreach port $ports {
        if {$edge eq "south"} { set position [past_straps $position $step] }
        switch $edge {
            south { place_pin -pin_name $port -layer $layer -location [list $position 0.096] -pin_size $size }
            west { place_pin -pin_name $port -layer $layer -location [list 0.096 $position] -pin_size [lreverse $size] }
        }
        set position [expr {$position + $step}]
    }
    return $position
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# Job input and hit output at the centre of the south edge, in the gap
# between column 1's and column 2's SRAM rows. Centred on the die, 150 of
# the 332 pins stood under column 1's odd stack SRAM, and the hit return's
# output paths spread round it.
set south [concat [port_names job_in_*] [port_names hit_out_*]]
set gap_centre [expr {([lindex [dict get $sram_span 1] 1] + [lindex [dict get $sram_span 2] 0]) / 2}]
set south_start [expr {floor(($gap_centre - [llength $south] * 0.048) / 0.048) * 0.048}]
# Centre the band again once the strap pairs have widened it
set south_start [expr {floor(($gap_centre - [south_band_width $south_start [llength $south]] / 2) / 0.048) * 0.048}]
set south_end [place_band $south south M5 $south_start]
puts [format "Floorplan: %d south pins from x %.3f to %.3f um" [llength $south] $south_start $south_end]

# Each column's two scan inputs and outputs on the south edge under the
# column's east end, where its chains enter and leave. On the west edge,
# column 3's scan outputs crossed the whole strip and missed their
# functional budgets at placement (-54.5 ps).
for {set column 0} {$column < 4} {incr column} {
    set ports [list scan_in\[[expr {2 * $column}]\] scan_in\[[expr {2 * $column + 1}]\] \
        scan_out\[[expr {2 * $column}]\] scan_out\[[expr {2 * $column + 1}]\]]
    set start [expr {[lindex $column_x $column] + $tile_width - 1.0 - [llength $ports] * 0.096}]
    set end [place_band $ports south M5 $start]
    if {$end > $south_start && $start < $south_end} { error "Floorplan: column $column's scan pins overlap the job and hit pins" }
    puts [format "Floorplan: column %d scan pins on the south edge from x %.3f to %.3f um" $column $start $end]
}

# Clock, resets, scan enable and AXI4-Lite on the west edge, low in the strip
set west [concat {clk axi_clk_en rst_n scan_en} [port_names s_axi_*]]
set west_end [place_band $west west M4 [expr {$margin + 4}]]
puts [format "Floorplan: %d west pins up to y %.3f um" [llength $west] $west_end]

# Reserve every third M7 track for the GPU over the whole outline
set m7 [[$db getTech] findLayer M7]
set track_offset 0.016
set track_pitch 0.064
set reserved 0
for {set track 0} {$track_offset + $track * $track_pitch < $die_width} {incr track $m7_reserved_step} {
    set x [expr {$track_offset + $track * $track_pitch}]
    odb::dbObstruction_create $block $m7 [expr {int(($x - 0.016) * $dbu)}] 0 [expr {int(($x + 0.016) * $dbu)}] [expr {int($die_height * $dbu)}]
    incr reserved
}
puts "Floorplan: $reserved M7 tracks reserved"

# Keep the nets between tiles unbuffered. They cross one channel between
# pins at the same x, and the resizer's rebuffering in timing-driven
# placement stops on them (RSZ-2008, wire step options empty).
set held 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] < 2} continue
    set tiles_only 1
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne "ciu_tile"} { set tiles_only 0 }
    }
    if {$tiles_only} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "Floorplan: $held nets between tiles kept unbuffered"

# Insert well taps and end caps
# The rows are cut round the macros already. With its own default halo of
# 2 um, tapcell cut the widened clock node rows back to 1.134 um.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 -halo_width_y 0

# Stop on a clock node row that lost its width
set narrow 0
foreach y $node_row_ys {
    set width 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || [$box xMax] <= $node_x || [$box xMin] >= $node_x + $node_sites * $site_width} continue
        set width [expr {max($width, [$box xMax] - [$box xMin])}]
    }
    if {$width < $node_sites * $site_width} { incr narrow }
}
if {$narrow} { error "Floorplan: $narrow clock node rows are narrower than [expr {$node_sites * $site_width / 1000.0}] um after the taps" }
puts "Floorplan: every clock node row keeps its width after the taps"

write_db $::env(OUTPUT)
