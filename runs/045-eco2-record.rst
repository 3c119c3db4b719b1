Run 045: late change 2 signed off, record
=========================================

``make signoff-eco2 SIGNOFF_FULL=build/signoff/run045 SIGNOFF_FLAGS=--record``
on commit ``571f70e`` signed off the layout of runs 042 and 043 again, with the
goal and the fault of run 044 fixed, in ``hussar_eca_eco2`` with all 862 DRC
rules. It is SIGNOFF PASS, 31 checks passed and nothing open, and it wrote the
configuration's rows of ``runs/signoff.csv``. The hand-off views, their plain
timing with the kit's Liberty, and the project's layout, spare, scan,
four-state and reset checks passed on the same build, with
``scripts/spare_list.py`` of ``8860d81`` for the hand-off's spare list. The
sign-off excerpts are in ``runs/signoff/run045.rst``.

=================================== ================== ==================
Figure                              1.4 (run 025)      1.7 (run 045)
=================================== ================== ==================
Setup, slow (worst path)            +0.934 ns          +0.288 ns, the new
                                                       path into
                                                       ``out_data[13]``
Hold, slow / fast                   +0.336 / +0.096 ns +0.338 / +0.097 ns
Kit's Liberty, func setup / hold    +0.717 / +0.059 ns +0.078 / +0.052 ns
Cells after synthesis               32,395             32,591
Placed cells                        41,709             41,974
Cells added, removed, moved,        none               271, 6, 0, 0 by
resized                                                name (265 new and 6
                                                       renamed spares)
Nets routed again                   16                 466 by the
                                                       sign-off, 470 in
                                                       the ECO record
Power                               89.61 mW           89.76 mW
IR drop, worst rail                 0.108%             0.108%
Mutants                             28 of 30, 19 of 20 28 of 30, 19 of 20
=================================== ================== ==================

The sign-off counts a net as rerouted when its wiring differs from 1.4's, and
finds 466. The ECO's record lists 470 nets that it routed again: four of them
came out as they were.

The project's own checks of the ECO on the same build:

::

    Limits of the ECO: PASS clock tree, reset tree, tie cells and unused spares in place and size, start cells
    moved within the share, and every changed net routed again by the ECO
    fanout: passed, the worst flop output drives 21 sinks (u_back.u_egress.advance, 20 in 1.4)
    layout checks: 6 passed, 0 failed
    SCAN PASS, eight chains of 784 or 785 flops as in 1.4
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output
    reset tree: 901 sinks through 157 buffers, arrival at slow 3.132 to 3.745 ns (1.4: 3.131 to 3.643)
    reset tree: recovery +4.542 ns at slow, +5.936 at fast; removal +1.092 at slow, +0.403 at fast

1.4's worst paths outside the new logic, on the flow's extraction of each
layout (``make eco2-paths``):

============================ ================= =================
Path                         1.4               1.7
============================ ================= =================
Setup, slow                  +1.103 ns         +1.103 ns
Hold, slow                   +0.338 ns         +0.340 ns
Setup, fast                  +2.542 ns         +2.540 ns
Hold, fast                   +0.110 ns         +0.110 ns
============================ ================= =================

The egress paths from the result beat, which 1.4 passed with +4.81 ns of
setup at slow into ``out_data``, now go through the shifters and keep
+0.585 ns into ``out_data`` and +0.949 ns into the entries on the same
extraction, and +0.288 ns in the sign-off's timing.

Unchecked: metal density and fill, as for every part. The clock tree's
insertion spread is judged by the sign-off's clock checks, which passed, but
13 clock nets were routed again and their wires are not 1.4's.
