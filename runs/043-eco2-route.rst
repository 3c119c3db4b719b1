Run 043: late change 2's route
==============================

The route stage (``eco/layout/eco2_route.tcl``) routed the nets that the edit
of run 042 unrouted, on Metal1 to Metal5 in a scratch session in which every
other net is held as special wiring, on commit ``e121978``.

================================================ ========
Nets routed again, by kind                       Count
================================================ ========
Nets of the patch: new, or with pins added or    317
taken away
Nets with Metal1, Via1 or Metal2 over a new      152
cell or within a micron of it
Held nets that the route let go                  1
Total                                            470
Tie nets of the used spare flops, left with      6
one pin and not routed
================================================ ========

The 152 nets beside the new cells include 13 clock nets (the egress's gated
clocks among them) and ``reset_net_2_24``, whose wiring crossed the new cells'
sites. They were routed again like any other.

The first pass ends with two faults against one held net::

    [WARNING DRT-9910] 2 violations are left after 20 rounds; this layout does not close.
    violation type: Short  srcs: net:_26350_ net:net1568  on Layer Metal2 (2069.18, 844.52)

``net1568`` is a scan enable net beside the new cells, and ``_26350_`` a held
data net whose Metal2 ran over the access of one of its pins. The stage lets
such a held net go and routes again, at most twice; the second pass ended with
none::

    eco route: 40497 nets held as 691946 special shapes, 471 nets to route
    eco route: pass 1 releases 1 held nets (_26350_)
    Total wire length = 43303 um (Metal1 885, Metal2 9360, Metal3 24626, Metal4 3700, Metal5 4730)
    Total number of vias = 4566

A first route without the one-micron margin round the new cells left four
faults, two of them spacing faults between a new net and held Metal1 and
Metal2 beside a new pin.

The splice replaced 472 net statements of the edited DEF and kept every other
line. The record (``make eco2-record``) compares the final DEF with 1.4's:

::

    Start cells moved: 0 of 41717, at most 1%
    Masks that change: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    Masks held: TopVia1, TopMetal1, TopVia2, TopMetal2
    Limits of the ECO: PASS clock tree, reset tree, tie cells and unused spares in place and size, start cells
    moved within the share, and every changed net routed again by the ECO

On the flow's extraction the worst setup path is new, ``result_beat[32]``
through the sample-type decode into ``out_data[12]``, +0.379 ns at slow, and
the worst hold +0.086 ns, 1.4's. The equivalence tool proves the final netlist
equal to the patched RTL (``make eco2-equivalence-final``).
