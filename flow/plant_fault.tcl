# A fault planted in a copy of a database, for the checks that must catch it
source [file dirname [info script]]/setup.tcl

set fault $::env(FLOW_FAULT)
switch $fault {
    copy_input {
        # A register copy whose data input no longer has its source's signal
        foreach inst [$block getInsts] {
            if {[string match *_clone1 [$inst getName]]} break
        }
        set other [[[$block findBTerm in_valid] getNet] getName]
        set data [$inst findITerm D]
        $data disconnect
        $data connect [$block findNet $other]
        puts "fault: [$inst getName]/D moved to $other"
    }
    wire_open {
        # A routed signal net without its wires
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} break
        }
        odb::dbWire_destroy [$net getWire]
        puts "fault: wires of [$net getName] removed"
    }
    default {
        error "fault: unknown $fault"
    }
}
write_db $::env(FLOW_OUTPUT).odb
