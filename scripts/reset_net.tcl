# The reset net of a layout: its flop sinks and the buffers between the synchronizer and them
# RESET_DB names the database; the count is printed.
read_db $::env(RESET_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/../flow/checks.tcl

# The synchronizer's second stage drives the reset through the test_mode select.
set second [$block findInst {u_reset_sync.stages\[1\]$_DFF_PN0_}]
if {$second eq "NULL"} { error "reset net: no synchronizer stage u_reset_sync.stages\[1\]" }
set select ""
foreach iterm [[[$second findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_mux* [[[$iterm getInst] getMaster] getName]]} {
        set select [$iterm getInst]
    }
}
if {$select eq ""} { error "reset net: the synchronizer drives no test_mode select" }
set output [lindex [lmap iterm [$select getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
lassign [sinks_behind [$output getNet]] sinks repeaters
set pins {}
foreach sink $sinks {
    set object [lindex $sink 0]
    if {[$object getObjectType] eq "dbBTermObj"} { error "reset net: reaches port [$object getName]" }
    dict incr pins [[$object getMTerm] getName]
}
set flops 0
set total 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    incr total
    incr flops [has_reset $inst]
}
puts "reset net: [$select getName] ([[$select getMaster] getName]) drives [llength $sinks] sinks ($pins) through\
    [llength [lsort -unique $repeaters]] buffers and inverters; $flops of $total flops have a reset"
