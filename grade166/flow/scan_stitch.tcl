# Scan chains stitched by place
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
proc net_of {inst pin} { [$inst findITerm $pin] getNet }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops [lmap inst [$block getInsts] {
    expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# reset synchronizer
# Its first stage must feed nothing but the second, so the second always follows it in its chain.
set reset_net [[$block findBTerm rst_n] getNet]
set synchronizer [lmap flop $flops { expr {[net_of $flop RESET_B] eq $reset_net ? $flop : [continue]} }]
set first_stage ""
foreach flop $synchronizer {
    foreach other $synchronizer {
        if {$other ne $flop && [net_of $other D] eq [net_of $flop Q]} {
            set first_stage $flop
            set second_stage $other
        }
    }
}
if {$first_stage eq ""} {
    error "scan: no reset synchronizer found on rst_n"
}
puts "scan: reset synchronizer [$first_stage getName] then [$second_stage getName]"

# order by place
# Bands of rows are walked in turn, west to east and back, and the walk is cut into equal chains.
set die [$block getDieArea]
set band [expr {([$die yMax] - [$die yMin]) / 40}]
set keyed {}
foreach flop $flops {
    if {$flop eq $second_stage} continue
    lassign [centre $flop] x y
    set index [expr {$y / $band}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $flop]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set flop [lindex $item 2]
    lappend order $flop
    if {$flop eq $first_stage} { lappend order $second_stage }
}

# chain ends
# In functional mode a scan output is timed like every other output, within 2.2 ns of the mean clock arrival, so each
# chain ends on the free flop nearest its scan_out pin, taken from wherever the walk had put it.
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] pin_x pin_y
    set tail ""
    foreach flop $order {
        if {$flop eq $first_stage || $flop eq $second_stage || $flop in $tails} continue
        lassign [centre $flop] x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$tail eq "" || $length < $tail_length} {
            set tail $flop
            set tail_length $length
        }
    }
    lappend tails $tail
    puts "scan: chain $chain ends on [$tail getName], [expr {$tail_length / $dbu}] um from scan_out\[$chain\]"
}

# The walk without the chain ends is cut into equal chains, and each chain's end joins it last.
set walk [lmap flop $order { expr {$flop in $tails ? [continue] : $flop} }]
set total [llength $walk]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    if {[lindex $walk $end-1] eq $first_stage} { incr end }
    lappend chains [concat [lrange $walk $start $end-1] [list [lindex $tails $chain]]]
    set start $end
}

# predecessors of copied flops
# Each copy also loads its source's scan predecessor, which the clone stage would then copy in turn once it passes
# the group limit, and only flops with a reset may be copied. Working back from the end of each chain with the
# expected copies, a flop that would push a predecessor without a reset over the limit moves to follow the nearest
# flop of its chain where it pushes nobody over.
source [file dirname [info script]]/checks.tcl
foreach flop $order {
    set free($flop) [functional_sinks $flop]
    set reset($flop) [has_reset $flop]
}

# Flops of a chain without a reset that would be copied, as positions. The copies add up from the chain's end, so
# a copied flop's copies count at its predecessor and at that one's predecessor in turn. A flop without a reset
# keeps one sink free for a repair, as the reset set does.
proc misplaced {members} {
    upvar #0 free free reset reset
    set copies 0
    set found {}
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        set flop [lindex $members $i]
        set loads [expr {1 + $copies}]
        if {!$reset($flop) && [expected_copies $free($flop) [expr {$loads + 1}] $::clone_group_limit]} {
            lappend found $i
        }
        set copies [expected_copies $free($flop) $loads $::clone_group_limit]
    }
    return $found
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set found [misplaced $members]
    while {[llength $found]} {
        set position [lindex $found 0]
        set flop [lindex $members $position]
        set copies [expected_copies $free($flop) 1 $clone_group_limit]
        if {$copies} {
            error "scan: [$flop getName] has no reset and drives $free($flop) sinks, so the clone stage would copy it"
        }
        # The successor's copies push this flop over, so either the successor moves, or, where the flops after it
        # are copied too, this flop moves to a successor that is not.
        set successor [lindex $members $position+1]
        set choices {}
        foreach {mover at} [list $successor [expr {$position + 1}] $flop $position] {
            set rest [lreplace $members $at $at]
            for {set i 0} {$i < [llength $rest]} {incr i} {
                set after [lindex $rest $i]
                if {$after eq $first_stage} continue
                lappend choices [list [distance $after $mover] $i $at]
            }
        }
        set placed 0
        foreach choice [lsort -integer -index 0 $choices] {
            lassign $choice length i at
            set mover [lindex $members $at]
            set rest [lreplace $members $at $at]
            set trial [linsert $rest $i+1 $mover]
            set left [misplaced $trial]
            if {[llength $left] < [llength $found]} {
                set members $trial
                set found $left
                set placed 1
                incr moved
                puts "scan: [$mover getName] follows [[lindex $rest $i] getName], [expr {$length / $dbu}] um away"
                break
            }
        }
        if {!$placed} {
            error "scan: no place in chain $chain keeps the predecessor of [$successor getName] from being copied"
        }
    }
    lset chains $chain $members
}
puts "scan: $moved flops moved so that no flop without a reset is copied"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $chains $chain end] ne [lindex $tails $chain]} {
        error "scan: chain $chain no longer ends on [[lindex $tails $chain] getName]"
    }
}

# stitching
set buffer [$db findMaster sg13g2_buf_1]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set previous [net_of $flop Q]
    }

    # The scan output gets a net and a port buffer of its own, since its old net may still carry the tie-off to other pins.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} { $tied rename "scan_out_tie_$chain" }
    set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $output_net
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm X] connect $output_net
    lassign [centre [lindex $members end]] x y
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# drivers left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
puts "scan: removed $removed buffers and tie cells that drove nothing"

global_connect
save_stage scan_stitch
