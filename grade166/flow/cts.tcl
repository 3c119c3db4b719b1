# Clock tree with the memory clock offset, then repair at both corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/memories.tcl

# The scan enable is left free here, so that shift paths get hold repair and scan_en keeps its buffer tree.
unset_case_analysis [get_ports scan_en]

# memory offset and tree
# The memories need over 1 ns of input hold at the slow corner, so their clock pins are asked to come 0.85 ns
# before the registers'. Asked for 0.9, the tree gave 0.88 to 0.93 at slow. The kit's Liberty allows a fanout of 8,
# on clock nets too, so no cluster of sinks is larger.
set memory_offset 0.85
# The tree builder took a small buffer for the root in one build, which no skew figure shows but which made every
# clock pin 0.45 ns later. The chip clocks the block at 1.3's mean insertion, so the root is as strong as 1.3's.
set_cts_config -root_buf sg13g2_buf_16
set memory_clocks [get_pins -of_objects [memory_instances] -filter "name == A_CLK || name == B_CLK"]
# Leaf clusters of six, not the Liberty's fanout of eight, load each leaf less and brought the mean insertion at slow
# from 2.01 to 1.95 ns with the sign-off's parasitics, back within 0.1 ns of 1.3's.
flow_clock_tree $memory_clocks $memory_offset 6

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
