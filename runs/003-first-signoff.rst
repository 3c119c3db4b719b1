Run 003: clock tree, routing and the first whole sign-off
=========================================================

This run took the placed design of run 002 through the new stages (register
copies, clock tree, global and detailed route, fill, GDS) and through the
first whole sign-off run (``build/signoff/run003-full``). The layout itself
came out clean, and the run failed on the names of the new inverters.

The clock tree was built with the memories asked to come 0.9 ns before the
registers. The registers' mean arrival was 2.01 ns at slow and 0.89 ns at
fast, and the memories were clocked 0.79 to 0.89 ns (slow) and 0.31 to 0.41 ns
(fast) before it. The worst hold at a memory input was +0.48 ns at slow and
+0.22 ns at fast on extracted wires, so no memory pin needed a hold cell, and
setup on the read path kept its margin.

Cause
-----

The clone stage gave each inverter that it adds for sinks behind an inverter
the same name as the net it drives (``u_back.advanced$_DFF_PP0__Q_inverted``).
The layout tools accept that, but the Verilog netlist then declares a wire and a
cell of one name, and every check that reads ``final.v`` stopped::

    ERROR: Cannot add cell `\u_back.advanced$_DFF_PP0__Q_inverted' because a
    signal with the same name was already created

Extraction mapped those 128 nets wrongly as well::

    fail slow_1p08V_125C: 128 of 40916 loaded nets have no or partial parasitics

Fix
---

The inverters are now named ``..._inverter`` and their nets ``..._inverted``.
The runs that checked this fix are in run 004. Every miss of this run was
mended before the next whole run, so none of them stood in
``signoff/pending``.

====================================================== =============================== ===========================
Check                                                  Run 003                         Cause
====================================================== =============================== ===========================
rtl, equiv, structure, crossings, gatesim, power, ir   error                           netlist not readable
parasitics                                             fail, 128 nets                  the same names
record                                                 error                           no ``runs/signoff.csv`` yet
slack                                                  pass, setup +1.102, hold +0.097
drc                                                    pass, 0 markers of 862 rules
lvs                                                    pass, 11 of 11 items
routing, antenna                                       pass, 0 router markers
====================================================== =============================== ===========================

Figures of the run: 40,439 placed cells, 744,893 um2 of cells, 60.1%
utilization, 2.48 m of signal wire and nothing on TopMetal1 or TopMetal2 for
signals. The clock reached the registers at 2.01 ns with 0.18 ns of skew and a
worst clock slew of 66 ps. Global routing left 20 tracks over the held-back
capacity on 18 gcell edges beside the south-east corner of ``u_cal_ram``, with
free tracks on all of them. That was mended in run 005.
