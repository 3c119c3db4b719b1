# Picture of the design from its DEF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_def $::env(FLOW_DEF)
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1200}]

if {[info exists ::env(FLOW_PICTURE_ECO)]} {
    # ECO view: only the changed nets' wiring, and a mark on TopMetal2 at each cell that the ECO rewired
    set block [ord::get_db_block]
    set keep {}
    foreach name [split [string trim [read [open $::env(FLOW_PICTURE_NETS)]]] \n] {
        if {$name ne "" && ![string match #* $name]} { dict set keep $name 1 }
    }
    foreach net [$block getNets] {
        if {[dict exists $keep [$net getName]] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    set marks [odb::dbNet_create $block picture_eco_marks]
    $marks setSpecial
    $marks setSigType POWER
    set wire [odb::dbSWire_create $marks ROUTED]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set size [expr {4 * [$block getDbUnitsPerMicron]}]
    foreach name [split [string trim [read [open $::env(FLOW_PICTURE_MARKS)]]] \n] {
        set inst [$block findInst [string trim $name]]
        if {$inst eq "NULL"} { error "picture: no instance $name" }
        set box [$inst getBBox]
        odb::dbSBox_create $wire $layer [expr {[$box xMin] - $size}] [expr {[$box yMin] - $size}] \
            [expr {[$box xMax] + $size}] [expr {[$box yMax] + $size}] STRIPE
    }
    set options [list -width $width -display_option {Layers/* false} \
        -display_option {Layers/Metal2 true} -display_option {Instances/StdCells/* false} \
        -display_option {Layers/Metal3 true} -display_option {Layers/TopMetal2 true} \
        -display_option {Misc/Instances/Names true}]
    if {[info exists ::env(FLOW_PICTURE_AREA)]} { lappend options -area $::env(FLOW_PICTURE_AREA) }
    save_image {*}$options $::env(FLOW_PICTURE)
    exit
}

if {![info exists ::env(FLOW_PICTURE_PLAN)]} {
    save_image -width $width $::env(FLOW_PICTURE)
    exit
}

# plan view: memories by wrapper name, cells, TopMetal1 straps, the signal pins and the spare clusters
# The pins are a fraction of a pixel wide at this scale, so each gets a mark on TopMetal2 that is drawn in the
# picture only; the database is not written.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(u_[a-z0-9_]+_ram)} [$inst getName] -> wrapper]} {
        $inst rename $wrapper
    }
}

set marks [odb::dbNet_create $block picture_pin_marks]
$marks setSpecial
$marks setSigType POWER
set wire [odb::dbSWire_create $marks ROUTED]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set size [expr {9 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_create $wire $layer [expr {$x - $size}] [expr {$y - $size / 3}] [expr {$x + $size}] [expr {$y + $size / 3}] STRIPE
    }
}

# Each spare cluster gets a square mark on TopMetal2 as well.
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] left bottom right top
        dict set clusters $cluster [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spread [expr {6 * [$block getDbUnitsPerMicron]}]
dict for {cluster box} $clusters {
    lassign $box left bottom right top
    set middle [expr {($bottom + $top) / 2}]
    odb::dbSBox_create $wire $layer [expr {$left - $spread}] [expr {$middle - 3 * $spread}] \
        [expr {$right + $spread}] [expr {$middle + 3 * $spread}] STRIPE
}

save_image -width $width \
    -display_option {Layers/* false} \
    -display_option {Layers/TopMetal1 true} \
    -display_option {Layers/TopMetal2 true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names true} \
    $::env(FLOW_PICTURE)
