Run 050: the table memories' clocked reset on the root of the reset tree
=======================================================================

After run 049 a reading of the layouts found that the flop that steps the
table enables, ``u_reset_sync.rst_clocked_n``, took the reset as one more
sink of the reset tree. Its data input sat at depth 4 beside the asynchronous
reset pins, and the tree's arrivals spread by 0.36 ns at slow (3.711 to
4.074 ns in run 047). When ``rst_n`` fell so that a stage register of reorder
(``fetch_beat``) was reset before an edge but ``advance`` and the flop's input
only after it, the stage clock could still load the reset word into
``lookup_beat`` at that edge, and the next edge could write it to a table as
target 0, value 0. The window is under the tree's spread, and no simulation
without delays shows it.

The reset tree now leaves a flop that takes the reset as data on its root,
next to the synchronizer (``flow/reset_tree.tcl``, commit ``bb234b9``), so it
sees the reset fall four buffers ahead of every register that the tree
resets::

    reset tree: u_reset_sync.rst_clocked_n$_DFF_P_ takes the reset as data at the root
    reset tree: _01345_ from _27769_ (sg13g2_mux2_2) to 897 sinks through 156 buffers, sinks at depth 1 at 0, 896 at 4
    reset tree: longest path 1961 um, arrival at slow 3.009 to 4.122 ns

The move changes every layout from the reset tree on. Run 050 signed off the
three parts again with ``--record`` and all 862 DRC rules, side by side with
five threads each, in 33 to 37 minutes.

=============================== ================= ================= =================
Figure                          140 MHz           Grade             C128
=============================== ================= ================= =================
Run 047 or 048: setup, hold     +0.764, +0.097    +0.499, +0.103    +0.562, +0.104
Run 050: setup slow, hold fast  +0.667, +0.102    +0.394, +0.108    +0.539, +0.101
Kit's Liberty, run 050          +0.454, +0.080    +0.209, +0.089    +0.511, +0.064
From ``scan_en``, run 050       +20.68, +0.114    +21.48, +0.218    +20.50, +0.140
Removal at fast, run 050        +0.496            +0.477            +0.443
Placed cells, run 050           42,718            44,860            45,385
Power at typical, run 050       93.85 mW          111.41 mW         107.18 mW
IR drop VDD, VSS, run 050       0.090%, 0.102%    0.096%, 0.193%    0.113%, 0.126%
Verdict, checks                 PASS, 31          PASS, 31          PASS, 30
=============================== ================= ================= =================

The flow's repair on extracted wires now routed 401 nets of the 140 MHz part
and 307 of the grade again, and the 140 MHz part's power rose 4.4 mW with the
repairs' buffers and a later clock (mean arrival 2.331 ns at slow, against
2.215 ns in run 047). The clone stage runs before the reset tree, so the
records of the register copies are unchanged. The hand-off views, their plain
timing, the paths from ``scan_en``, the layout, spare, scan, four-state and
reset checks passed on each part's build.

Unchecked: no check of the project measures the order in which the reset
reaches the flop and the registers on the layout; the order rests on the
tree's construction.
