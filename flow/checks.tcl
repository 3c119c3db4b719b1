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
