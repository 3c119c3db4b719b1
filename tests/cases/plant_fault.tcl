# One fault planted in a stitched database, for the stage that ends at global placement
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

proc memory {block wrapper} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$wrapper*" [$inst getName]]} { return $inst }
    }
    error "no memory in $wrapper"
}

switch $::env(FAULT) {
    overlapping_macro {
        set target [[memory $block u_lb0_ram] getLocation]
        set moved [memory $block u_mix_ram]
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {[lindex $target 0] + 100000}] [lindex $target 1]
        $moved setPlacementStatus FIRM
    }
    macro_outside_core {
        set moved [memory $block u_lb2_ram]
        set location [$moved getLocation]
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {[lindex $location 0] + 50000}] [lindex $location 1]
        $moved setPlacementStatus FIRM
    }
    moved_spare {
        set spare [$block findInst spare_c000_nand1]
        set location [$spare getLocation]
        $spare setPlacementStatus PLACED
        $spare setLocation [expr {[lindex $location 0] + 480}] [lindex $location 1]
        $spare setPlacementStatus FIRM
        puts "fault: spare_c000_nand1 moved by one site"
    }
    missing_spare {
        set spare [$block findInst spare_c000_xor1]
        $spare setDoNotTouch 0
        [$block findNet spare_c000_gate_lo] setDoNotTouch 0
        odb::dbInst_destroy $spare
        puts "fault: spare_c000_xor1 removed"
    }
    open_supply_pin {
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                puts "fault: VDD of [$inst getName] left open"
                break
            }
        }
    }
}
write_db $::env(FAULT_OUTPUT)
