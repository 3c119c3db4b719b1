# A flop's reset tied off in a placed database, for the stages that must never let the layout copy such a flop
# FAULT_DB is read and written back in place; FAULT_FLOP names the flop, as the database spells it.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_FLOP)]
if {$flop eq "NULL"} { error "fault: no flop $::env(FAULT_FLOP)" }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] fault_reset_tie]
set net [odb::dbNet_create $block fault_reset_tied]
[$tie findITerm L_HI] connect $net
set pin [$flop findITerm RESET_B]
$pin disconnect
$pin connect $net
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
puts "fault: reset of [$flop getName] tied high"
write_db $::env(FAULT_DB)
