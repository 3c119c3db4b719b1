# Outline, memories, keep-outs, tracks and pins
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# outline, fixed at RTL freeze, and the utilization that the cells give it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set die_width [microns [expr {$die_sites * [$site getWidth]}]]
set die_height [microns [expr {$die_rows * [$site getHeight]}]]
if {$die_sites * [$site getWidth] != 2 * $die_rows * [$site getHeight]} {
    error "outline: $die_sites sites by $die_rows rows is not twice as wide as tall"
}
set core_margin_y [microns [expr {$core_margin_rows * [$site getHeight]}]]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_margin_x [microns [expr {$core_margin_sites * [$site getWidth]}]]
set core_width [expr {$die_width - 2 * $core_margin_x}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um at %.2f%%, margins %.2f and %.2f um" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_margin_x $core_margin_y]

set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
foreach value $core_box frozen $frozen_core {
    if {abs($value - $frozen) > 0.001} {
        error [format "outline: core %.2f %.2f %.2f %.2f um is not the frozen core %s um" {*}$core_box $frozen_core]
    }
}

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set channel [open $reports/outline.txt w]
puts $channel [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f um" $die_width $die_height {*}$core_box]
puts $channel [format "cells %.0f um2, memories %.0f um2, %.2f%% of the core at the start" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area $core_box

# tracks
# Tracks at the cells' own pitches, 0.48 across and 0.42 along the rows, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# memories
proc find_macro {block wrapper cell} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell && [string match "*$wrapper*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $cell in $wrapper"
    }
    return [lindex $found 0]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set middle [expr {$core_bottom + [snap [expr {$core_height / 2}] $row_height]}]

# The arrangement can be set for a trial run, and the settings keep the one that the layout uses.
if {[info exists ::env(FLOW_ARRANGEMENT)]} {
    set memory_arrangement $::env(FLOW_ARRANGEMENT)
}
set one_port RM_IHPSG13_1P_512x64_c2_bm_bist
set two_port RM_IHPSG13_2P_512x32_c2_bm_bist
switch $memory_arrangement {
    rows4 {
        set arrangement [list \
            u_lb2_ram  $one_port north east R0 \
            u_lb1_ram  $one_port north lb2  R0 \
            u_hp_q_ram $two_port upper west MX \
            u_lb3_ram  $one_port upper east MX \
            u_cal_ram  $one_port lower west R0 \
            u_hp_i_ram $two_port lower east R0 \
            u_lb0_ram  $one_port south west MX \
            u_mix_ram  $one_port south lb0  MX]
    }
    rows3 {
        # Input bank, calibration and mixing face north from the south edge, the line buffers face south from the
        # north edge with the clock and scan pins west of them, and the high-pass memories share the middle row.
        set arrangement [list \
            u_lb0_ram  $one_port south west      MX \
            u_cal_ram  $one_port south u_lb0_ram MX \
            u_mix_ram  $one_port south u_cal_ram MX \
            u_lb3_ram  $one_port north east      R0 \
            u_lb2_ram  $one_port north u_lb3_ram R0 \
            u_lb1_ram  $one_port north u_lb2_ram R0 \
            u_hp_i_ram $two_port middle centre_west R0 \
            u_hp_q_ram $two_port middle centre_east MX]
    }
    default { error "floorplan: no memory arrangement $memory_arrangement" }
}
puts "floorplan: memory arrangement $memory_arrangement"

set placements {}
foreach {wrapper cell row side orientation} $arrangement {
    set inst [find_macro $block $wrapper $cell]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set centre [expr {($core_left + $core_right) / 2}]
    switch -glob $side {
        west { set x $core_left }
        east { set x [expr {$core_left + [snap [expr {$core_right - $width - $core_left}] $site_width]}] }
        lb2  { set x [expr {$core_left + [snap [expr {[dict get $placements u_lb2_ram x] - $macro_gap - $width - $core_left}] $site_width]}] }
        lb0  { set x [expr {$core_left + [snap_up [expr {[dict get $placements u_lb0_ram right] + $macro_gap - $core_left}] $site_width]}] }
        centre_west { set x [expr {$core_left + [snap [expr {$centre - $middle_gap / 2 - $width - $core_left}] $site_width]}] }
        centre_east { set x [expr {$core_left + [snap_up [expr {$centre + $middle_gap / 2 - $core_left}] $site_width]}] }
        u_* {
            # next to a memory of the same row, on the side away from the edge that the row starts from
            set neighbour [dict get $placements $side]
            if {$row eq "south"} {
                set x [expr {$core_left + [snap_up [expr {[dict get $neighbour right] + $macro_gap - $core_left}] $site_width]}]
            } else {
                set x [expr {$core_left + [snap [expr {[dict get $neighbour x] - $macro_gap - $width - $core_left}] $site_width]}]
            }
        }
    }
    switch $row {
        north { set y [expr {$core_top - $height}] }
        upper { set y [expr {$middle + $spine_gap / 2}] }
        lower { set y [expr {$middle - $spine_gap / 2 - $height}] }
        middle { set y [expr {$middle - [snap [expr {$height / 2}] $row_height]}] }
        south { set y $core_bottom }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placements $wrapper [dict create inst $inst x $x y $y right [expr {$x + $width}] top [expr {$y + $height}]]
}
check_macros $block

proc row_extent {placements wrappers} {
    set bottom ""
    set top ""
    foreach wrapper $wrappers {
        set placement [dict get $placements $wrapper]
        if {$bottom eq "" || [dict get $placement y] < $bottom} { set bottom [dict get $placement y] }
        if {$top eq "" || [dict get $placement top] > $top} { set top [dict get $placement top] }
    }
    list $bottom $top
}
proc gap_between {placements west east} {
    expr {[dict get $placements $east x] - [dict get $placements $west right]}
}

if {$memory_arrangement eq "rows4"} {
    set gaps [list spine [expr {min([dict get $placements u_lb3_ram x], [dict get $placements u_hp_i_ram x]) - \
                               max([dict get $placements u_hp_q_ram right], [dict get $placements u_cal_ram right])}] \
                   north [gap_between $placements u_lb1_ram u_lb2_ram] south [gap_between $placements u_lb0_ram u_mix_ram]]
    set south_band [list [expr {[lindex [row_extent $placements {u_lb0_ram u_mix_ram}] 1] + $macro_halo}] \
                         [expr {[lindex [row_extent $placements {u_cal_ram u_hp_i_ram}] 0] - $macro_halo}]]
    set north_band [list [expr {[lindex [row_extent $placements {u_hp_q_ram u_lb3_ram}] 1] + $macro_halo}] \
                         [expr {[lindex [row_extent $placements {u_lb1_ram u_lb2_ram}] 0] - $macro_halo}]]
} else {
    set gaps [list south [expr {min([gap_between $placements u_lb0_ram u_cal_ram], [gap_between $placements u_cal_ram u_mix_ram])}] \
                   north [expr {min([gap_between $placements u_lb1_ram u_lb2_ram], [gap_between $placements u_lb2_ram u_lb3_ram])}] \
                   middle [gap_between $placements u_hp_i_ram u_hp_q_ram]]
    set middle_row [row_extent $placements {u_hp_i_ram u_hp_q_ram}]
    set south_band [list [expr {[lindex [row_extent $placements {u_lb0_ram u_cal_ram u_mix_ram}] 1] + $macro_halo}] \
                         [expr {[lindex $middle_row 0] - $macro_halo}]]
    set north_band [list [expr {[lindex $middle_row 1] + $macro_halo}] \
                         [expr {[lindex [row_extent $placements {u_lb1_ram u_lb2_ram u_lb3_ram}] 0] - $macro_halo}]]
}
foreach {gap width} $gaps {
    if {$width < $macro_gap} {
        error "floorplan: the $gap row leaves $width um between its memories, under $macro_gap"
    }
}
puts [format "floorplan: gaps %s, south band %.1f to %.1f um, north band %.1f to %.1f um" \
    $gaps {*}$south_band {*}$north_band]

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
# The memories' Metal1 obstruction counts as a wide line, from which the kit's rule M1.e asks 0.22 um, while the
# router keeps 0.18 um. Metal1 wires ran along the calibration memory's pin edge 0.18 um from it, so Metal1 stays
# 0.3 um away from every memory.
set metal1 [[ord::get_db_tech] findLayer Metal1]
dict for {wrapper placement} $placements {
    dict with placement {
        odb::dbObstruction_create $block $metal1 \
            [expr {round(($x - 0.3) * $dbu)}] [expr {round(($y - 0.3) * $dbu)}] \
            [expr {round(($right + 0.3) * $dbu)}] [expr {round(($top + 0.3) * $dbu)}]
    }
}
dict for {wrapper placement} $placements {
    dict with placement {
        create_blockage -region [list [expr {max($x - $macro_halo, 0)}] [expr {max($y - $macro_halo, 0)}] \
            [expr {min($right + $macro_halo, $die_width)}] [expr {min($top + $macro_halo, $die_height)}]]
    }
}
if {$memory_arrangement eq "rows4"} {
    # The gap between the two rows of the spine stays free of cells along both of its ends.
    set west_end [expr {max([dict get $placements u_hp_q_ram right], [dict get $placements u_cal_ram right])}]
    set east_end [expr {min([dict get $placements u_lb3_ram x], [dict get $placements u_hp_i_ram x])}]
    create_blockage -region [list $core_left [expr {$middle - $spine_gap / 2}] $west_end [expr {$middle + $spine_gap / 2}]]
    create_blockage -region [list $east_end [expr {$middle - $spine_gap / 2}] $core_right [expr {$middle + $spine_gap / 2}]]
}

# pins
proc place_column {pins x low high layer pitch} {
    set span [expr {([llength $pins] - 1) * $pitch}]
    if {$span > $high - $low} {
        error "pins: [llength $pins] pins at $pitch um do not fit between $low and $high um"
    }
    set y [expr {[snap [expr {($low + $high - $span) / 2}] 0.42]}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

set west_pins {}
for {set bit 0} {$bit < 34} {incr bit} { lappend west_pins "in_data\[$bit\]" }
lappend west_pins in_valid in_ready
place_column $west_pins 0 {*}$south_band $side_pin_layer $side_pin_pitch

set east_pins {}
for {set bit 0} {$bit < 34} {incr bit} { lappend east_pins "out_data\[$bit\]" }
lappend east_pins out_valid out_ready err_frame
place_column $east_pins $die_width {*}$north_band $side_pin_layer $side_pin_pitch

set north_pins {clk rst_n test_mode scan_en}
for {set bit 0} {$bit < 8} {incr bit} { lappend north_pins "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend north_pins "scan_out\[$bit\]" }
set north_end $north_pin_limit
foreach wrapper {u_lb1_ram u_lb3_ram} {
    set placement [dict get $placements $wrapper]
    if {[dict get $placement top] > $core_top - 1} {
        set north_end [expr {min($north_end, [dict get $placement x] - $macro_halo)}]
    }
}
set x $north_pin_start
foreach pin $north_pins {
    if {$x >= $north_end} {
        error "pins: $pin at $x um lies past $north_end um on the north edge"
    }
    place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}

save_stage floorplan
