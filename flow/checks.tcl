# Checks that stop a stage

proc check_macros {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set macro [lindex $macros $i]
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$macro getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other [lrange $macros $i+1 end] {
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] inside the core, none overlapping"
}

proc check_supply_pins {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supply pins not on a supply net: [llength $open], such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning
    }
    puts "supply: every supply pin is on its net"
}

proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [utl::redirectStringEnd]
    puts -nonewline $report
    if {[string trim $report] ne ""} {
        error "constraints: check_setup is not clean"
    }
    puts "constraints: every endpoint is constrained"
}

# sinks of flop outputs through buffers and inverters
# Delay cells count as buffers, and antenna diodes as no sink. A buffer at a port is the port's own and counts as
# its sink, so that it stays.
proc is_repeater {inst} {
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 0 }
    }
    return 1
}

# Sinks behind one output pin, through buffers and inverters, as {iterm polarity} and the repeaters passed.
proc sinks_behind {net} {
    set sinks {}
    set repeaters {}
    set todo [list $net 0]
    while {[llength $todo]} {
        set todo [lassign $todo net polarity]
        foreach bterm [$net getBTerms] {
            lappend sinks [list $bterm $polarity]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            if {![is_repeater $inst]} {
                lappend sinks [list $iterm $polarity]
                continue
            }
            lappend repeaters $inst
            set turn [string match sg13g2_inv* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet] [expr {$polarity ^ $turn}]
                }
            }
        }
    }
    list $sinks $repeaters
}

proc flop_outputs {flop} {
    lmap iterm [$flop getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }
}

# A flop has a reset when its RESET_B pin is driven, behind any buffers, delay cells and inverters, by anything but a
# tie cell. Repairs buffer the tie-off of the registers without a reset too, so the driver is traced to its root.
proc has_reset {flop} {
    set iterm [$flop findITerm RESET_B]
    if {$iterm eq "NULL"} { return 0 }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $cell]} { return 0 }
        if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $cell]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Sinks of a flop's outputs through buffers and inverters, leaving out scan inputs.
proc functional_sinks {flop} {
    set total 0
    foreach output [flop_outputs $flop] {
        foreach sink [lindex [sinks_behind [$output getNet]] 0] {
            set object [lindex $sink 0]
            if {[$object getObjectType] eq "dbITermObj" && [[$object getMTerm] getName] eq "SCD"} continue
            incr total
        }
    }
    return $total
}

# Copies that the clone stage makes of a flop with the given free sinks and the scan inputs and ports that it keeps
# itself: none within the group limit, else enough that the flop's own share fits beside what it keeps.
proc expected_copies {free fixed group_limit} {
    if {$free + $fixed <= $group_limit} { return 0 }
    set room [expr {$group_limit - $fixed}]
    if {$room <= 0} { return [expr {int(ceil(double($free) / $group_limit))}] }
    expr {int(ceil(double($free) / $room))}
}

proc check_flop_fanout {block limit} {
    set over {}
    set worst 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set total 0
        foreach output [flop_outputs $inst] {
            incr total [llength [lindex [sinks_behind [$output getNet]] 0]]
        }
        set worst [expr {max($worst, $total)}]
        if {$total > $limit} { lappend over "[$inst getName] ($total)" }
    }
    if {[llength $over]} {
        error "fanout: [llength $over] flops drive more than $limit sinks, such as [lrange $over 0 4]"
    }
    puts "fanout: the widest flop drives $worst sinks, within $limit"
}
