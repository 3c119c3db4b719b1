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
# A flop that takes the reset as data, to step the table memories' enables at a clock edge, stays on the root, so
# that it sees the reset fall before any register that the tree resets.
set sinks {}
set data_flops {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_repeater [$iterm getInst]]} { error "reset tree: [$root getName] is buffered already" }
    if {[[$iterm getMTerm] getName] eq "D"} {
        lappend data_flops [$iterm getInst]
        continue
    }
    lappend sinks [list {*}[centre_of [$iterm getInst]] $iterm]
}

# grouping
# Below the root every buffer splits its sinks into the same number of parts, halving along the longer side of
# their spread, so that every sink is the same number of buffers deep and no leaf drives more than the limit.
set leaves_needed [expr {int(ceil(double([llength $sinks]) / $reset_fanout_limit))}]
set levels 1
while {int(ceil(pow($leaves_needed, 1.0 / $levels))) > $reset_fanout_limit} { incr levels }
set branches [expr {int(ceil(pow($leaves_needed, 1.0 / $levels)))}]
if {pow($branches, $levels) * $reset_fanout_limit < [llength $sinks]} { error "reset tree: $branches branches are too few" }

proc centroid {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
         [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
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
# A buffer stands at the centre of what it drives: its sinks at a leaf, the buffers of the next level above.
set buffer_count 0
proc build {items depth index input} {
    global block db reset_cells levels branches buffer_count reset_fanout_limit
    set cell [lindex $reset_cells [expr {min($depth, [llength $reset_cells] - 1)}]]
    set master [$db findMaster $cell]
    set name "reset_tree_${depth}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "reset_net_${depth}_$index"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    incr buffer_count
    if {$depth == $levels} {
        if {[llength $items] > $reset_fanout_limit} { error "reset tree: $name would drive [llength $items] sinks" }
        foreach sink $items { [lindex $sink 2] connect $output }
        set at [centroid $items]
    } else {
        set children {}
        set child_index [expr {$index * $branches}]
        foreach part [split_groups $items $branches] {
            set child [build $part [expr {$depth + 1}] $child_index $output]
            lappend children [list {*}[centre_of $child] $child]
            incr child_index
        }
        set at [centroid $children]
    }
    lassign [row_point {*}$at [$master getWidth]] at_x at_y
    $buffer setLocation $at_x $at_y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set top [build $sinks 0 0 $root]
puts "reset tree: [llength $sinks] sinks, $levels levels of $branches branches below the root, $buffer_count buffers"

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
foreach inst [list $select $second $first {*}$data_flops] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
}
puts "reset tree: [$first getName], [$second getName] and [$select getName] at the root"
foreach inst $data_flops {
    puts "reset tree: [$inst getName] takes the reset as data at the root"
}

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
