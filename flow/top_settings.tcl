# Settings of ciu_top alone: floorplan, grid, scan, routing and clock tree

# Top floorplan
set top_utilization 0.52
# Hold the strip within 3 points of 52%, about 1,160 um2 of cells or 4.5 um
# of strip height, so that the checks pass the strip as drawn and fail one
# drawn 5 um too tall or too low.
set top_utilization_band 0.03
set top_core_margin 2.16
set sram_halo 2.0
set tile_halo 0.54
set clock_node_rows 4
set m7_reserved_step 3

# SRAM row, one a column. The manager channel between the facing pin edges
# routes the record SRAM's 521 pins. The passage behind the even stack SRAM
# takes the odd one's pin logic and the routes that cross the row below M5,
# and is wide enough that an M5 strap always lands on its rails. The row's
# bottom edge stays on a multiple of 2.16 um, so that the SRAM pins sit on
# the rows and on M4 tracks alike, with 16 rows left under the halos.
set manager_channel 16.0
set sram_passage 10.0
set sram_row_bottom 8.64

# Top power grid
set top_m5_width 0.12
set top_m5_spacing 0.072
set top_m5_pitch 5.4
set top_m6_width 0.288
set top_m6_pitch 5.4
set top_m7_width 0.032
set top_m7_pitch 2.688
set top_m8_width 1.6
set top_m8_pitch 20.0
set top_m9_width 1.6
set top_m9_pitch 20.0
set bump_pitch 50.0
set bump_pad 16.0

# Top scan chains, from west to east. Each runs from its port through a
# share of the strip's flops into the row 0 tile of its column, then up and
# down the column's tiles to the scan output.
set top_scan_chains {
    {scan_in[0] tile_c0_r0 scan_in[0]}
    {scan_in[1] tile_c0_r0 scan_in[1]}
    {scan_in[2] tile_c1_r0 scan_in[0]}
    {scan_in[3] tile_c1_r0 scan_in[1]}
    {scan_in[4] tile_c2_r0 scan_in[0]}
    {scan_in[5] tile_c2_r0 scan_in[1]}
    {scan_in[6] tile_c3_r0 scan_in[0]}
    {scan_in[7] tile_c3_r0 scan_in[1]}
}

# Top routing
set top_min_layer M2
set top_max_layer M7

# Top clock tree
set top_clock_layers M5-M6
set top_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set top_clock_root_buffer BUFx12_ASAP7_75t_L
set top_trunk_buffer BUFx12_ASAP7_75t_L
set top_trunk_repeater_distance 150.0
set top_delay_buffer BUFx4_ASAP7_75t_L
set top_max_delay_buffers 60
set top_sram_lead 60.0
set top_hold_margin 6
# Setup slack that hold repair with FF alone keeps, for SS's sake
# (top_corner.tcl, eco.tcl). The kit's cells take about half as long at FF
# as at SS (BUFx2 13 against 25 ps, HB4xp67 50 against 112 ps), so a path
# that just meets setup at SS still has some 400 ps of the period free at FF.
set top_fast_hold_setup_margin 400

# Top routing
set top_layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set top_route_threads 10

# Placement. Global placement's target density at the top is below the
# tile's, so that the band above the SRAM rows, where the admission, the
# hit return and the port logic meet, keeps room for the buffers that the
# tree, repair and hold stages add: at 0.68, bins of 10 x 5.4 um there held
# 61 to 81% of their rows in cells after placement and 91 to 101% after the
# hold stage (run top-23).
set top_timing_driven 0
set top_place_density 0.60

# Legalizer reach at the top, in um along and across the rows. With the
# pin gap's rows cut (run top-23), a cell left at the gap's foot had to move
# up to about 210 rows, past the legalizer's default reach of 100 rows
# (DPL-0036 on an admission register). The gap has rows again
# (top_place.tcl), and the reach across the rows stays at 70 um. The top's
# stage scripts call use_top_legalizer before their first legalization.
set ::top_legalize_reach {27 70}
proc use_top_legalizer {} {
    if {[llength [info procs ::stock_detailed_placement]]} return
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement $::top_legalize_reach
        }
        uplevel 1 [list ::stock_detailed_placement {*}$args]
    }
}
