# Steps of the layout flow that use laypnr's own options and messages

# Clock tree with the given pins asked to come early by offset ns. laypnr's tree builder ignores pin latencies
# unless -latency_as_skew turns them into skew, and it spends skew on timing unless -max_skew bounds it.
proc flow_clock_tree {early_pins offset cluster} {
    set_clock_latency -$offset $early_pins
    clock_tree_synthesis -sink_clustering_size $cluster -max_skew 0.15 -latency_as_skew
}

# Global route that stops on overflow. laypnr accepts a route over the held-back capacity where tracks are still
# free, and says so only in GRT-9010.
proc flow_global_route {args} {
    utl::redirectStringBegin
    global_route {*}$args
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp -line {^.*GRT-9010.*$} $messages overflow]} {
        error "global route: $overflow"
    }
}

# Faults of the routed metal, opens, dead ends and joints, from check_wiring. A loop of a net's own metal is
# redundant wire and opens or shorts nothing, so loops are listed and not counted.
proc flow_wiring_faults {} {
    utl::redirectStringBegin
    set faults [check_wiring -verbose]
    set wiring [utl::redirectStringEnd]
    puts -nonewline $wiring
    expr {$faults - [llength [regexp -all -inline -line {^Loop .*$} $wiring]]}
}
