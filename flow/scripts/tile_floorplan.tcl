# Clip tile floorplan

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/scan.tcl

# Read the synthesized netlist
read_cell_lefs
read_cell_libraries $slow_corner
read_verilog $::env(NETLIST)
link_design ciu_tile
set block [ord::get_db_block]

# Make the scan netlist
swap_scan_flops scan_en_in

# Measure the scan netlist
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}
puts [format "Floorplan: scan netlist %d cells, %.1f um2" $cell_count $cell_area]

# Size the core so that the routed tile reaches its utilization
set core_area [expr {$cell_area * $tile_growth_to_route / $tile_routed_utilization}]

# Shape the tile so that the whole array keeps the top's aspect ratio. With
# four rows of tiles over the strip and a channel at every edge of a tile,
# H = strip + 4 (h + c) + c and W = 4 (w + c) + c, so H = 1.6 W gives
# h = 1.6 w + (3 c - strip) / 4 for a die of area w h.
set shape_offset [expr {(3 * $channel_width - $strip_height) / 4}]
set margin $tile_core_margin
set die_area $core_area
for {set pass 0} {$pass < 4} {incr pass} {
    set width [expr {(-$shape_offset + sqrt($shape_offset ** 2 + 4 * $top_aspect * $die_area)) / (2 * $top_aspect)}]
    set height [expr {$die_area / $width}]
    set die_area [expr {$core_area + 2 * $margin * ($width + $height) - 4 * $margin ** 2}]
}

# Snap the core to sites and rows
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(($width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: scan netlist fills %.1f%% of the core" [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pair every south pin with its north twin
set twins {
    scan_en_in scan_en_out
    rst_n_in rst_n_out
    scan_in[0] scan_out[0]
    scan_in[1] scan_out[1]
    scan_out[2] scan_in[2]
    scan_out[3] scan_in[3]
}
foreach bus {{work_in work_out} {result_out result_in}} {
    lassign $bus south north
    set bits {}
    foreach port [get_ports $south\[*\]] {
        regexp {\[(\d+)\]} [get_full_name $port] -> bit
        lappend bits $bit
    }
    foreach bit [lsort -integer $bits] {
        lappend twins $south\[$bit\] $north\[$bit\]
    }
}
set pair_count [expr {[llength $twins] / 2}]

# Find the pin slots, every second M5 track, clear of the M5 power straps
set track_pitch 0.048
set track_offset 0.012
set slot_pitch [expr {$tile_pin_track_step * $track_pitch}]
# Each strap pair is a VSS strap at the offset and a VDD strap one width
# and one spacing east of it.
proc clear_of_straps {x} {
    global margin tile_m5_offset tile_m5_pitch tile_m5_width tile_pin_keepout
    set pair_centre [expr {$margin + $tile_m5_offset + ($tile_m5_width + 0.072) / 2}]
    set from_first [expr {$x - $pair_centre}]
    set nearest [expr {round($from_first / $tile_m5_pitch) * $tile_m5_pitch}]
    return [expr {abs($from_first - $nearest) >= $tile_pin_keepout}]
}
set slots {}
set first_track [expr {int(($margin - $track_offset) / $track_pitch) + 1}]
set x [expr {$track_offset + $first_track * $track_pitch}]
while {$x < $die_width - $margin} {
    if {[clear_of_straps $x]} { lappend slots $x }
    set x [expr {$x + $slot_pitch}]
}
if {[llength $slots] < $pair_count + 1} {
    error "Floorplan: $pair_count pin pairs and the clock need more than [llength $slots] slots"
}

# Centre the band, with the clock pin in its middle slot on the south edge
set first [expr {([llength $slots] - $pair_count - 1) / 2}]
set band [lrange $slots $first [expr {$first + $pair_count}]]
set clock_slot [expr {$pair_count / 2}]
set clock_x [lindex $band $clock_slot]
set band [lreplace $band $clock_slot $clock_slot]
puts [format "Floorplan: %d pin pairs on M5 from x = %.3f to %.3f um, clock at x = %.3f um" \
    $pair_count [lindex $band 0] [lindex $band end] $clock_x]

# Place the chain pins at identical x offsets on both edges
set pin_length 0.192
set pin_size [list 0.024 $pin_length]
set south_y [expr {$pin_length / 2}]
set north_y [expr {$die_height - $pin_length / 2}]
foreach {south north} $twins x $band {
    place_pin -pin_name $south -layer $tile_pin_layer -location [list $x $south_y] -pin_size $pin_size
    place_pin -pin_name $north -layer $tile_pin_layer -location [list $x $north_y] -pin_size $pin_size
}
place_pin -pin_name clk -layer $tile_pin_layer -location [list $clock_x $south_y] -pin_size $pin_size

# Insert well taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUTPUT)
