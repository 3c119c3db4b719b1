# Buffer tree for the synchronized reset, with the synchronizer at its root
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set db [ord::get_db]

# root and sinks
# The repairs so far have held off the net, so every sink hangs on it directly.
set root [reset_root $block]
set select ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set select [$iterm getInst] }
}
if {$select eq "" || [llength [$root getBTerms]]} { error "reset tree: [$root getName] has no driving cell" }
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_repeater [$iterm getInst]]} { error "reset tree: [$root getName] is buffered already" }
    lappend sinks [list {*}[centre_of [$iterm getInst]] $iterm]
}

# grouping
# The sinks are halved along the longer side until each group holds a leaf's share, and every four neighbouring
# groups share a buffer one level up.
set levels [expr {max(1, int(ceil(log(double([llength $sinks]) / $reset_leaf_limit) / log($reset_fanout))))}]
set groups [split_groups $sinks [expr {int(pow($reset_fanout, $levels))}]]
proc centroid {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
         [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
}
set nodes [lmap group $groups { list {*}[centroid $group] sinks $group }]
set tree [list $nodes]
while {[llength $nodes] > 1} {
    set parents {}
    for {set i 0} {$i < [llength $nodes]} {incr i $reset_fanout} {
        set children [lrange $nodes $i [expr {$i + $reset_fanout - 1}]]
        lappend parents [list {*}[centroid $children] nodes $children]
    }
    set nodes $parents
    set tree [linsert $tree 0 $nodes]
}
foreach group $groups {
    if {[llength $group] > $reset_leaf_limit} { error "reset tree: a leaf would drive [llength $group] sinks" }
}

# The nearest row position to a point, so that no buffer is asked into a memory or its halo.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
proc row_point {x y width} {
    global row_boxes
    set best {}
    foreach box $row_boxes {
        set at_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($at_x + $width / 2 - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $at_x [$box yMin]] }
    }
    lrange $best 1 2
}

# buffers
# The two levels below the root take the strong cell, since they drive wires across the core.
set buffer_count 0
proc build {node depth index input} {
    global block db reset_leaf_cell reset_trunk_cell reset_trunk_levels buffer_count
    lassign $node x y kind children
    set cell [expr {$depth <= $reset_trunk_levels ? $reset_trunk_cell : $reset_leaf_cell}]
    set master [$db findMaster $cell]
    set name "reset_tree_${depth}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "reset_net_${depth}_$index"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign [row_point $x $y [$master getWidth]] at_x at_y
    $buffer setLocation $at_x $at_y
    $buffer setPlacementStatus PLACED
    incr buffer_count
    if {$kind eq "sinks"} {
        foreach sink $children { [lindex $sink 2] connect $output }
    } else {
        set child_index [expr {$index * [llength $children]}]
        foreach child $children {
            build $child [expr {$depth + 1}] $child_index $output
            incr child_index
        }
    }
    return $buffer
}
set top [build [lindex $tree 0 0] 0 0 $root]

# synchronizer
# The select and both synchronizer flops move next to the root buffer, the first stage beside the second.
set second ""
foreach iterm [$select getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal] && [string match sg13g2_*df* [[$inst getMaster] getName]]} { set second $inst }
    }
}
if {$second eq ""} { error "reset tree: [$select getName] is driven by no synchronizer flop" }
set first ""
foreach other [[[$second findITerm D] getNet] getITerms] {
    if {[$other isOutputSignal]} { set first [$other getInst] }
}
if {$first eq "" || ![string match sg13g2_*df* [[$first getMaster] getName]]} {
    error "reset tree: the synchronizer's second stage [$second getName] follows no flop"
}
lassign [$top getLocation] x y
foreach inst [list $select $second $first] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
}
puts "reset tree: [$first getName], [$second getName] and [$select getName] at the root"

detailed_placement
check_placement -verbose

# The repairs behind this stage leave the tree as it is, its select included.
$root setDoNotTouch 1
$select setDoNotTouch 1
foreach inst [$block getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

estimate_parasitics -placement
report_reset_tree $block

global_connect
check_supply_pins $block
write_verilog $::env(FLOW_OUTPUT).v
save_stage reset_tree
