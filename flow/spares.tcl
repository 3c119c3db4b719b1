# Spare cells for metal-only changes, fixed in clusters before the design is placed
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set db [ord::get_db]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
proc um {value} { expr {$value / double($::dbu)} }

# free row segments
# Rows are already cut round the memory halos. The reach is measured over them less the full blockages, and
# clusters keep out of the half-density areas too, since detailed placement counts a fixed cell there as misplaced.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set full {}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage getMaxDensity] == 0} { lappend full [lindex $blocked end] }
}
proc cut_segment {segments low high} {
    set result {}
    foreach segment $segments {
        lassign $segment left right
        if {$high <= $left || $low >= $right} { lappend result $segment; continue }
        if {$low > $left} { lappend result [list $left $low] }
        if {$high < $right} { lappend result [list $high $right] }
    }
    return $result
}
# Row segments by their y, with the given boxes taken out
proc row_segments {boxes} {
    global block origin orient
    set result {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set segments [list [list [$box xMin] [$box xMax]]]
        foreach box_item $boxes {
            lassign $box_item left bottom right top
            if {$bottom < [$box yMax] && $top > $y} {
                set segments [cut_segment $segments $left $right]
            }
        }
        dict lappend result $y {*}$segments
        set origin($y) [lindex [$row getOrigin] 0]
        set orient($y) [$row getOrient]
    }
    return $result
}
# The standard-cell area, where the reach is measured, and the rows that clusters may take
set area [row_segments $full]
set rows [row_segments $blocked]
set row_ys [lsort -integer [dict keys $rows]]
set cell_area 0
dict for {y segments} $area {
    foreach segment $segments { set cell_area [expr {$cell_area + [um [expr {[lindex $segment 1] - [lindex $segment 0]}]] * [um $row_height]}] }
}

# cluster contents
# The flop, the buffer and their tie cells take the lower row, the gates and their tie cell the upper one.
set lower {}
set upper {}
foreach {kind cell count} $spare_kinds {
    for {set i 0} {$i < $count} {incr i} {
        if {$kind in {flop buf}} { lappend lower [list $kind $cell] } else { lappend upper [list $kind $cell] }
    }
}
set lower [list [list tielo sg13g2_tielo] {*}[lrange $lower 0 0] [list tiehi sg13g2_tiehi] {*}[lrange $lower 1 end]]
set upper [linsert $upper [expr {[llength $upper] / 2}] [list tiegate sg13g2_tielo]]
proc width_of {cells} {
    set total 0
    foreach item $cells { incr total [[[ord::get_db] findMaster [lindex $item 1]] getWidth] }
    return $total
}
set cluster_width [expr {max([width_of $lower], [width_of $upper])}]

# Free place for a cluster nearest to a point: two adjacent rows that both have room, as {distance x y}, or {}.
proc cluster_spot {x y} {
    global rows row_ys row_height cluster_width site_width origin
    set best {}
    foreach low $row_ys {
        set high [expr {$low + $row_height}]
        if {![dict exists $rows $high]} continue
        set centre_y [expr {$low + $row_height}]
        if {$best ne "" && abs($centre_y - $y) >= [lindex $best 0]} continue
        foreach first [dict get $rows $low] {
            foreach second [dict get $rows $high] {
                set left [expr {max([lindex $first 0], [lindex $second 0])}]
                set right [expr {min([lindex $first 1], [lindex $second 1])}]
                if {$right - $left < $cluster_width} continue
                set start [expr {min(max($x - $cluster_width / 2, $left), $right - $cluster_width)}]
                set start [expr {$origin($low) + int(ceil(double($start - $origin($low)) / $site_width)) * $site_width}]
                if {$start + $cluster_width > $right} { incr start -$site_width }
                if {$start < $left} continue
                set centre_x [expr {$start + $cluster_width / 2}]
                set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $start $low] }
            }
        }
    }
    return $best
}

proc take_spot {start low} {
    global rows row_height cluster_width
    foreach y [list $low [expr {$low + $row_height}]] {
        dict set rows $y [cut_segment [dict get $rows $y] $start [expr {$start + $cluster_width}]]
    }
}

