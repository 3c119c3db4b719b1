# Scratch route of late change 2's nets: every other net is held as special wiring, which the router leaves alone
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../tools/layout_hooks.tcl
source [file dirname [info script]]/../../flow/checks.tcl

set top hussar_eca
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count 8

# The router reads a database made from the DEF, since one read from the flow's database stops it.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed {}
set stream [open $::env(ECO_CHANGED)]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set changed $line 1
}
close $stream

# held nets: each wire shape becomes a special box of the same net
set held 0
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set bounds [$via getBBox]
            set x [expr {[$shape xMin] - [$bounds xMin]}]
            set y [expr {[$shape yMin] - [$bounds yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as $boxes special shapes, [dict size $changed] nets to route"

# the changed nets on Metal1 to Metal5
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_ROUTE_LAYERS) 0.25
set top_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] end]
flow_global_route -verbose
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -verbose 1

# A held net that the route still meets at a new pin is let go and routed with the others, at most twice.
proc held_in_faults {report changed} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {![regexp {srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string map {\\ {}} [string range $source 4 end]]
            if {![dict exists $changed $name]} { dict set nets $name 1 }
        }
    }
    close $stream
    dict keys $nets
}
set released {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set nets [held_in_faults $::env(FLOW_OUTPUT)_drc.rpt $changed]
    if {![llength $nets]} break
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco route: no net $name" }
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
        dict set changed $name 1
        lappend released $name
    }
    puts "eco route: pass $pass releases [llength $nets] held nets ([join $nets {, }])"
    foreach net [$block getNets] {
        if {[dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    flow_global_route -verbose
    detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
        -verbose 1
}
set output [open $::env(FLOW_OUTPUT)_released.txt w]
puts $output "# held nets that the route let go, from eco/layout/eco2_route.tcl"
puts $output [join $released \n]
close $output

# Only the changed nets' wiring leaves this session. The held shapes include patches that DEF can't write as
# special wiring, so they go first.
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $::env(FLOW_OUTPUT).def
