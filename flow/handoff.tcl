# One hand-off view of the final block: abstract, parasitics, or the timing model of one corner
set top hussar_eca
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set view $::env(FLOW_VIEW)
set out $::env(FLOW_HANDOFF)
set_thread_count 8

# One corner is loaded alone, since with both the fast model takes the slow clock-to-output.
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach memory $memories {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$macros.lib
}
read_db $::env(FLOW_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
    }
    spef {
        extract_parasitics -ext_model_file $rules
        write_spef $out/$top.spef
    }
    default {
        extract_parasitics -ext_model_file $rules
        write_spef $out/$top.$corner.spef
        read_spef $out/$top.$corner.spef
        file delete $out/$top.$corner.spef
        write_timing_model -library_name ${top}_$cells -corner $corner $out/${top}_$cells.lib
    }
}
puts "hand-off: $view written"
