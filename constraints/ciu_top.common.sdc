# Control top, shared constraints

# Drive every input from the specification's buffer. The abstract views are
# written without it, because write_timing_model would fold the driver into
# every arc of the top's Liberty.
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

# Widen the derate on the SRAMs to 10%, because their Liberty is typical only
set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival aclk]

# Job input, south
set_input_delay {*}$outside -max $job_delay [get_ports -filter "direction == input" job_in_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" job_in_*]
set_output_delay {*}$outside -max $job_delay [get_ports -filter "direction == output" job_in_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" job_in_*]

# Hit output, south
set_input_delay {*}$outside -max $hit_delay [get_ports -filter "direction == input" hit_out_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" hit_out_*]
set_output_delay {*}$outside -max $hit_delay [get_ports -filter "direction == output" hit_out_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" hit_out_*]

# AXI4-Lite, west, on aclk
set_input_delay {*}$outside_axi -max $axi_delay [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside_axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside_axi -max $axi_delay [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside_axi -min 0 [get_ports -filter "direction == output" s_axi_*]

# Reset, clock enable and scan
set control_inputs [get_ports {rst_n axi_clk_en scan_en scan_in*}]
set_input_delay {*}$outside -max $control_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
