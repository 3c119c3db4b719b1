# Global placement with the stitched chains, and the checks before detailed placement
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

global_placement -density 0.6 -timing_driven

check_macros $block
check_supply_pins $block
check_constrained

write_verilog $::env(FLOW_OUTPUT).v
save_stage place_global
