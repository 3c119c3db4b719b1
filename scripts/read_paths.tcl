# Worst setup path at slow from the read data pins of every memory into its read register, on a routed layout with
# a given set of slow Liberty files
# READ_DEF, READ_SDC, READ_SPEF (slow corner), READ_LIBS (Liberty files, the memories' last), READ_LABEL
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_def $::env(READ_DEF)
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)

puts "read paths, $::env(READ_LABEL): worst setup slack at slow from each memory's read data to its read register"
puts [format "%-44s %-32s %9s %9s %9s  %s" memory cell arrival required slack endpoint]
set worst ""
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    set ends [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        error "read paths: no path from [get_full_name $inst]"
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    puts [format "%-44s %-32s %9.3f %9.3f %+9.3f  %s" [get_full_name $inst] [get_property $inst ref_name] \
        [expr {[$end data_arrival_time] * 1e9}] [expr {[$end data_required_time] * 1e9}] $slack [get_full_name [[$end endpoint] pin]]]
}
puts [format "read paths, %s: worst %+.3f ns" $::env(READ_LABEL) $worst]
