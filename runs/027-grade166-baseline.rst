Run 027: release 1.4 at 6.0 ns with 1.3's settings
==================================================

Speed grade 166 starts from release 1.4's RTL, unchanged, built at a 6.0 ns
clock with every setting of 1.3: only the clock period of the functional
constraints differs (``grade166/constraints/func.sdc``). The grade's tree was
built by ``make g166-source`` and taken through ``make g166-gds`` in
``build/g166``, on the working tree of ``120dd3b``, with no file of the grade
in ``grade166/flow`` or ``grade166/rtl`` yet. The sign-off's slack and
electrical checks then ran on the routed layout
(``signoff run signoff/hussar_eca_166.toml --only slack,electrical``, in
``build/signoff/g166-base``).

What the placed design shows
----------------------------

Synthesis gave 32,385 cells, 6143 of them registers, and estimated the clock as
met with 0.03 ns to spare. It sized cells up for the shorter period, so the
start utilization rose from 52.30% to 55.84% (57.02% with the spares). The
table gives the worst setup slack of each unit after the clock tree, on
placement-estimated wires, with scan flops, clock gates, the 5% derate and
0.2 ns of uncertainty in (``scripts/slack_units.tcl`` on ``10_cts.odb``).
Before the tree the memory reads miss by 0.08 ns, since the ideal clock has
no memory offset yet, so the tree's figures are the ones to judge by.

========================= ========= ======== ===========
Unit                      Endpoints Worst ns Under 0.3 ns
========================= ========= ======== ===========
ports                     45        +0.153   2
u_front.u_ingress         888       +0.170   2
u_front.u_reorder         1752      +0.282   3
u_front.u_calibration     1183      +0.232   6
u_front.u_mixing          1236      +0.178   2
u_back.u_highpass         1110      +0.173   5
u_back.u_line_buffers     2314      +0.656   0
u_back.u_baseline         1424      +0.252   1
u_back.u_interpolation    2144      +0.127   14
u_back.u_egress           348       +0.352   0
========================= ========= ======== ===========

Of 14,376 timed endpoints, 12 are under 0.2 ns, 148 under 0.5 ns and 1145
under 1 ns. The spread is narrow at the top: the repair brought every unit to
within a few tenths of the period, and no unit stands out by a cycle's worth.
The worst paths end in the interpolation's axial step (``line_step[24:22]``,
``line_total[32]``), at ``err_frame``, the line number of the ingress, the
high-pass difference and the mixing sum (``u_in_phase.total[32]``).

What the routed design shows
----------------------------

The flow's own extraction read +0.142 ns of setup, and the sign-off +0.071 ns.
The sign-off's worst path is not a sum but the first stage of the calibration
product sum, fed by the memory's read register::

    setup/func/slow_1p08V_125C 0.070864 ns, u_front.u_calibration.u_cal_ram.read_data[9]$_DFF_P_/Q
        to u_front.u_calibration.u_in_phase.product_a_sum[23]$_DFF_P_/D
         4  182.1677    1.1482    1.1305    3.2348 ^ u_front.u_calibration.u_cal_ram.read_data[9]$_DFF_P_/Q
    output_setup/func/slow_1p08V_125C 0.65946 ns, u_back.u_line_buffers.g_cache[1].base_copy[58]$_DFF_P_/Q to scan_out[5]
    hold/func/fast_1p32V_m40C 0.079493 ns, scan_in[5] to u_back.u_highpass.stage_beat[92]$_DFF_P_/SCD

The read register is the smallest scan flop, and it drives 182 fF of wire
and gates with a 1.15 ns slew, because the repair saw the path as met on
placement-estimated wires and left it alone. The worst output is the
line-buffer flop that ends chain 5, as finding DR31 has it, and ``err_frame``
keeps +0.68 ns at its east pin behind six inverters that the repair put in.

======================================== =============== ===============
Figure                                   1.4 (run 025)   Run 027
======================================== =============== ===============
Clock period                             7.14 ns         6.0 ns
Cells after synthesis                    32,395          32,385
Utilization at the start, without spares 52.30%          55.84%
Placed cells after the clock tree        about 41,700    42,372
Setup, slow, flow extraction / sign-off  +0.890 / +0.934 +0.142 / +0.071
Worst output, slow                       +1.41           +0.659
Hold, slow / fast                        +0.336 / +0.096 +0.344 / +0.079
======================================== =============== ===============

So 1.4 nearly closes at 6.0 ns as it stands, but with no margin for the kit's
own Liberty revision, which takes about 0.22 ns from every path of the hand-off
views. The grade needs margin more than a rescue. The product sums get their
register stage as the plan asks, the layout repairs setup to a margin, the
chains end at their pins, and the repair must reach the paths from the
memory read registers.

Not run here: the whole sign-off, the testbench on the grade's tree, the
clock check and the hand-off views.
