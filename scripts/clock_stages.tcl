# Clock tree of one layout, stage by stage, at the slow corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# inputs
# CLOCK_SPEF=placement estimates the wires from placement, for a stage before routing such as 10_cts.odb.
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_SPEF)
set constraints constraints/func.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set constraints $::env(CLOCK_SDC)
}
foreach file [list $database $constraints] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}
if {$parasitics ne "placement" && ![file isfile $parasitics]} {
    error "no file $parasitics"
}

# slow corner
define_corners slow
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
set corner [sta::find_corner slow]

# layout, constraints and wires
read_db $database
read_sdc $constraints
if {$parasitics eq "placement"} {
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, and placement estimates need the platform's wire values"
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
if {[llength $clocks] != 1} {
    error "expected one clock with a source in $constraints, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set clock_port [lindex [get_property $clock sources] 0]
set fall_time [expr {[lindex [$clock waveform] 1] * 1e9}]
set register_pins {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    dict set register_pins $pin 1
}

proc output_pin {instance} {
    set found ""
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "output" && [$pin net] ne "NULL"} {
            set found $pin
            break
        }
    }
    $pins finish
    return $found
}

proc is_macro {instance} {
    [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

# Routed length in um, or the half perimeter of the pins where the net has no wire yet.
proc wire_length {net} {
    global dbu
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($dbu)}]
    }
    set xs {}
    set ys {}
    foreach term [$db_net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach term [$db_net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}
}

proc net_load {net} {
    global corner
    expr {[$net capacitance $corner max] * 1e15}
}

proc sink_pins {net} {
    set found {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port]} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# tree walk
# Every buffer, inverter and clock gate whose input is reached from the port is a cell of the tree. A cell's
# record is {instance master kind parent input output net fanout wire load}, where kind is buffer, inverter or gate.
set port_net [get_nets -of_objects [get_ports [get_full_name $clock_port]]]
set cells {}
set sinks {}
set tree_nets [list $port_net]
set waiting [list [list $port_net -1]]
while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net parent
    foreach pin [sink_pins $net] {
        set instance [$pin instance]
        set view [$instance liberty_cell]
        set output [output_pin $instance]
        if {[is_macro $instance]} {
            lappend sinks [list $pin macro $parent]
            continue
        }
        if {$view ne "NULL" && $output ne ""} {
            if {[$view is_buffer]} {
                set kind buffer
            } elseif {[$view is_inverter]} {
                set kind inverter
            } elseif {[get_property $view is_clock_gate]} {
                set kind gate
            } else {
                set kind ""
            }
            if {$kind ne ""} {
                set out_net [$output net]
                set loads [sink_pins $out_net]
                lappend cells [list $instance [$view name] $kind $parent $pin $output $out_net [llength $loads] \
                    [wire_length $out_net] [net_load $out_net]]
                lappend tree_nets $out_net
                lappend waiting [list $out_net [expr {[llength $cells] - 1}]]
                continue
            }
        }
        if {[dict exists $register_pins $pin]} {
            lappend sinks [list $pin register $parent]
        } else {
            lappend sinks [list $pin other $parent]
        }
    }
}

set registers [lmap sink $sinks { if {[lindex $sink 1] ne "register"} continue; set sink }]
set macro_pins [lmap sink $sinks { if {[lindex $sink 1] ne "macro"} continue; set sink }]
if {![llength $cells] || ![llength $registers]} {
    error "the tree of $clock_name from [get_full_name $clock_port] has [llength $cells] cells and\
        [llength $registers] registers"
}

# parasitics
# A clock net left without parasitics would be timed as bare pins, so the report stops on any.
if {$parasitics ne "placement"} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set bare {}
    foreach line [lrange [split [string trim $annotation] \n] 1 end] {
        dict set bare [string map {\\ {}} [string trim $line]] 1
    }
    set missing {}
    foreach net $tree_nets {
        foreach pin [concat [sink_pins $net] [sta::net_driver_pins $net]] {
            if {[dict exists $bare [get_full_name $pin]]} {
                lappend missing [get_full_name $net]
                break
            }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] clock nets have no parasitics, such as [lrange $missing 0 4]"
    }
}

