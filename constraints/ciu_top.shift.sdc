# Control top, scan shift mode

create_clock -name clk -period 5000 [get_ports clk]

# The scan enable holds the gate aclk_gate open while shifting, so aclk
# follows every edge of clk.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 3} [get_pins aclk_gate/gate/GCLK]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

set job_delay 1500
set hit_delay 1500
set axi_delay 1500
set control_delay 1500
source constraints/ciu_top.common.sdc
