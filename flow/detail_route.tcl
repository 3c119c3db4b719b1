# Detailed route on Metal1 to Metal5
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -verbose
set faults [flow_wiring_faults]
if {$faults} {
    error "route: $faults faults in the routed metal"
}

global_connect
check_supply_pins $block
write_verilog $::env(FLOW_OUTPUT).v
save_stage detail_route
