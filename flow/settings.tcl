# Floorplan and flow settings

# Libraries
set vt_flavours {L R SL}
set slow_corner SS

# Array, shared by the tile's shape and the top's outline. The tile is
# shaped so that four rows of tiles over the strip keep the top's aspect.
set channel_width 5.0
set strip_height 82.0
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

# Placement
set place_density 0.68
set tile_timing_driven 1
set tap_distance 25
set repair_passes 50

# Tile scan chains, strips from west to east
set tile_scan_chains {
    {scan_in[0] scan_out[0] north}
    {scan_in[2] scan_out[2] south}
    {scan_in[1] scan_out[1] north}
    {scan_in[3] scan_out[3] south}
}

# Tile clock tree and routing
set fast_corner FF
set tile_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tile_clock_root_buffer BUFx12_ASAP7_75t_L
# Buffer for input ports under case analysis (buffer_held_ports)
set port_buffer_cell BUFx4_ASAP7_75t_L
# Tie cells, one for each load (split_tie_fanout)
set tie_lo_port TIELOx1_ASAP7_75t_L/L
set tie_hi_port TIEHIx1_ASAP7_75t_L/H
set tile_hold_margin 6
# Setup margin of the ECO on a routed level, in ps
set eco_setup_margin 8
# Wires that the ECO's detailed route takes off: all, or changed (the nets
# of new, resized and moved cells alone)
set eco_reroute all
set tile_route_threads 12
# Router passes of the first of two route calls (ROUTE_PART=first)
set route_first_passes 4
set tile_layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3}
set tile_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Settings of the top alone. They stand in their own file, so that a change
# to the top does not redo the tile's stages, which hash this file.
source [file join [file dirname [info script]] top_settings.tcl]
