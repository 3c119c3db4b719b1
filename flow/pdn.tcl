# Power grid
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps carry the block's supply pins, and TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Straps of 2 um left the rails next to them without vias to TopMetal1, so these stay under 1.4 um and midway between rails.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 90.72 -offset 46.65
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 98.4 -offset 49.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grid
# Metal5 straps cross the memories' upright Metal4 supply pins and meet the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_supply_pins $block

save_stage pdn