# arrivals
# Each pin is read at the edge that becomes a rise at the sinks below it, midway between early and late as in
# the sign-off's figure, and counted from the clock edge at the port that starts it.
set inversions {}
foreach index [lsearch -all -index 2 $cells inverter] {
    dict set inversions $index 1
}

proc path_of {parent} {
    global cells
    set path {}
    while {$parent >= 0} {
        set path [linsert $path 0 $parent]
        set parent [lindex $cells $parent 3]
    }
    return $path
}

proc arrival {pin edge start} {
    global fall_time
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq ""} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0 - ($start eq "rise" ? 0.0 : $fall_time)}
}

proc flip {edge} {
    expr {$edge eq "rise" ? "fall" : "rise"}
}

# {level role instance master fanout wire load in out index} for each cell of a sink's path, the port's net first
proc trace {sink} {
    global cells inversions roles clock_port port_net
    lassign $sink pin kind parent
    set path [path_of $parent]
    set odd 0
    foreach index $path {
        set odd [expr {$odd ^ [dict exists $inversions $index]}]
    }
    set start [expr {$odd ? "fall" : "rise"}]
    set edge $start
    set rows [list [list 0 port [get_full_name $clock_port] port [llength [sink_pins $port_net]] \
        [wire_length $port_net] [net_load $port_net] 0.0 0.0 -]]
    set level 0
    foreach index $path {
        lassign [lindex $cells $index] instance master type - input output net fanout wire load
        set in [arrival $input $edge $start]
        if {$type eq "inverter"} {
            set edge [flip $edge]
        }
        set out [arrival $output $edge $start]
        lappend rows [list [incr level] [dict get $roles $index] [get_full_name $instance] $master $fanout $wire $load \
            $in $out $index]
    }
    set master [get_property [$pin instance] ref_name]
    lappend rows [list [incr level] $kind [get_full_name $pin] $master - - - [arrival $pin rise $start] - -]
    return $rows
}

# roles
# The root is the chain of cells that every register passes, and a leaf drives a register or memory itself.
# Buffers and inverters between them are trunk, or gated trunk behind a clock gate.
set below {}
foreach sink $registers {
    foreach index [path_of [lindex $sink 2]] {
        dict incr below $index
    }
}
set leaves {}
foreach sink [concat $registers $macro_pins] {
    if {[lindex $sink 2] >= 0} {
        dict set leaves [lindex $sink 2] 1
    }
}
set roles {}
set index 0
foreach cell $cells {
    set parent [lindex $cell 3]
    set gated 0
    foreach above [path_of $parent] {
        if {[lindex $cells $above 2] eq "gate"} {
            set gated 1
        }
    }
    if {[lindex $cell 2] eq "gate"} {
        set role gate
    } elseif {[dict exists $leaves $index]} {
        set role leaf
    } elseif {[dict exists $below $index] && [dict get $below $index] == [llength $registers]} {
        set role root
    } elseif {$gated} {
        set role gated
    } else {
        set role trunk
    }
    dict set roles $index $role
    incr index
}

# every register
# A stage's time runs from its cell's input to the next input down, so it holds the cell and the wire it drives.
# The leaf is split into the cell and the net to the register.
set stage_names {root trunk gate gated leaf net}
set traced {}
set cell_outputs {}
foreach sink $registers {
    set rows [trace $sink]
    foreach row $rows {
        dict set cell_outputs [lindex $row 9] [lindex $row 8]
    }
    set times [dict create {*}[join [lmap name $stage_names { list $name 0.0 }]]]
    set previous 0.0
    set previous_role root
    foreach row [lrange $rows 1 end] {
        lassign $row level role - - - - - in out
        if {$role eq "register"} {
            dict set times net [expr {[dict get $times net] + $in - $previous}]
            break
        }
        dict set times $previous_role [expr {[dict get $times $previous_role] + $in - $previous}]
        if {$role eq "leaf"} {
            dict set times leaf [expr {[dict get $times leaf] + $out - $in}]
            set previous $out
            set previous_role net
        } else {
            set previous $in
            set previous_role $role
        }
    }
    set gated [expr {[lsearch -index 1 $rows gate] >= 0}]
    lappend traced [list [lindex $rows end 7] [expr {[llength $rows] - 2}] $gated $times $sink]
}
set traced [lsort -real -index 0 $traced]

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc deviation {values} {
    set average [mean $values]
    expr {sqrt([mean [lmap value $values { expr {($value - $average) ** 2} }]])}
}

