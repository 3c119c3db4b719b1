# Global route and antenna repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# routing
# Metal2 and Metal3 keep 25% of their tracks back and Metal4 and Metal5 15%. With 30% on all four, the datapath's
# way round the calibration memory into the gap overflowed a few gcell edges.
set_global_routing_layer_adjustment Metal2-Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15
flow_global_route -congestion_report_file $reports/congestion.rpt -verbose

# antennas
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
check_antennas -verbose

# timing on the routes
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin 0.1
detailed_placement
flow_global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

global_connect
check_supply_pins $block
write_verilog $::env(FLOW_OUTPUT).v
save_stage global_route
