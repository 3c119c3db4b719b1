# Late change 1 on the base layout: spares rewired and the feedback pin moved, by the patch's edit list
source [file dirname [info script]]/setup.tcl

set edits_path $::env(ECO_EDITS)
set changed_path $::env(ECO_CHANGED)
set held_layers $::env(ECO_HELD_LAYERS)

# cells and places before the edit, to show that none moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_for {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        puts "eco: new net $name"
    }
    return $net
}

# Every net that gains or loses a pin is routed again, the tie nets of the used spares among them.
set changed {}
proc move_pin {block inst_name pin net_name} {
    upvar changed changed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    # The spares, their ties and tie nets are dont_touch, and stay so once rewired.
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
    dict set changed $net_name 1
}

set stream [open $edits_path]
set spares 0
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    switch [lindex $fields 0] {
        spare {
            set name [lindex $fields 1]
            foreach {pin net_name} [lrange $fields 2 end] {
                move_pin $block $name $pin $net_name
            }
            incr spares
        }
        rewire {
            lassign [lrange $fields 1 end] name pin net_name
            move_pin $block $name $pin $net_name
        }
        default { error "eco: cannot read edit '$line'" }
    }
}
close $stream

# A changed net must have no wiring on a held layer, or the route would change that mask.
set rerouted 0
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer in $held_layers} { error "eco: net $name has wiring on the held layer $layer" }
    }
    odb::dbWire_destroy $wire
    incr rerouted
}

# nothing added, removed, moved or resized
set after 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco: $name was added" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $before $name]} { error "eco: $name changed from [dict get $before $name] to $now" }
    incr after
}
if {$after != [dict size $before]} { error "eco: [expr {[dict size $before] - $after}] cells removed" }

set output [open $changed_path w]
puts $output "# nets that the ECO routes again, from flow/eco1_edit.tcl"
puts $output [join [lsort [dict keys $changed]] \n]
close $output
puts "eco: $spares spares in use, [dict size $changed] nets changed, $rerouted of them unrouted for the new route"
puts "eco: [dict size $before] cells, none added, removed, moved or resized"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
