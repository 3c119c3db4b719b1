# Memory clock offset and hold at the memory inputs

proc memory_instances {} {
    get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"
}

# Clock latency at one port of a memory, midway between early and late, in ns, from the paths into its inputs.
proc port_latency {cell port corner} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![string match ${port}_* $name] || [string match *CLK $name]} continue
        set early [find_timing_paths -to $pin -path_delay min -corner $corner]
        set late [find_timing_paths -to $pin -path_delay max -corner $corner]
        if {[llength $early] && [llength $late]} {
            return [expr {([[lindex $early 0] target_clk_delay] + [[lindex $late 0] target_clk_delay]) / 2 * 1e9}]
        }
    }
    return ""
}

# Worst hold slack at a pin in one corner, in ns, or "" where no path ends there.
proc hold_slack {pin corner} {
    set worst ""
    foreach end [find_timing_paths -to $pin -path_delay min -corner $corner] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Writes the offset of every memory clock pin and the hold slack of every timed memory input, and returns
# {corner {offset worst_hold}} with the smallest offset and the worst hold of each corner.
proc report_memories {path} {
    set channel [open $path w]
    set summary {}
    puts $channel "memory clock offset, ns: mean register arrival less memory clock arrival"
    puts $channel [format "%-8s %-52s %9s %9s %9s" corner pin registers memory offset]
    foreach corner {slow fast} {
        set registers [mean_clock_arrival clk $corner]
        set least ""
        foreach cell [memory_instances] {
            foreach pin [get_pins -of_objects $cell -filter "name == A_CLK || name == B_CLK"] {
                set arrival [port_latency $cell [string index [get_property $pin lib_pin_name] 0] $corner]
                if {$arrival eq ""} continue
                set offset [expr {$registers - $arrival}]
                if {$least eq "" || $offset < $least} { set least $offset }
                puts $channel [format "%-8s %-52s %9.3f %9.3f %9.3f" $corner [get_full_name $pin] $registers $arrival $offset]
            }
        }
        dict set summary $corner offset $least
    }

    puts $channel ""
    puts $channel "hold slack at memory inputs, ns"
    puts $channel [format "%-52s %9s %9s" pin slow fast]
    foreach corner {slow fast} { dict set summary $corner hold "" }
    foreach cell [memory_instances] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match *CLK [get_full_name $pin]]} continue
            set row {}
            foreach corner {slow fast} {
                set slack [hold_slack $pin $corner]
                lappend row [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
                set worst [dict get $summary $corner hold]
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} { dict set summary $corner hold $slack }
            }
            if {$row ne {- -}} {
                puts $channel [format "%-52s %9s %9s" [get_full_name $pin] {*}$row]
            }
        }
    }
    close $channel
    dict for {corner figures} $summary {
        puts [format "memories at %s: least clock offset %.3f ns, worst input hold %.3f ns" $corner \
            [dict get $figures offset] [dict get $figures hold]]
    }
    return $summary
}
