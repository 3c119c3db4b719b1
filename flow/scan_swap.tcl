# Scan flops in place of the plain ones
source [file dirname [info script]]/setup.tcl

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $scan_twin $cell]} continue
    set master [$db findMaster [dict get $scan_twin $cell]]
    set name [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    error "scan: $plain flops were not swapped"
}
puts "scan: $swapped flops swapped to scan flops"

save_stage scan_swap
