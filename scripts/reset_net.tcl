# Reset tree of a layout in one mode: sinks, buffers by level, length, arrivals, recovery and removal
# RESET_DB names the database, RESET_SDC the mode's constraints and RESET_SPEF the parasitics. RESET_UNTIMED lists
# the kinds of check (max, min) that the mode leaves untimed.
set ::env(FLOW_INPUT) $::env(RESET_DB)
set ::env(FLOW_SDC) $::env(RESET_SDC)
set ::env(FLOW_CLOCK_TREE) 1
source [file dirname [info script]]/../flow/setup.tcl
read_spef $::env(RESET_SPEF)
report_reset_tree $block [expr {[info exists ::env(RESET_UNTIMED)] ? $::env(RESET_UNTIMED) : {}}]
