# Global placement with the stitched chains, and the checks before detailed placement
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set reset_net [hold_reset_net $block]
global_placement -density 0.6 -timing_driven -routability_driven
$reset_net setDoNotTouch 0

check_macros $block
check_supply_pins $block
check_constrained

write_verilog $::env(FLOW_OUTPUT).v
save_stage place_global
