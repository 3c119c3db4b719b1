# Repair and detailed placement
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# The scan enable is left free here, so that shift paths get hold repair and scan_en gets its buffer tree.
unset_case_analysis [get_ports scan_en]

set reset_net [hold_reset_net $block]

# Every port gets a buffer of its own, which sign-off asks for.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# Setup is repaired 0.3 ns past zero, which the kit's own Liberty revision takes from every path of the hand-off views.
repair_timing -setup -setup_margin 0.3
# The repair aims 0.1 ns past zero, which hold into the kit's memories has needed at sign-off.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect
check_macros $block
check_supply_pins $block

$reset_net setDoNotTouch 0
write_verilog $::env(FLOW_OUTPUT).v
save_stage place_detail
