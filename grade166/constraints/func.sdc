# Hussar-ECA speed grade 166, functional mode at 166.7 MHz

# clock
create_clock -name clk -period 6.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# Scan shift is off in functional operation, so the scan data inputs of the flops and the test enables of the clock gates are not timed.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use, and rst_n reaches only its two flops.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 24 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {in_valid in_data[*]}]
set east_inputs [get_ports out_ready]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
foreach inputs [list $west_inputs $east_inputs $test_inputs] {
    set_input_delay {*}$outside -max 2.9 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
}

set west_outputs [get_ports in_ready]
set east_outputs [get_ports {out_valid out_data[*] err_frame}]
set test_outputs [get_ports {scan_out[*]}]
foreach outputs [list $west_outputs $east_outputs $test_outputs] {
    set_output_delay {*}$outside -max 3.6 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# reset
# rst_n is asserted asynchronously and released through the two-flop synchronizer, so it has no budget of its own.
# Its wire to the synchronizer is bounded to half a period instead, and it has no hold check.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
