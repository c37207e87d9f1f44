# Clip tile, functional mode

create_clock -name clk -period 888.888 [get_ports clk]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en_in]

# Chain ports keep 40% of the period inside the tile. The remaining 60% is
# the neighbour's register, the channel hop and the skew between the two.
set chain_delay 533.333
set control_delay 533.333
source constraints/ciu_tile.common.sdc
