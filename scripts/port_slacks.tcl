# Worst setup and hold slack of each port group and of the reset (recovery and removal), on a routed layout with the
# kit's Liberty
# PORT_DB, PORT_SDC and PORT_SPEF_SLOW, PORT_SPEF_FAST (parasitics of each corner)
set ::env(FLOW_INPUT) $::env(PORT_DB)
set ::env(FLOW_SDC) $::env(PORT_SDC)
set ::env(FLOW_OUTPUT) /dev/null
set ::env(FLOW_CLOCK_TREE) 1
source [file dirname [info script]]/../flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PORT_SPEF_SLOW)
read_spef -corner fast $::env(PORT_SPEF_FAST)

proc worst {kind corner args} {
    set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        error "ports: no path for $args"
    }
    set end [lindex $ends 0]
    list [expr {[$end slack] * 1e9}] [get_full_name [[$end startpoint] pin]] [get_full_name [[$end endpoint] pin]]
}

set groups [list \
    "west inputs" -from [get_ports {in_valid in_data[*]}] \
    "err_frame in" -to [get_pins u_front.u_ingress.err_frame*/D] \
    "east input" -from [get_ports out_ready] \
    "test inputs" -from [get_ports {scan_en test_mode scan_in[*]}] \
    "west output" -to [get_ports in_ready] \
    "east outputs" -to [get_ports {out_valid out_data[*]}] \
    "err_frame" -to [get_ports err_frame] \
    "scan outputs" -to [get_ports {scan_out[*]}] \
    "reset" -to [get_pins -hierarchical */RESET_B] \
]
puts [format "%-15s %-6s %9s  %s" group corner "slack ns" path]
foreach {name direction objects} $groups {
    foreach {kind corner} {max slow min slow min fast} {
        lassign [worst $kind $corner $direction $objects] slack from to
        puts [format "%-15s %-4s %-4s %+9.3f  %s to %s" $name $kind $corner $slack $from $to]
    }
}

# registers at the west pins
set die [$block getDieArea]
foreach inst [get_cells u_front.u_ingress.err_frame*] {
    set location [[$block findInst [get_full_name $inst]] getLocation]
    puts [format "ports: %s at (%.1f, %.1f) um, %.1f um from the west edge" [get_full_name $inst] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
        [expr {([lindex $location 0] - [$die xMin]) / double($dbu)}]]
}
