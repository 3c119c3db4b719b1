# Synthesis of the block for the slow corner
lassign $argv design_json out_dir sdc_file

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# design list
set channel [open $design_json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> include_list]} {
    set includes [regexp -all -inline {[^",\s]+} $include_list]
}
set root [file dirname [file normalize $design_json]]

set_thread_count 8

# libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The memories' Liberty comes last because the first file sets the units.
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef -library $kit/sg13g2_sram/lef/$memory.lef
}

# Scan flops come in by a swap after the floorplan, and the only clock gates are the instantiated ones.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# Unpacked arrays are named bit by bit over the whole array, as the sign-off RTL comparison names them, so that
# every register of an array keeps a partner by name.
set read_options [list -top $top -arrays registers]
foreach folder $includes { lappend read_options -include [file join $root $folder] }
read_rtl {*}$read_options {*}[lmap source $sources { file join $root $source }]
read_sdc -read_dir /opt/signoff $sdc_file

# A clock gate whose enable turns out constant would go, so every instantiated gate is kept.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages
report_results
report_cell_usage
report_design_area
write_netlist $out_dir/$top.v
