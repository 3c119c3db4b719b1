# Clock arrival at every register and memory clock pin, at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(CHECK_CORNER)

# libraries
# Fast pairs the cells' -40 C view with the memories' -55 C view, the only fast one that the kit ships.
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
    error "no corner $corner"
}
lassign [dict get $views $corner] cell_view memory_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_view.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# layout and constraints
read_def $::env(CHECK_DEF)
# The SDC is read as sign-off reads it once the tree is built.
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# parasitics
# A clock net without parasitics would be timed as bare pins, so the session stops on any.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $name]
    set objects [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    foreach object $objects {
        if {[llength [get_property $object clocks]]} {
            lappend bare $name
        }
    }
}
if {[llength $bare]} {
    error "[llength $bare] clock nets have no parasitics, such as [lrange $bare 0 4]"
}

# arrivals
set out [open $::env(CHECK_OUTPUT) w]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set group [expr {$cell in $memories ? "memory" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [join [list $group [get_full_name $pin] $cell $early $late] \t]
}
close $out
puts "arrivals written at $corner"