proc print_path {title sink} {
    puts ""
    puts $title
    puts [format "%5s %-8s %-62s %-16s %6s %8s %8s %7s %7s" level role instance cell fanout "wire um" "load fF" in out]
    foreach row [trace $sink] {
        lassign $row level role name master fanout wire load in out
        if {$wire ne "-"} {
            set wire [format %.1f $wire]
            set load [format %.1f $load]
        }
        if {$out ne "-"} {
            set out [format %.3f $out]
        }
        puts [format "%5s %-8s %-62s %-16s %6s %8s %8s %7.3f %7s" $level $role $name $master $fanout $wire $load \
            $in $out]
    }
}

# memories
set macro_traced {}
foreach sink $macro_pins {
    set rows [trace $sink]
    foreach row $rows {
        if {![dict exists $cell_outputs [lindex $row 9]]} {
            dict set cell_outputs [lindex $row 9] [lindex $row 8]
        }
    }
    lappend macro_traced [list [lindex $rows end 7] $sink]
}
set macro_traced [lsort -real -index 0 $macro_traced]

# report
set arrivals [lmap item $traced { lindex $item 0 }]
set count [llength $traced]
set median [lindex $traced [expr {$count / 2}]]
set latest [lindex $traced end]
puts ""
puts "clock $clock_name from port [get_full_name $clock_port] at slow, on $database with parasitics from $parasitics"

# levels
puts ""
puts "levels below the port: cells at each depth, their mean fanout, wire and load, the arrival at their outputs\
    (ns) and the registers clocked through that many cells"
puts [format "%5s %5s %-30s %-44s %7s %8s %8s %7s %7s %7s %9s" level cells roles "cells used" fanout "wire um" \
    "load fF" first mean last registers]
set depths {}
set index 0
foreach cell $cells {
    dict lappend depths [llength [path_of $index]] $index
    incr index
}
set sink_depths {}
foreach item $traced {
    dict incr sink_depths [lindex $item 1]
}
foreach depth [lsort -integer [dict keys $depths]] {
    set members [dict get $depths $depth]
    set role_count {}
    set master_count {}
    set outs {}
    foreach index $members {
        dict incr role_count [dict get $roles $index]
        dict incr master_count [string map {sg13g2_ {}} [lindex $cells $index 1]]
    }
    foreach index $members {
        if {[dict exists $cell_outputs $index]} {
            lappend outs [dict get $cell_outputs $index]
        }
    }
    set role_text [join [lmap {role number} $role_count { list $role $number }] ", "]
    set master_text [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $master_count] \
        { list $master $number }] ", "]
    if {[string length $master_text] > 44} {
        set master_text [string range $master_text 0 40]...
    }
    set at_depth [expr {[dict exists $sink_depths $depth] ? [dict get $sink_depths $depth] : 0}]
    set arrival_text [format "%7s %7s %7s" - - -]
    if {[llength $outs]} {
        set arrival_text [format "%7.3f %7.3f %7.3f" [tcl::mathfunc::min {*}$outs] [mean $outs] [tcl::mathfunc::max {*}$outs]]
    }
    set fanout [mean [lmap index $members { lindex $cells $index 7 }]]
    set wire [mean [lmap index $members { lindex $cells $index 8 }]]
    set load [mean [lmap index $members { lindex $cells $index 9 }]]
    puts [format "%5d %5d %-30s %-44s %7.1f %8.1f %8.1f %s %9d" $depth [llength $members] $role_text $master_text \
        $fanout $wire $load $arrival_text $at_depth]
}

