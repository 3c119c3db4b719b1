# Worst paths through an ECO's new logic in one corner, on a sign-off run's parasitics and with the Liberty files
# that the sign-off reads: the flow platform's cells and single-port memory, the kit's two-port memory
# ECO_DB names the database, ECO_CELLS the cells of the patch, ECO_CORNER the corner and ECO_SPEF its parasitics.
set corner $::env(ECO_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set conditions [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $platform/sg13g2_stdcell_[lindex $conditions 0].lib
read_liberty $platform/RM_IHPSG13_1P_256x64_c2_bm_bist_[lindex $conditions 1].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[lindex $conditions 1].lib
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(ECO_SPEF)

set outputs [get_pins -of_objects [get_cells $::env(ECO_CELLS)] -filter "direction == output"]
if {[llength $outputs] != [llength $::env(ECO_CELLS)]} { error "eco paths: not every patch cell was found" }
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1]
    if {![llength $paths]} { error "eco paths: no $delay path through the patch at $corner" }
    set path [lindex $paths 0]
    puts [format "eco paths: %s at %s %+.3f ns, %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $delay -through $outputs -digits 3
}
