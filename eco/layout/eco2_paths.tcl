# Paths of late change 2 in one corner: the egress, outside the new logic, and the gain flops' clock and reset arrivals
# ECO_DB, ECO_CELLS (the new cells, none for 1.4's layout), ECO_CORNER and ECO_SPEF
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
set block [ord::get_db_block]

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} { return [list none - -] }
    set path [lindex $paths 0]
    list [format %+.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# egress paths from the result beat into the output register and the buffer entries
set beat [get_cells -filter "ref_name =~ sg13g2_sdf*" u_back.result_beat*]
set outputs [get_cells -filter "ref_name =~ sg13g2_sdf*" u_back.u_egress.out_data*]
set entries [get_cells -filter "ref_name =~ sg13g2_sdf*" u_back.u_egress.g_entry*]
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts "eco paths: $corner $check result beat to output register [join [worst $delay -from $beat -to $outputs]]"
    puts "eco paths: $corner $check result beat to buffer entries [join [worst $delay -from $beat -to $entries]]"
}

# The new logic's paths go to a path group of their own, so that the clock's group holds every other path.
set names {}
if {[info exists ::env(ECO_CELLS)]} {
    set stream [open $::env(ECO_CELLS)]
    set names [lsearch -all -inline -not [split [string trim [read $stream]] \n] {#*}]
    close $stream
}
if {[llength $names]} {
    set new_pins [get_pins -of_objects [get_cells $names] -filter "direction == output"]
    if {[llength $new_pins] < [llength $names]} { error "eco paths: not every new cell was found" }
    group_path -name new_logic -through $new_pins
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts "eco paths: $corner $check through the new logic [join [worst $delay -path_group new_logic]]"
    }
}
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts "eco paths: $corner $check outside the new logic [join [worst $delay -path_group clk]]"
}

# Clock and reset arrivals of the gain flops against the spread of every other sink of the same tree, and against
# the other pins of their own leaf
set spread {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match u_back.u_egress.gain_* [$inst getName]]} {
        continue
    }
    foreach pin {CLK RESET_B} {
        set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
        dict lappend spread $pin $arrival
    }
}
foreach flop [get_cells -quiet u_back.u_egress.gain_*] {
    set inst [$block findInst [get_full_name $flop]]
    foreach pin {CLK RESET_B} {
        set own [get_property [get_pins [get_full_name $flop]/$pin] arrival_max_rise]
        set low [tcl::mathfunc::min {*}[dict get $spread $pin]]
        set high [tcl::mathfunc::max {*}[dict get $spread $pin]]
        set inside [expr {$own >= $low && $own <= $high ? "within" : "outside"}]
        set net [[$inst findITerm $pin] getNet]
        set leaf {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
            lappend leaf [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
        puts [format "eco paths: %s %s %s arrival %.3f ns, %s the tree's %.3f to %.3f ns; leaf %s %.3f to %.3f ns" \
            $corner [get_full_name $flop] $pin $own $inside $low $high [$net getName] \
            [tcl::mathfunc::min {*}$leaf] [tcl::mathfunc::max {*}$leaf]]
    }
}
