# Hussar-ECA, scan shift at 25 MHz

# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# scan_en is not held here: it is timed as an input with the shift budget, so its change between shift and capture
# meets setup and hold at every flop, clock gate and memory.
# Test mode bypasses the reset synchronizer, so rst_n drives the reset of every flop.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 24 [current_design]

# port budgets, 40% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * 40.0}]

set scan_inputs [get_ports {scan_in[*]}]
set data_inputs [get_ports {in_valid in_data[*] out_ready scan_en test_mode}]
foreach inputs [list $scan_inputs $data_inputs] {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
}

set scan_outputs [get_ports {scan_out[*]}]
set data_outputs [get_ports {in_ready out_valid out_data[*] err_frame}]
foreach outputs [list $scan_outputs $data_outputs] {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# reset
# rst_n is asynchronous, and in test mode it reaches every flop through the reset tree.
# Its delay is bounded to half a period instead of a budget, and it has no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
