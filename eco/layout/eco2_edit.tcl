# Late change 2 on the base layout: new cells placed in free sites, spare flops taken for the gain, pins moved
source [file dirname [info script]]/../../flow/setup.tcl

set edits_path $::env(ECO_EDITS)
set changed_path $::env(ECO_CHANGED)
set report_path $::env(ECO_REPORT)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# start state
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# The database keeps the escapes that the netlist puts before brackets, so edit names are escaped alike.
proc stored {name} {
    string map {[ \\[ ] \\]} $name
}

proc net_for {block name} {
    set name [stored $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Spares, their ties and tie nets are dont_touch, and stay so once rewired.
set changed {}
proc attach {block inst pin net_name} {
    upvar changed changed
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net [net_for $block $net_name]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set changed [$net getName] 1
}

proc instance {block name} {
    set inst [$block findInst [stored $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

# edits
set before_nets {}
foreach net [$block getNets] { dict set before_nets [$net getName] 1 }
set added {}
set added_master {}
set renamed {}
set removed {}
set stream [open $edits_path]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    switch [lindex $fields 0] {
        cell {
            lassign [lrange $fields 1 end] name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no cell $master_name" }
            set name [stored $name]
            if {[$block findInst $name] ne "NULL"} { error "eco: $name exists" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            dict set added $name [list $x $y]
            dict set added_master $name $master_name
        }
        pin {
            lassign [lrange $fields 1 end] name pin net_name
            attach $block [instance $block $name] $pin $net_name
        }
        rewire {
            lassign [lrange $fields 1 end] name pin net_name
            attach $block [instance $block $name] $pin $net_name
        }
        rename {
            lassign [lrange $fields 1 end] old new
            set inst [instance $block $old]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst rename [stored $new]
            $inst setDoNotTouch $held
            dict set renamed $old [stored $new]
        }
        remove {
            set inst [instance $block [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getName] 1
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
            dict set removed [lindex $fields 1] 1
        }
        default { error "eco: cannot read edit '$line'" }
    }
}
close $stream

# supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# placement of the new cells
# Every start cell is held while the new cells are legalized, so only fill under the new cells' area gives way.
set margin [expr {round(40 * $dbu)}]
set left 1e18
set bottom 1e18
set right -1e18
set top_edge -1e18
foreach {name place} $added {
    lassign $place x y
    set left [expr {min($left, round($x * $dbu) - $margin)}]
    set bottom [expr {min($bottom, round($y * $dbu) - $margin)}]
    set right [expr {max($right, round($x * $dbu) + $margin)}]
    set top_edge [expr {max($top_edge, round($y * $dbu) + $margin)}]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top_edge} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
set held_status {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    dict set held_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}
detailed_placement

# timing of the new logic, repaired by sizing and buffering new cells on new nets only
set new_nets {}
foreach net [$block getNets] {
    if {![dict exists $before_nets [$net getName]]} { dict set new_nets [$net getName] 1 }
}
set touch_cells {}
set touch_nets {}
# The new reset leaf is part of the reset tree, which the repair leaves alone like the rest of the tree, and the
# buffers that keep start nets within the fanout limit must stay.
set kept_new {eco2_reset_* eco2_split_*}
proc kept {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] && ![kept [$inst getName] $kept_new]} continue
    if {![$inst isDoNotTouch]} { lappend touch_cells $inst; $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {([dict exists $new_nets [$net getName]] && ![kept [$net getName] $kept_new]) || [$net isSpecial]} {
        continue
    }
    if {![$net isDoNotTouch]} { lappend touch_nets $net; $net setDoNotTouch 1 }
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
report_worst_slack -max -digits 3
foreach inst $touch_cells { $inst setDoNotTouch 0 }
foreach net $touch_nets { $net setDoNotTouch 0 }
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [dict exists $added $name]} continue
    if {$name in [dict values $renamed] || [[$inst getMaster] getName] in $fill_cells} continue
    lassign [$inst getLocation] x y
    dict set added $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr repaired
}
set resized 0
set dropped 0
foreach {name place} $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set added [dict remove $added $name]
        incr dropped
        continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $added_master $name] && [dict get $added_master $name] ne $master} { incr resized }
}
foreach {name place} $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
detailed_placement
check_placement -verbose
foreach {name status} $held_status {
    [$block findInst $name] setPlacementStatus $status
}
filler_placement $fill_cells

# start cells: none moved, resized or removed but the listed ones; fill is counted apart, since the fill step names
# its cells by their place
set moved {}
set fill_added 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name]} continue
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_added
        continue
    }
    set start_name $name
    foreach {old new} $renamed { if {$new eq $name} { set start_name $old } }
    if {![dict exists $before $start_name]} { error "eco: $name is not a start cell nor a new one" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $before $start_name]} { lappend moved "$name [dict get $before $start_name] -> $now" }
    incr kept
}
if {[llength $moved]} {
    error "eco: [llength $moved] start cells changed, such as [join [lrange $moved 0 3] {; }]"
}
set start_cells 0
set start_fill 0
foreach {name state} $before {
    if {[lindex $state 0] in $fill_cells} { incr start_fill } else { incr start_cells }
}
if {$kept + [dict size $removed] != $start_cells} {
    error "eco: [expr {$start_cells - $kept - [dict size $removed]}] start cells are missing"
}
set fill_added [expr {$fill_added - ($start_fill - $fill_removed)}]

