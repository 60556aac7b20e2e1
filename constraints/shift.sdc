# Menkar-TEQ scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Shift mode holds every scan flop on its scan input and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# spare clock gates
# A spare gate's functional enable is tied low, and the timer passes no edge through a clock gate whose enable is a
# constant, whatever its test enable, so the spare flops would be untimed. Each mode times them as if their gate were
# open, as a metal-only change that uses them will: this adds paths and hides none.
set_case_analysis 1 [get_pins spare_gate_*/GATE]

# drivers and loads
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# scan ports, a quarter of the shift period on each side
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$reg_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports at their functional budgets
set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_outside -max 4.06 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
set_input_delay {*}$clk_outside -max 2.8 [get_ports llr_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$clk_outside -max 2.8 $llr_outputs
set_output_delay {*}$clk_outside -min 0.0 $llr_outputs
set chain_inputs [get_ports {cmd_in_* rsp_in_*}]
set chain_outputs [get_ports {cmd_out_* rsp_out_*}]
set_input_delay {*}$reg_outside -max 10.0 $chain_inputs
set_input_delay {*}$reg_outside -min 0.0 $chain_inputs
set_output_delay {*}$reg_outside -max 10.0 $chain_outputs
set_output_delay {*}$reg_outside -min 0.0 $chain_outputs

# resets
# Both resets are asynchronous; in shift they reach every register through the bypass and get a bound in place of a clocked check.
set_max_delay 6.25 -from [get_ports {rst_n reg_rst_n}]
# Reset is held inactive for the whole shift, so removal from the pins is not checked.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# The tester runs the two clocks apart; no chain mixes them, and the functional crossings keep their bound of one clk period.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks is not checked, as in functional mode.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
