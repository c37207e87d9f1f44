# Clip tile, scan shift mode

create_clock -name clk -period 5000 [get_ports clk]

set chain_delay 1500
set control_delay 1500
source constraints/ciu_tile.common.sdc
