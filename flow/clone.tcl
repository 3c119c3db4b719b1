# Register clones for the flops whose outputs fan out across the datapath
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sink_location {sink} {
    set object [lindex $sink 0]
    if {[$object getObjectType] eq "dbBTermObj"} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    centre [$object getInst]
}

proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

proc worst_slack {flop} {
    set worst 1e9
    foreach output [flop_outputs $flop] {
        set slack [get_property [get_pins [$flop getName]/[[$output getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc sink_count {flop} {
    set total 0
    foreach output [flop_outputs $flop] {
        incr total [llength [lindex [sinks_behind [$output getNet]] 0]]
    }
    return $total
}

# Copies a flop and gives each copy the sinks nearest to it, and returns {copies sinks_of_each}. The buffers and
# inverters behind the flop go first. Scan inputs and ports stay on the flop itself: its scan successor keeps the
# chain's order, and the successor's own copies load in parallel with it, on the same net.
proc clone_flop {flop group_limit sink_limit} {
    set block [$flop getBlock]
    set name [$flop getName]
    set output_names {}
    foreach output [flop_outputs $flop] {
        dict set output_names [[$output getMTerm] getName] [[$output getNet] getName]
    }

    set sinks {}
    set repeaters {}
    foreach output [flop_outputs $flop] {
        lassign [sinks_behind [$output getNet]] found passed
        foreach sink $found { lappend sinks [list [[$output getMTerm] getName] {*}$sink] }
        lappend repeaters {*}$passed
    }
    foreach repeater [lsort -unique $repeaters] {
        foreach iterm [$repeater getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $repeater
    }

    # A port's own buffer counts as the port, since the sinks behind a flop stop at it.
    set fixed {}
    set free {}
    foreach sink $sinks {
        set object [lindex $sink 1]
        if {[$object getObjectType] eq "dbBTermObj" || [[$object getMTerm] getName] eq "SCD"
                || [drives_port [$object getInst]]} {
            lappend fixed $sink
        } else {
            lassign [sink_location [lrange $sink 1 end]] x y
            lappend free [list $x $y $sink]
        }
    }
    if {[llength $fixed] > $sink_limit} {
        error "clone: $name drives [llength $fixed] scan inputs and ports, over $sink_limit"
    }
    set room [expr {max($group_limit - [llength $fixed], 0)}]
    set groups [expr {int(ceil(double([llength $free]) / $group_limit))}]
    while 1 {
        set parts [split_groups $free $groups]
        lassign [centre $flop] fx fy
        set home 0
        set nearest 1e18
        for {set i 0} {$i < [llength $parts]} {incr i} {
            set part [lindex $parts $i]
            set cx [expr {[tcl::mathop::+ 0 {*}[lmap item $part { lindex $item 0 }]] / max(1, [llength $part])}]
            set cy [expr {[tcl::mathop::+ 0 {*}[lmap item $part { lindex $item 1 }]] / max(1, [llength $part])}]
            set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
            if {$distance < $nearest} { set nearest $distance; set home $i }
        }
        if {[llength [lindex $parts $home]] <= $room} break
        if {$room == 0} {
            # The flop keeps only its scan inputs and ports, and every other sink goes to a copy.
            lappend parts {}
            set home [expr {[llength $parts] - 1}]
            break
        }
        incr groups
    }

    set counts {}
    set copies {}
    set number 0
    for {set i 0} {$i < [llength $parts]} {incr i} {
        set part [lindex $parts $i]
        set members [lmap item $part { lindex $item 2 }]
        if {$i == $home} {
            set copy $flop
            lappend members {*}$fixed
            set ending ""
        } else {
            incr number
            while {[$block findInst "${name}_clone$number"] ne "NULL"} { incr number }
            set copy [odb::dbInst_create $block [$flop getMaster] "${name}_clone$number"]
            set ending _clone$number
            lappend copies [$copy getName]
            foreach iterm [$flop getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isOutputSignal]} { [$copy findITerm [[$iterm getMTerm] getName]] connect $net }
            }
        }
        set xs [lmap item $part { lindex $item 0 }]
        set ys [lmap item $part { lindex $item 1 }]
        set cx [expr {round([tcl::mathop::+ 0 {*}$xs] / max(1, [llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ 0 {*}$ys] / max(1, [llength $ys]))}]
        if {$copy ne $flop} {
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
        }

        # one net per output pin and polarity
        set nets {}
        foreach member $members {
            lassign $member pin object polarity
            set key "$pin$polarity"
            if {![dict exists $nets $key]} {
                set output [$copy findITerm $pin]
                set net [$output getNet]
                set net_name [dict get $output_names $pin]$ending
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                    $output connect $net
                }
                if {$polarity} {
                    set turn [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${net_name}_inverter"]
                    [$turn findITerm A] connect $net
                    set net [odb::dbNet_create $block "${net_name}_inverted"]
                    [$turn findITerm Y] connect $net
                    $turn setLocation $cx $cy
                    $turn setPlacementStatus PLACED
                }
                dict set nets $key $net
            }
            set net [dict get $nets $key]
            if {[$object getNet] ne "NULL"} { $object disconnect }
            $object connect $net
        }
        lappend counts [llength $members]
    }
    list $copies $counts
}

# clones
# Flops over 20 sinks are cloned, and each copy gets 20 at most. A copy also loads the scan predecessor of its
# source, so a predecessor that ends up over 20 is cloned in a further pass, keeping those scan inputs itself.
# A copy agrees with its source from the reset on only if both are reset, so the stage stops on a flop without a
# reset that it would have to copy.
set sink_limit $fanout_limit
set group_limit $clone_group_limit
estimate_parasitics -placement
set records {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates {}
    set unreset {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set total [sink_count $inst]
        if {$total > $group_limit} {
            lappend candidates [list $total $inst [worst_slack $inst]]
            if {![has_reset $inst]} { lappend unreset "[$inst getName] ($total)" }
        }
    }
    puts "clone: pass $pass, [llength $candidates] flops drive more than $group_limit sinks"
    if {[llength $unreset]} {
        error "clone: [llength $unreset] flops without a reset would be copied: [join $unreset {, }]"
    }
    if {![llength $candidates]} break
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        lassign $candidate total flop before
        set name [$flop getName]
        lassign [clone_flop $flop $group_limit $sink_limit] copies counts
        if {[dict exists $records $name]} {
            dict set records $name copies [concat [dict get $records $name copies] $copies]
        } else {
            dict set records $name [dict create copies $copies slack $before]
        }
        puts "clone: $name, $total sinks, [llength $counts] copies of [join $counts /]"
    }
}

# placement and repair of the new nets
# The clones hang on the scan enable's tree too, so it is repaired with the enable free.
set reset_net [hold_reset_net $block]
unset_case_analysis [get_ports scan_en]
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# record, and the limit checked again behind the new buffers
check_flop_fanout $block $sink_limit

# The table goes to the reports in the form of runs/clones.rst, with the register's name and slack in ns.
set rows {}
dict for {name record} $records {
    set flops [list [$block findInst $name]]
    foreach copy [dict get $record copies] { lappend flops [$block findInst $copy] }
    set after [tcl::mathfunc::min {*}[lmap flop $flops { worst_slack $flop }]]
    set counts [lmap flop $flops { sink_count $flop }]
    regsub {\$.*$} [string map {\\ {}} $name] {} register
    lappend rows [list "``$register``" [llength [dict get $record copies]] [join $counts /] \
        [format %+.3f [dict get $record slack]] [format %+.3f $after]]
}
set heads {Driver Copies {Sinks per flop} Before After}
set widths {}
for {set column 0} {$column < 5} {incr column} {
    set width [string length [lindex $heads $column]]
    foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
    lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }]]
proc table_line {cells widths} {
    string trimright [join [lmap cell $cells width $widths { format %-*s $width $cell }]]
}
file mkdir [file dirname $::env(FLOW_OUTPUT)]/reports
set channel [open [file dirname $::env(FLOW_OUTPUT)]/reports/clones.rst w]
puts $channel $rule
puts $channel [table_line $heads $widths]
puts $channel $rule
foreach row $rows { puts $channel [table_line $row $widths] }
puts $channel $rule
close $channel

check_macros $block
check_supply_pins $block
write_verilog $::env(FLOW_OUTPUT).v
$reset_net setDoNotTouch 0
save_stage clone
