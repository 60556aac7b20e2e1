# Menkar-TEQ functional mode

# clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# clk: sample input, south edge
set clk_outside [at_mean_arrival clk]
set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_outside -max 4.06 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# clk: LLR stream, north edge
set_input_delay {*}$clk_outside -max 2.8 [get_ports llr_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$clk_outside -max 2.8 $llr_outputs
set_output_delay {*}$clk_outside -min 0.0 $llr_outputs

# reg_clk: register chain, west and east edges
set reg_outside [at_mean_arrival reg_clk]
set chain_inputs [get_ports {cmd_in_* rsp_in_*}]
set chain_outputs [get_ports {cmd_out_* rsp_out_*}]
set_input_delay {*}$reg_outside -max 10.0 $chain_inputs
set_input_delay {*}$reg_outside -min 0.0 $chain_inputs
set_output_delay {*}$reg_outside -max 10.0 $chain_outputs
set_output_delay {*}$reg_outside -min 0.0 $chain_outputs

# scan ports, chains 0 to 6 on clk and chain 7 on reg_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 1.5625 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 1.5625 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$reg_outside -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets are asserted asynchronously and released through reset synchronizers, so their paths get a bound in place of a clocked check.
set_max_delay 6.25 -from [get_ports {rst_n reg_rst_n}]
# Removal into the synchronizers' first stages is not a real hold check, because release is resolved by the second stage.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# The clocks are asynchronous: every crossing is a synchronizer's first stage or a held bus qualified by one, so it gets a bound of one clk period.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A held bus is stable while it is sampled and a synchronizer resolves a late edge, so hold between the asynchronous clocks is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
