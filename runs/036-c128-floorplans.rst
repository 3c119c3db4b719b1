Run 036: the two memory arrangements of derivative C128
=======================================================

The derivative's core is 2.62 mm wide and 1.29 mm tall, so a row can now hold
three of the 784 um memories. We placed the frozen RTL of run 035 in the
fixed outline with two arrangements and took both through placement, register
copies, the reset tree, the clock tree with its memory offset, and global
route, with scan flops, clock gates, the 5% derate and 0.2 ns of uncertainty
in. The arrangement is a setting of ``c128/flow/settings.tcl``
(``memory_arrangement``), and the trial ran with ``FLOW_ARRANGEMENT=rows3`` in
a build folder of its own (``build/c128/build/flow-rows3``), on the tree of
commit ``2aadbcf`` with the outline of run 035.

``rows4`` is 1.3's plan scaled: line buffers 1 and 2 on the north edge, the
spine of HPQ and LB3 over CAL and HPI with its 20 um gap, and LB0 and MIX on
the south edge. The spine gap, through which the datapath passes from the
south band to the north band, is now 1050 um wide.

``rows3`` keeps the data flow from west to east: LB0, CAL and MIX face north
from the south edge, LB1, LB2 and LB3 face south from the north edge, and the
two high-pass memories share a middle row, HPI facing south and HPQ facing
north, 240 um apart.

.. image:: c128_floorplan_rows4.png
   :width: 48%
.. image:: c128_floorplan_rows3.png
   :width: 48%

Results
-------

Worst setup slack by unit at slow after the clock tree, on placement-estimated
wires (``scripts/slack_units.tcl`` on ``10_cts.odb``):

========================= =========== ===========
Unit                      rows4 (ns)  rows3 (ns)
========================= =========== ===========
ports                     +0.733      +0.746
u_front.u_ingress         +0.675      +0.620
u_front.u_reorder         +0.887      +0.951
u_front.u_lb0_ram         +0.739      +0.756
u_front.u_calibration     +0.731      +0.564
u_front.u_mixing          +0.680      +0.565
u_back.u_highpass         +0.588      +0.555
u_back.u_line_buffers     +0.700      +0.704
u_back.u_baseline         +1.130      +1.158
u_back.u_interpolation    +0.591      +0.628
u_back.u_egress           +0.909      +0.870
========================= =========== ===========

================================== ================ ================
Figure                             rows4            rows3
================================== ================ ================
Placed wire (HPWL)                 2.105 m          2.094 m
Global route overflow, first pass  3,594 tracks     11,073 tracks
                                   on 2,441 edges   on 3,378 edges
Global route overflow, final       0                0
Global route wire                  3.430 m          3.417 m
Setup after global route repair    +0.571 ns        +0.582 ns
Least memory clock offset, slow    0.959 ns         0.973 ns
================================== ================ ================

Both arrangements route and meet timing with more than 0.5 ns to spare, and
their wire differs by under 0.5%. The three-row plan starts global route
with three times the overflow: the south band feeds the high-pass memories in
the middle row and the line buffers behind them, and its datapath crowds into
the middle row's ends and the 240 um gap between HPI and HPQ. Its calibration
and mixing paths also lose 0.12 to 0.17 ns, because MIX now lies east of CAL
and the mixing inputs run along the whole south row.

We kept ``rows4``. It has the lower congestion at the same wire length and
the better slack in the front half, and it is the plan that 1.3's chip
integration already knows (memory rows on the north and south edges, the
spine, the north pins west of the memories). The ``rows3`` settings stay in
the floorplan script and its check for a later trial.

Unchecked: detailed routing and sign-off were run on ``rows4`` only.
