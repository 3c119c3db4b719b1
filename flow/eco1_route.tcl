# Scratch route of the changed nets: every other net is held as special wiring, which the router leaves alone
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
source [file dirname [info script]]/checks.tcl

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

# the changed nets on the layers that may change
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_ROUTE_LAYERS) 0.25
flow_global_route -verbose
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] end] -verbose 1

# Only the changed nets' wiring leaves this session. The held shapes include patches that DEF can't write as
# special wiring, so they go first.
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $::env(FLOW_OUTPUT).def
