# Plain timing of the hand-off netlist at one corner: worst slacks, or the clock arrival at every register
set top hussar_eca
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(HANDOFF_CORNER)

# A step that only warns, such as a constraint on a pin that is not found, stops the session here.
proc without_warnings {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    if {[regexp -line {^Warning.*$} $text warning]} {
        error "[lindex $args 0]: $warning"
    }
}

# libraries
# The kit's only fast memory view is at -55 C.
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$macros.lib
}

# design
read_verilog $::env(HANDOFF_NETLIST)
without_warnings link_design $top
without_warnings read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
without_warnings read_spef $::env(HANDOFF_SPEF)

if {[info exists ::env(HANDOFF_ARRIVALS)]} {
    # clock arrival
    # Each register clock pin gets the clock's rising edge midway between its early and late arrival. Memories are
    # no registers here, since their clock comes early by design. The first slack query runs the search.
    worst_slack -max
    set file [open $::env(HANDOFF_ARRIVALS) w]
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path ne "NULL" && [regexp { clk \^ \(clock prop\)} [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        if {[llength $times] == 2} {
            puts $file [format "%s %.6f" [get_full_name $pin] [expr {[tcl::mathop::+ {*}$times] / 2 * 1e9}]]
            incr count
        }
    }
    close $file
    if {!$count} {
        error "no register is clocked by the rising edge of clk"
    }
    puts "arrivals: $count registers"
} else {
    # slack
    set reports $::env(HANDOFF_REPORTS)
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $reports.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > $reports.hold.rpt
    set file [open $reports.slack w]
    puts $file "setup [format %.6f [worst_slack -max]]"
    puts $file "hold [format %.6f [worst_slack -min]]"
    close $file
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}
