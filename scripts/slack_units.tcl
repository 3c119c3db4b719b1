# Setup slack by unit and its spread over every endpoint, on a layout stage of any build
# SLACK_DB, SLACK_SDC and SLACK_SPEF (or "placement"), SLACK_TREE=1 behind the clock tree, SLACK_SKIP_RESET=1 ahead of
# the reset tree, SLACK_CORNER (slow)
set ::env(FLOW_INPUT) $::env(SLACK_DB)
set ::env(FLOW_SDC) $::env(SLACK_SDC)
set ::env(FLOW_OUTPUT) /dev/null
if {[info exists ::env(SLACK_TREE)] && $::env(SLACK_TREE)} {
    set ::env(FLOW_CLOCK_TREE) 1
}
source [file dirname [info script]]/../flow/setup.tcl

if {[info exists ::env(SLACK_TREE)] && $::env(SLACK_TREE)} {
    set_propagated_clock [all_clocks]
}
if {$::env(SLACK_SPEF) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(SLACK_SPEF)
}
set corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "slow"}]

# unit of an endpoint: its instance's first two levels, or the port
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] < 2} {
        return "(top)"
    }
    return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

set skip_reset [expr {[info exists ::env(SLACK_SKIP_RESET)] && $::env(SLACK_SKIP_RESET)}]
set bins {-1.0 -0.5 -0.2 0.0 0.2 0.5 1.0 2.0}
array set bin_count {}
array set unit_count {}
array set unit_worst {}
array set unit_under {}
set total 0
foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin clk max]
    if {$slack > 1e20} {
        continue
    }
    incr total
    set name [get_full_name $pin]
    # Before the reset tree, the reset net is one unbuffered net and its recovery checks say nothing.
    if {$skip_reset && [string match */RESET_B $name]} {
        continue
    }
    set unit [expr {[$pin is_top_level_port] ? "(ports)" : [unit_of $name]}]
    if {![info exists unit_count($unit)]} {
        set unit_count($unit) 0
        set unit_worst($unit) 1e30
        set unit_under($unit) 0
    }
    incr unit_count($unit)
    if {$slack < $unit_worst($unit)} {
        set unit_worst($unit) $slack
    }
    if {$slack < 0.3} {
        incr unit_under($unit)
    }
    set placed 0
    foreach edge $bins {
        if {$slack < $edge} {
            incr bin_count($edge)
            set placed 1
            break
        }
    }
    if {!$placed} {
        incr bin_count(above)
    }
}

puts "slack units: $total timed endpoints at $corner"
puts [format "%-34s %9s %10s %12s" unit endpoints "worst ns" "under 0.3"]
foreach unit [lsort [array names unit_count]] {
    puts [format "%-34s %9d %10.3f %12d" $unit $unit_count($unit) $unit_worst($unit) $unit_under($unit)]
}
puts "slack spread:"
set lower "      "
foreach edge $bins {
    set count [expr {[info exists bin_count($edge)] ? $bin_count($edge) : 0}]
    puts [format "  below %5.1f ns %7d" $edge $count]
}
puts [format "  above %5.1f ns %7d" [lindex $bins end] [expr {[info exists bin_count(above)] ? $bin_count(above) : 0}]]
report_checks -path_delay max -group_path_count 16 -endpoint_path_count 1 -format end -corner $corner -path_group clk
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 -corner $corner -path_group clk