# new cells' boxes, to find other nets' wiring over them
# A wire within a micron of a new cell counts too, since one that close left spacing faults beside the new pins that
# the router could not clear with it held.
set halo [expr {round(1.0 * $dbu)}]
set boxes {}
set displacement 0
foreach {name place} $added {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
    lassign $place x y
    lassign [$inst getLocation] at_x at_y
    set displacement [expr {max($displacement, abs($at_x / double($dbu) - $x) + abs($at_y / double($dbu) - $y))}]
}

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 1 }
    }
    return 0
}

# A new cell under another net's Metal1 or Via1 shorts to it, and one under Metal2 may find no way up, so those nets
# are routed again with the patch's.
set over {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getName]
            set kind "Via from $layer"
        } else {
            set layer [[$shape getTechLayer] getName]
            set kind $layer
        }
        if {$layer ni {Metal1 Metal2}} continue
        if {[overlaps $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            dict set over [$net getName] $kind
            break
        }
    }
}

# unroute the changed nets; a net left with fewer than two pins needs no wire
set routed {}
set single {}
foreach name [lsort [concat [dict keys $changed] [dict keys $over]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        odb::dbNet_destroy $net
        lappend single "$name (no pin, removed)"
    } elseif {$pins == 1} {
        lappend single $name
    } else {
        lappend routed $name
    }
}

set output [open $changed_path w]
puts $output "# nets that late change 2 routes again, from eco/layout/eco2_edit.tcl"
puts $output [join $routed \n]
close $output

set output [open $::env(ECO_NEW_CELLS) w]
puts $output "# new cells and the spare flops that hold the gain, from eco/layout/eco2_edit.tcl"
puts $output [join [concat [lsort [dict keys $added]] [lsort [dict values $renamed]]] \n]
close $output

# Used spares: late change 1's, and the spare flops that hold the gain under their new names, as connected now
set output [open $::env(ECO_USED) w]
puts $output "# Used spares of late changes 1 and 2, from eco/layout/eco2_edit.tcl"
puts $output "# instance cell kind function connections"
set stream [open $::env(ECO_USED_BASE)]
foreach line [split [read $stream] \n] {
    if {$line ne "" && ![string match #* $line]} { puts $output $line }
}
close $stream
foreach {old new} $renamed {
    set inst [$block findInst $new]
    set connections {}
    foreach pin {D RESET_B Q} { lappend connections "$pin=[[[$inst findITerm $pin] getNet] getName]" }
    puts $output "$old [[$inst getMaster] getName] flop gain_register [join $connections] renamed=$new"
}
close $output

set patch_nets [llength [dict keys $changed]]
set over_kinds {}
foreach {name kind} $over { dict incr over_kinds $kind }
set output [open $report_path w]
puts $output "# Edit of late change 2 on the base layout, from eco/layout/eco2_edit.tcl"
puts $output "cells added: [dict size $added], $repaired of them buffers of the timing repair"
puts $output "new cells resized by the timing repair: $resized, new buffers it took out: $dropped"
puts $output "cells removed: [dict size $removed] [lsort [dict keys $removed]]"
puts $output "spares renamed: [dict size $renamed] $renamed"
puts $output "start cells moved: 0"
puts $output "largest move of a new cell from its target: [format %.2f $displacement] um"
puts $output "fill cells: $fill_removed taken out, $fill_added put back"
puts $output "nets of the patch: $patch_nets"
foreach {kind count} $over_kinds { puts $output "nets with $kind over or beside a new cell: $count" }
puts $output "nets routed again: [llength $routed]"
puts $output "nets left with one pin or none: [llength $single] $single"
close $output
puts "eco: [dict size $added] cells added, [dict size $removed] removed, [dict size $renamed] spares renamed"
puts "eco: [llength $routed] nets to route ($patch_nets of the patch, [dict size $over] under which a new cell sits)"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
