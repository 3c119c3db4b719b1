# Libraries, corners and the design for every stage

set top hussar_eca
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
source [file dirname [info script]]/checks.tcl

set_thread_count 8

# corners
# The kit has fast memory views at -55 C only, and they stand beside the cells' -40 C view.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}

# design
if {[info exists ::env(FLOW_INPUT)]} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach memory $memories {
        read_lef $kit/sg13g2_sram/lef/$memory.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# Behind the tree the port budgets count from its mean arrival, which the constraints find once this is set.
if {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
# A constraint whose objects are not found only warns, so the stage stops on those warnings here.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -line {^.*WARNING STA-.*$} $sdc_messages unmatched]} {
    error "constraints: $unmatched"
}

# wires
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Every stage behind the spare stage keeps the spares exactly in place.
proc save_stage {name} {
    if {$name ni {floorplan pdn scan_swap}} {
        check_spares [ord::get_db_block]
    }
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
    puts "saved $name"
}
