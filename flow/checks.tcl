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

# Spare cells stay exactly as the spare stage placed them, by its list in reports/spares.txt, or FLOW_SPARES for a
# stage run again into another folder.
proc spare_list_path {} {
    if {[info exists ::env(FLOW_SPARES)]} { return $::env(FLOW_SPARES) }
    return [file dirname $::env(FLOW_OUTPUT)]/reports/spares.txt
}
proc check_spares {block} {
    set list_path [spare_list_path]
    if {![file exists $list_path]} { error "spares: no list $list_path" }
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    set listed {}
    set stream [open $list_path]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign $line name cell kind x y orient
        dict set listed $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend faults "$name is missing"; continue }
        if {[[$inst getMaster] getName] ne $cell} { lappend faults "$name is [[$inst getMaster] getName], not $cell" }
        lassign [$inst getLocation] at_x at_y
        if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
            lappend faults "$name moved to ([expr {$at_x / double($dbu)}], [expr {$at_y / double($dbu)}]) [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus]" }
    }
    close $stream
    foreach inst [$block getInsts] {
        if {[string match $::spare_pattern [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not in the list"
        }
    }
    if {[llength $faults]} {
        error "spares: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    }
    puts "spares: [dict size $listed] cells in place"
}

# Splits items {x y payload} into the given number of groups, halving along the longer side.
proc split_groups {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set first [expr {$groups / 2}]
    set cut [expr {round([llength $items] * double($first) / $groups)}]
    concat [split_groups [lrange $sorted 0 $cut-1] $first] [split_groups [lrange $sorted $cut end] [expr {$groups - $first}]]
}

# The reset tree's root: the net that most flop resets come from, behind any buffers.
proc reset_root {block} {
    set counts {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || ![has_reset $inst]} continue
        set net [[$inst findITerm RESET_B] getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![is_repeater $driver]} break
            set net [[$driver findITerm A] getNet]
        }
        dict incr counts [$net getName]
    }
    set root ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} { set root $name; set most $count }
    }
    if {$root eq ""} { error "reset: no flop has a reset" }
    $block findNet $root
}

# Until the reset tree is built, repairs leave the reset net alone, and its recovery and removal checks are left out
# of this session, since an unbuffered net of 900 sinks would only draw buffers that the tree stage takes out again.
proc hold_reset_net {block} {
    set root [reset_root $block]
    set pins {}
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set_false_path -to [get_pins $pins]
    $root setDoNotTouch 1
    puts "reset: [$root getName] with [llength $pins] sinks is held until the reset tree"
    return $root
}

# Worst slack and the earliest and latest data arrival, in ns, over the given pins at one corner.
proc pin_timing {pins kind corner} {
    set ends [find_timing_paths -to $pins -path_delay $kind -corner $corner -group_path_count [llength $pins] \
        -endpoint_path_count 1]
    if {![llength $ends]} { error "timing: no path ends at the [llength $pins] pins at $corner" }
    set slacks [lmap end $ends { expr {[$end slack] * 1e9} }]
    set arrivals [lmap end $ends { expr {[$end data_arrival_time] * 1e9} }]
    list [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $ends]
}

# The reset tree below its root: sinks, buffers by depth, the longest path from the select along the tree, and
# recovery and removal at both corners.
# Kinds named in untimed (max, min) may have no path, as removal in shift mode, where rst_n has no hold check.
proc report_reset_tree {block {untimed {}}} {
    set dbu [$block getDbUnitsPerMicron]
    set root [reset_root $block]
    set select ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { set select [$iterm getInst] }
    }
    set levels {}
    set longest 0
    set sinks {}
    set todo [list $root [centre_of $select] 0 0]
    while {[llength $todo]} {
        set todo [lassign $todo net from depth length]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set at [centre_of $inst]
            set reach [expr {$length + abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
            if {[is_repeater $inst]} {
                dict lappend levels $depth [[$inst getMaster] getName]
                lappend todo [[$inst findITerm X] getNet] $at [expr {$depth + 1}] $reach
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                set longest [expr {max($longest, $reach)}]
                dict incr sink_depths $depth
            }
        }
    }
    set buffers 0
    set lines {}
    dict for {depth cells} $levels {
        incr buffers [llength $cells]
        set kinds {}
        foreach cell $cells { dict incr kinds $cell }
        lappend lines "reset tree: level [expr {$depth + 1}], [llength $cells] buffers ([join [lmap {cell count} $kinds { list $count $cell }] {, }])"
    }
    set pins [get_pins $sinks]
    foreach {name kind corner} {recovery_slow max slow recovery_fast max fast removal_slow min slow removal_fast min fast} {
        if {$kind in $untimed && [catch {pin_timing $pins $kind $corner} result]} {
            set $name "untimed"
            continue
        }
        set result [pin_timing $pins $kind $corner]
        set $name [format %+.3f [lindex $result 0]]
        if {$name eq "recovery_slow"} { lassign $result - early late }
    }
    puts "reset tree: [$root getName] from [$select getName] ([[$select getMaster] getName]) to [llength $sinks] sinks\
        through $buffers buffers, sinks at depth [join [lmap {depth count} $sink_depths { list $count at $depth }] {, }]"
    foreach line $lines { puts $line }
    puts [format "reset tree: longest path %.0f um, arrival at slow %.3f to %.3f ns" [expr {$longest / double($dbu)}] $early $late]
    puts "reset tree: recovery $recovery_slow ns at slow, $recovery_fast at fast; removal $removal_slow at slow,\
        $removal_fast at fast"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
