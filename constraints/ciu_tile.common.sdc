# Clip tile, shared constraints

# Drive every input from the specification's buffer. The abstract views are
# written without it, because write_timing_model would fold the driver into
# every arc of the tile's Liberty.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Work chain, north
set_input_delay {*}$outside -max $chain_delay [get_ports work_in*]
set_input_delay {*}$outside -min 0 [get_ports work_in*]
set_output_delay {*}$outside -max $chain_delay [get_ports work_out*]
set_output_delay {*}$outside -min 0 [get_ports work_out*]

# Result chain, south
set_input_delay {*}$outside -max $chain_delay [get_ports result_in*]
set_input_delay {*}$outside -min 0 [get_ports result_in*]
set_output_delay {*}$outside -max $chain_delay [get_ports result_out*]
set_output_delay {*}$outside -min 0 [get_ports result_out*]

# Reset and scan enable, north
set_input_delay {*}$outside -max $control_delay [get_ports {rst_n_in scan_en_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n_in scan_en_in}]
set_output_delay {*}$outside -max $control_delay [get_ports {rst_n_out scan_en_out}]
set_output_delay {*}$outside -min 0 [get_ports {rst_n_out scan_en_out}]

# Scan chains
set_input_delay {*}$outside -max $control_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $control_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
