# Clip tile power grid

source flow/settings.tcl
source flow/scripts/libraries.tcl

read_db $::env(INPUT)

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's grid
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch $tile_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch $tile_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile_m5_width -spacing 0.072 -pitch $tile_m5_pitch -offset $tile_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $tile_m6_width -spacing 0.096 -pitch $tile_m6_pitch -offset $tile_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check that every cell reaches the grid
check_supplies

write_db $::env(OUTPUT)
