# Final layout of late change 2, from the spliced DEF, with its checks and timing on extracted wires
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../tools/layout_hooks.tcl
source [file dirname [info script]]/../../flow/checks.tcl

set top hussar_eca
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count 8

# corners and design
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# checks of the layout
check_placement -verbose
check_supply_pins $block
check_spares $block
check_flop_fanout $block $fanout_limit
check_antennas -verbose
set faults [flow_wiring_faults]
if {$faults} {
    error "eco final: $faults faults in the routed metal"
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# timing on extracted wires, the new logic first
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
set stream [open $::env(ECO_CELLS)]
set names [lsearch -all -inline -not [split [string trim [read $stream]] \n] {#*}]
close $stream
set new_logic [get_pins -of_objects [get_cells $names] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $new_logic -digits 3
report_checks -path_delay min -corner fast -through $new_logic -digits 3
report_checks -path_delay min -corner slow -through $new_logic -digits 3
report_checks -path_delay max -corner fast -through $new_logic -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