# sample points of the standard-cell area, every 20 sites along every row
set samples {}
dict for {y segments} $area {
    foreach segment $segments {
        lassign $segment left right
        for {set x $left} {$x < $right} {incr x [expr {20 * $site_width}]} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

# grid of clusters, then one more at each point still out of reach
# The rows of the grid are spread so that the outer ones lie 35 um inside the core, and each row reaches past the
# core's sides by a quarter pitch, which puts clusters along the edges.
set core [$block getCoreArea]
set edge [expr {round(35.0 * $dbu)}]
set grid_rows [expr {int(ceil(([$core dy] - 2.0 * $edge) / ($spare_pitch * sqrt(3) / 2 * $dbu)))}]
set row_pitch [expr {([$core dy] - 2 * $edge) / $grid_rows}]
set pitch [expr {round($row_pitch * 2 / sqrt(3))}]
set reach [expr {$spare_centre_reach * $dbu}]
set centres {}
for {set row 0} {$row <= $grid_rows} {incr row} {
    set y [expr {[$core yMin] + $edge + $row * $row_pitch}]
    for {set x [expr {[$core xMin] - ($row % 2 ? $pitch / 4 : 3 * $pitch / 4) + $pitch / 2}]} {$x < [$core xMax] + $pitch / 2} {incr x $pitch} {
        set spot [cluster_spot [expr {min(max($x, [$core xMin]), [$core xMax])}] $y]
        if {$spot eq "" || [lindex $spot 0] > $row_pitch / 2} continue
        lassign $spot distance start low
        take_spot $start $low
        lappend centres [list [expr {$start + $cluster_width / 2}] [expr {$low + $row_height}] $start $low]
    }
}
set grid_clusters [llength $centres]
proc nearest {point} {
    global centres
    lassign $point x y
    set best 1e18
    foreach centre $centres {
        set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    return $best
}
foreach point $samples {
    if {[nearest $point] <= $reach} continue
    set spot [cluster_spot {*}$point]
    if {$spot eq ""} { error "spares: no room for a cluster near ([um [lindex $point 0]], [um [lindex $point 1]])" }
    lassign $spot distance start low
    take_spot $start $low
    lappend centres [list [expr {$start + $cluster_width / 2}] [expr {$low + $row_height}] $start $low]
}
set worst 0
foreach point $samples { set worst [expr {max($worst, [nearest $point])}] }
if {$worst > $reach} { error "spares: a row position lies [um $worst] um from the nearest cluster" }

# cells and ties
# Every input is tied through the cluster's own tie cells, and outputs stay open. The flop is clocked by the
# tree and joins a scan chain, so only its data input and reset are tied.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set list_file [open $reports/spares.txt w]
puts $list_file "# instance cell kind x_um y_um orient tie"
set area 0
set count 0
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y start low
    set prefix [format "spare_c%03d" $index]
    incr index
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    set gate_net [odb::dbNet_create $block ${prefix}_gate_lo]
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    foreach {row cells} [list $low $lower [expr {$low + $row_height}] $upper] {
        set x [expr {$start + ($cluster_width - [width_of $cells]) / 2 / $site_width * $site_width}]
        set numbers {}
        foreach item $cells {
            lassign $item kind cell
            if {[string match tie* $kind]} {
                set name ${prefix}_$kind
            } else {
                dict incr numbers $kind
                set name [format "%s_%s%d" $prefix $kind [dict get $numbers $kind]]
            }
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient($row)
            $inst setLocation $x $row
            $inst setPlacementStatus FIRM
            set tie ""
            switch -- $kind {
                tielo { [$inst findITerm L_LO] connect $low_net }
                tiegate { [$inst findITerm L_LO] connect $gate_net }
                tiehi { [$inst findITerm L_HI] connect $high_net }
                flop {
                    [$inst findITerm D] connect $low_net
                    [$inst findITerm RESET_B] connect $high_net
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $scan_enable
                    [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_q]
                    set tie "${prefix}_tielo ${prefix}_tiehi"
                }
                default {
                    set net [expr {$kind eq "buf" ? $low_net : $gate_net}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $net }
                    }
                    set tie [expr {$kind eq "buf" ? "${prefix}_tielo" : "${prefix}_tiegate"}]
                }
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            if {![string match tie* $kind]} {
                incr count
                puts $list_file [format "%s %s %s %.2f %.2f %s %s" $name $cell $kind [um $x] [um $row] $orient($row) [join $tie ,]]
            } else {
                puts $list_file [format "%s %s %s %.2f %.2f %s -" $name $cell $kind [um $x] [um $row] $orient($row)]
            }
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr x [$master getWidth]
        }
    }
    foreach net [list $low_net $gate_net $high_net] { $net setDoNotTouch 1 }
}
close $list_file
global_connect

# utilization with and without the spares
set cells 0
set memories 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set memories [expr {$memories + $size}] } else { set cells [expr {$cells + $size}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spares: %d clusters (%d on the grid), %d spare cells, %.0f um2 with their tie cells, %.2f%% of the standard-cell area" \
    [llength $centres] $grid_clusters $count $area [expr {100 * $area / $cell_area}]]
puts [format "spares: every row position within %.1f um of a cluster centre" [um $worst]]
puts [format "spares: utilization %.2f%% without the spares, %.2f%% with them" \
    [expr {100 * ($cells - $area + $memories) / $core_area}] [expr {100 * ($cells + $memories) / $core_area}]]

save_stage spares
