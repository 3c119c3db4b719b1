# Repair on extracted wires of the routed design, routing again only the nets that the repair touches
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# The repair keeps 0.45 ns of setup on the flow's extracted wires and the hold margin of the placed stages. The kit's
# own Liberty revision of the hand-off views takes about 0.2 ns from every path, and on the long nets from the
# calibration memory's read registers the sign-off's extraction reads about 0.2 ns worse than the flow's.
set setup_margin 0.45
set hold_margin 0.05
unset_case_analysis [get_ports scan_en]
read_spef $::env(FLOW_SPEF)
proc worst_slack {kind} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $kind -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns on extracted wires" $setup_slack $hold_slack]

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    set before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]

    global_route -start_incremental
    repair_timing -setup -skip_gate_cloning -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose

    # Nets of new or resized cells lose their wires, so the router takes them up again.
    set changed {}
    set known [dict create {*}[join $before]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $known $name] || [dict get $known $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] $net }
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    flow_global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    check_antennas -verbose
    set faults [flow_wiring_faults]
    if {$faults} {
        error "eco: $faults faults in the routed metal"
    }
    puts "eco: [dict size $changed] nets routed again, timed by the final stage"
} else {
    puts "eco: nothing to repair"
}

global_connect
check_supply_pins $block
write_verilog $::env(FLOW_OUTPUT).v
save_stage eco
