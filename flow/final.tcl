# Fill, the final database and its timing on extracted wires
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/memories.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# fill
# Only plain fill cells go in after routing, because decap cells beside routed wires break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins $block
check_macros $block
check_flop_fanout $block $fanout_limit

write_verilog $::env(FLOW_OUTPUT).v
save_stage final

# timing
# The database is written before extraction, which would drop the router's patches.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
report_memories $reports/memory_clocks_final.txt
report_reset_tree $block
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
