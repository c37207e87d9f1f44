# Control top, functional mode

create_clock -name clk -period 888.888 [get_ports clk]

# The AXI4-Lite clock is clk through the gate aclk_gate, which axi_clk_en
# opens in every second cycle. It rises at every second rise of clk.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins aclk_gate/gate/GCLK]

# Hold scan shift off in functional mode. Each tile passes the enable on
# to the tile above it, and the tile's timing view has no function for that
# arc, so the tiles' own enable pins are held as well.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins tile_c*_r*/scan_en_in]

set job_delay 330
set hit_delay 445
set axi_delay 710
set control_delay 444.444
source constraints/ciu_top.common.sdc
