# Registers that the layout may copy, each of which must have a reset
# A copy and its source agree from the reset on only if both are reset. The set is every register whose synthesized
# sinks, with its scan successor and one more for a sink that a repair adds, pass the clone group limit.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set rows {}
set missing {}
set flops 0
set reset 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    incr flops
    set with_reset [has_reset $inst]
    incr reset $with_reset
    set sinks [functional_sinks $inst]
    if {$sinks + 2 <= $clone_group_limit} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} register
    lappend rows [list $sinks $register [expr {$with_reset ? "yes" : "no"}]]
    if {!$with_reset} { lappend missing "$register ($sinks)" }
}
set rows [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]]

file mkdir [file dirname $::env(FLOW_OUTPUT)]
set channel [open $::env(FLOW_OUTPUT) w]
puts $channel "Registers that the layout may copy"
puts $channel "=================================="
puts $channel ""
puts $channel "Written by flow/reset_set.tcl from the synthesized netlist. $flops registers, $reset with a reset;"
puts $channel "[llength $rows] drive more than [expr {$clone_group_limit - 2}] sinks, counted through buffers and inverters."
puts $channel ""
set width [tcl::mathfunc::max 8 {*}[lmap row $rows { string length [lindex $row 1] }]]
set rule "[string repeat = 5] [string repeat = $width] ====="
puts $channel $rule
puts $channel [format "%-5s %-*s %s" Sinks $width Register Reset]
puts $channel $rule
foreach row $rows {
    puts $channel [format "%-5s %-*s %s" [lindex $row 0] $width [lindex $row 1] [lindex $row 2]]
}
puts $channel $rule
close $channel

puts "reset set: $flops registers, $reset with a reset, [llength $rows] that the layout may copy"
if {[llength $missing]} {
    error "reset set: [llength $missing] registers that the layout may copy have no reset: [join $missing {, }]"
}