# stages
puts ""
puts "time spent in each stage, mean over the registers, ns"
puts [format "%-22s %6s %7s %7s %7s %7s %7s %7s %8s" registers count root trunk gate gated leaf net arrival]
foreach {label selection} {all all "behind a gate" 1 "not behind a gate" 0} {
    set chosen [lmap item $traced { if {$selection ne "all" && [lindex $item 2] != $selection} continue; set item }]
    if {![llength $chosen]} continue
    set row [list $label [llength $chosen]]
    foreach name $stage_names {
        lappend row [mean [lmap item $chosen { dict get [lindex $item 3] $name }]]
    }
    lappend row [mean [lmap item $chosen { lindex $item 0 }]]
    puts [format "%-22s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f" {*}$row]
}

print_path "path of the register with the median arrival" [lindex $median 4]
print_path "path of the register with the latest arrival" [lindex $latest 4]

# memory paths
if {[llength $macro_traced]} {
    print_path "path of the memory clock pin with the median arrival" \
        [lindex $macro_traced [expr {[llength $macro_traced] / 2}] 1]
    puts ""
    puts "memory clock pins"
    puts [format "%-62s %5s %8s" pin levels arrival]
    foreach item $macro_traced {
        set sink [lindex $item 1]
        set depth [llength [path_of [lindex $sink 2]]]
        puts [format "%-62s %5d %8.3f" [get_full_name [lindex $sink 0]] $depth [lindex $item 0]]
    }
}

# statistics
set levels [lmap item $traced { lindex $item 1 }]
set kinds {}
foreach cell $cells {
    dict incr kinds [lindex $cell 2]
}
foreach kind {buffer inverter gate} {
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind 0
    }
}
set gated_count [llength [lmap item $traced { if {![lindex $item 2]} continue; set item }]]
set others [llength [lmap sink $sinks { if {[lindex $sink 1] ne "other"} continue; set sink }]]
set reached {}
foreach sink $sinks {
    dict set reached [lindex $sink 0] 1
}
foreach cell $cells {
    dict set reached [lindex $cell 4] 1
}
set unreached [llength [lmap pin [dict keys $register_pins] {
    if {[dict exists $reached $pin] || [is_macro [$pin instance]]} continue
    set pin
}]]
set clock_wire [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 8 }] [wire_length $port_net]]
puts ""
puts "statistics at slow"
puts [format "  %-44s %10d" "registers" $count]
puts [format "  %-44s %10.3f" "mean arrival, ns" [mean $arrivals]]
puts [format "  %-44s %10.3f" "median arrival, ns" [lindex $median 0]]
puts [format "  %-44s %10.3f" "earliest arrival, ns" [lindex $arrivals 0]]
puts [format "  %-44s %10.3f" "latest arrival, ns" [lindex $latest 0]]
puts [format "  %-44s %10.3f" "spread, latest less earliest, ns" [expr {[lindex $latest 0] - [lindex $arrivals 0]}]]
puts [format "  %-44s %10.3f" "standard deviation, ns" [deviation $arrivals]]
puts [format "  %-44s %4d %5.2f %4d" "levels to a register, least mean most" [tcl::mathfunc::min {*}$levels] \
    [mean $levels] [tcl::mathfunc::max {*}$levels]]
puts [format "  %-44s %10d" "clock buffers" [dict get $kinds buffer]]
puts [format "  %-44s %10d" "clock inverters" [dict get $kinds inverter]]
puts [format "  %-44s %10d" "clock gates" [dict get $kinds gate]]
puts [format "  %-44s %10d" "registers behind a clock gate" $gated_count]
puts [format "  %-44s %10d" "other clock sinks" $others]
puts [format "  %-44s %10d" "registers of the clock not reached" $unreached]
puts [format "  %-44s %10.0f" "clock wire, um" $clock_wire]
if {[llength $macro_traced]} {
    set macro_arrivals [lmap item $macro_traced { lindex $item 0 }]
    puts [format "  %-44s %10d" "memory clock pins" [llength $macro_arrivals]]
    puts [format "  %-44s %10.3f" "mean memory clock arrival, ns" [mean $macro_arrivals]]
    puts [format "  %-44s %10.3f" "memory offset, mean register less memory, ns" \
        [expr {[mean $arrivals] - [mean $macro_arrivals]}]]
}
