# Control top power grid

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/top_straps.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# Connect the supplies of cells, SRAMs and tiles
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M6 strap pairs clear of the tile rows (top_straps.tcl)
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ciu_tile"} continue
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
lassign [strap_offset $rows [expr {[[$block getCoreArea] yMin] / 1000.0}] [expr {[[$block getCoreArea] yMax] / 1000.0}]] \
    m6_offset m6_clearance
if {$m6_clearance < 1.0} {
    error [format "Power: the M6 pairs come within %.3f um of a tile row at best" $m6_clearance]
}
puts [format "Power: M6 pairs at offset %.3f um, at least %.3f um from the tile rows' edges" $m6_offset $m6_clearance]

# Centre an M5 strap pair in the channel between columns 1 and 2
set west [[[$block findInst tile_c1_r0] getBBox] xMax]
set east [[[$block findInst tile_c2_r0] getBBox] xMin]
set top_m5_offset [strap_m5_offset [expr {$west / 1000.0}] [expr {$east / 1000.0}] [expr {[[$block getCoreArea] xMin] / 1000.0}]]
puts [format "Power: M5 strap pairs from %.3f um east of the core's edge" $top_m5_offset]

# Strip grid: rails, M5 and M6 straps as in the tile, M7 on free tracks,
# and the M8 and M9 mesh that stands for the GPU's supply
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $top_m5_width -spacing $top_m5_spacing -pitch $top_m5_pitch -offset $top_m5_offset
add_pdn_stripe -grid top -layer M6 -width $top_m6_width -spacing 0.096 -pitch $top_m6_pitch -offset $m6_offset

# Put the M7 straps on free tracks, VDD and VSS each on the first free
# track after a reserved one. The offset is to the strap's centre line.
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set first_free [expr {int(ceil(($core_x - 0.016) / 0.064 / $m7_reserved_step)) * $m7_reserved_step + 1}]
set m7_offset [expr {0.016 + $first_free * 0.064 - $core_x}]
add_pdn_stripe -grid top -layer M7 -nets VDD -width $top_m7_width -pitch $top_m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M7 -nets VSS -width $top_m7_width -pitch $top_m7_pitch \
    -offset [expr {$m7_offset + $top_m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $top_m8_width -spacing 0.4 -pitch $top_m8_pitch -offset 5
add_pdn_stripe -grid top -layer M9 -width $top_m9_width -spacing 0.4 -pitch $top_m9_pitch -offset 5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 pins from the M7 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ciu_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# Strap the SRAMs' M4 pins on M5 and join them to the strip's M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Lift the M7 reservation while pdngen runs, and put it back afterwards.
# With the reservation in place pdngen leaves M7 out of several channels
# between tile columns and stops in channel repair (PDN-0179). The offsets
# above keep the straps on free tracks, 0.032 um (M7's spacing) from the
# reserved ones.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
pdngen
foreach box $reserved {
    odb::dbObstruction_create $block $m7 {*}$box
}
puts "Power: [llength $reserved] M7 reservations restored"

# Check that every cell, SRAM and tile reaches the grid
check_supplies

write_db $::env(OUTPUT)
