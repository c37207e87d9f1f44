# Control top, scan shift mode

create_clock -name clk -period 5000 [get_ports clk]

# The scan enable holds the gate aclk_gate open while shifting, so aclk
# follows every edge of clk. The enable is not held by case analysis here:
# it is timed from its port to every SE pin, every clock gate's test enable
# (aclk_gate's too) and the tiles' scan_en_in, and with the gate's SE free
# the timer passes clk through the gate, so aclk keeps clk's latency up to it.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 3} [get_pins aclk_gate/gate/GCLK]

set job_delay 1500
set hit_delay 1500
set axi_delay 1500
set control_delay 1500
source constraints/ciu_top.common.sdc
