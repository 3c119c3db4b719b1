# Clock tree with the memory clock offset, then repair at both corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/memories.tcl

# The scan enable is left free here, so that shift paths get hold repair and scan_en keeps its buffer tree.
unset_case_analysis [get_ports scan_en]

# memory offset and tree
# The 512-word memories take up to 7.03 ns from clock to read data at slow with the derate, so their clock pins are
# asked to come 1.05 ns before the registers', for about 1.0 ns. The kit's Liberty allows a fanout of 8, on clock nets
# too, so no cluster of sinks is larger.
set memory_offset 1.05
# A weak root buffer makes every clock pin later, which the chip sees as insertion delay.
set_cts_config -root_buf sg13g2_buf_16
set memory_clocks [get_pins -of_objects [memory_instances] -filter "name == A_CLK || name == B_CLK"]
flow_clock_tree $memory_clocks $memory_offset 8

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast

# repair
repair_design
detailed_placement
estimate_parasitics -placement
# Setup is repaired 0.3 ns past zero, which the kit's own Liberty revision takes from every path of the hand-off views.
repair_timing -setup -skip_gate_cloning -setup_margin 0.3
# Hold is repaired 0.1 ns past zero at both corners, which hold into the kit's memories has needed at sign-off.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
report_memories $reports/memory_clocks.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

global_connect
check_macros $block
check_supply_pins $block
write_verilog $::env(FLOW_OUTPUT).v
save_stage cts
