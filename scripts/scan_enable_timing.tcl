# Worst setup and hold of the paths from scan_en, on the hand-off views at one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(HANDOFF_CORNER)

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
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# A mode that holds scan_en leaves it no path, and that is a failure here, not a zero.
set out [open $::env(HANDOFF_OUTPUT) w]
foreach side {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        close $out
        error "scan enable: no $side path from scan_en at $corner"
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [$path pin]]
    puts $out [format "%s %s %.4f %s" $corner [dict get {max setup min hold} $side] [expr {[$path slack] * 1e9}] $endpoint]
}
close $out
