# One hand-off view of the final block, in a session of its own
set top hussar_eca
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set view $::env(FLOW_VIEW)
set out $::env(FLOW_HANDOFF)
set_thread_count 4

switch $view {
    spef {
        # OpenRCX reads the DEF with the kit's LEF, as sign-off extracts. setRC.tcl stays out, because its via values
        # would replace the cut resistances of the technology LEF, which the extraction takes.
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
        foreach memory $memories {
            read_lef $kit/sg13g2_sram/lef/$memory.lef
        }
        read_def $::env(FLOW_DEF)

        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        set nominal $::env(FLOW_WORK)/$top.nominal.spef
        write_spef $nominal

        # The rules hold one nominal model, so max and min RC scale every capacitance by 1.12 and 0.88 through the
        # capacitance unit, as sign-off does, and keep the resistance.
        foreach {corner scale} {slow_1p08V_125C_max_rc 1.12 fast_1p32V_m40C_min_rc 0.88} {
            set source [open $nominal]
            set target [open $out/${top}_$corner.spef w]
            while {[gets $source line] >= 0 && $line ne "*C_UNIT 1 PF"} {
                puts $target $line
            }
            if {[eof $source]} {
                error "$nominal has no capacitance unit of 1 PF"
            }
            puts $target "*C_UNIT $scale PF"
            fcopy $source $target
            close $source
            close $target
        }
        file delete $nominal
    }
    lef {
        read_db $::env(FLOW_INPUT)
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
    }
    netlist {
        read_db $::env(FLOW_INPUT)
        write_verilog -include_pwr_gnd $out/$top.pg.v
    }
    model {
        # One corner is loaded alone, since with both the fast model takes the slow clock-to-output.
        set mode $::env(FLOW_MODE)
        set corner $::env(FLOW_CORNER)
        set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
        # The kit's only fast memory view is at -55 C.
        set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
        define_corners $corner
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach memory $memories {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$macros.lib
        }
        read_db $::env(FLOW_INPUT)

        # A constraint whose objects are not found only warns, so the view stops on those warnings here.
        utl::redirectStringBegin
        read_sdc $::env(FLOW_SDC)
        set messages [utl::redirectStringEnd]
        puts -nonewline $messages
        if {[regexp -line {^.*WARNING STA-.*$} $messages unmatched]} {
            error "constraints: $unmatched"
        }
        set_propagated_clock [all_clocks]
        read_spef $::env(FLOW_SPEF)

        write_timing_model -library_name ${top}_${mode}_$cells -corner $corner $out/${top}_${mode}_$cells.lib
    }
    default {
        error "no hand-off view $view"
    }
}
puts "hand-off: $view written"
