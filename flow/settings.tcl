# Floorplan and flow settings

# Libraries
set vt_flavours {L R SL}
set slow_corner SS

# Array
set channel_width 5.0
set strip_height 89.1
set top_aspect 1.6
set column_pitch_grid 0.432

# Tile floorplan
set tile_routed_utilization 0.54
set tile_growth_to_route 1.12
set tile_core_margin 1.08
set tile_pin_layer M5
set tile_pin_track_step 2
set tile_pin_keepout 0.26

# Tile power grid
set tile_rail_pitch 0.54
set tile_m5_width 0.12
set tile_m5_pitch 5.4
set tile_m5_offset 2.7
set tile_m6_width 0.288
set tile_m6_pitch 5.4
set tile_m6_offset 2.7

# Tile routing
set tile_min_layer M2
set tile_max_layer M6

# Top floorplan
set top_utilization 0.52
set top_core_margin 2.16
set sram_halo 2.0
set manager_channel 20.0
set m7_reserved_step 3

# Top power grid
set top_m5_width 0.12
set top_m5_pitch 5.4
set top_m6_width 0.288
set top_m6_pitch 5.4
set top_m7_width 0.032
set top_m7_pitch 2.688
set top_m8_width 1.6
set top_m8_pitch 20.0
set top_m9_width 1.6
set top_m9_pitch 20.0

# Top scan chains. None are stitched yet: the stitching proc runs a chain
# from one port to another, but each top chain must run from its scan_in
# port through the strip's flip-flops into the first tile's scan input.
# Until that is written, the strip's scan flip-flops keep SI open and
# placement stops at check_setup on their 9,717 unconstrained SI pins.
set top_scan_chains {}

# Top routing
set top_min_layer M2
set top_max_layer M7

# Placement
set place_density 0.68
set tap_distance 25
set repair_passes 50

# Tile scan chains, strips from west to east
set tile_scan_chains {
    {scan_in[0] scan_out[0] north}
    {scan_in[2] scan_out[2] south}
    {scan_in[1] scan_out[1] north}
    {scan_in[3] scan_out[3] south}
}
