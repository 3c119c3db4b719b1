Runs 029 and 030: the clock insertion and the calibration read path
===================================================================

Run 029 was the grade's first whole sign-off run with ``--record``
(``make signoff-g166 SIGNOFF_FLAGS=--record``), in a fresh clone of commit
``a314089``. It is SIGNOFF PASS, 31 checks with all 862 DRC rules and the nine
faults of the configuration, and its hand-off views and the project's layout,
scan, four-state and reset checks passed. It rebuilt the layout of the fixed
run 028 byte for byte. But the project's clock check, which reads the
sign-off's parasitics, put the mean register insertion at 2.007 ns at slow,
0.124 ns above 1.3's against finding DR32's 0.1 ns, so its rows were not
taken, and run 031 replaced it.

The path from the calibration memory's read registers into the first stage of
its product sums stayed the worst of the layout, and its slack moved more from
one layout to the next than any other: +0.189, +0.392, +0.277 and +0.258 ns at
sign-off in four layouts of the same RTL. The read register is the smallest
scan flop, at the memory's pins, and its net and the two gates behind it each
carry 80 to 140 fF. The flow's own extraction sees the load (122 fF on
``read_data[20]`` against the sign-off's 135 fF) but times the path about
0.2 ns better than the sign-off's parasitics with the same Liberty, so a
repair aimed 0.25 ns past zero left it alone.

Run 030 is the set of builds that followed, each from the layout of run 029
with one change, judged by the sign-off's slack check and the clock check on
its parasitics (``--only slack,electrical``).

============================================ ========== ================ ==================
Change from run 029                          Setup, ns  Insertion, slow  Result
============================================ ========== ================ ==================
none (run 029)                               +0.392     2.007            insertion 0.124 high
tree cells without buf_1, buf_2, inv_1,      -          2.062 (flow)     later
inv_2
tree cells buf_8, buf_16 and inv_8 only      -          1.914 (flow)     as before
memory offset asked 0.80                     -          2.011 (flow)     later
leaf clusters of six                         +0.277     1.946            insertion met
clusters of six, wires over 400 um buffered  +0.258     1.942            no gain
clusters of six, operand register stage      -          -                global route
in calibration                                                           overflow
clusters of six, repair to 0.45 ns on the    +0.437     1.946            kept
flow's extraction
============================================ ========== ================ ==================

Figures marked ``(flow)`` read the flow's own parasitics, which put run 029
at 1.901 ns. The changes with a reason behind them:

- The tree is built to the latest branch, and the clock-stage report of
  run 029 showed the time spread over the root, the trunk, the gates and the
  leaves alike, 0.125 ns more than 1.3's in all. Clusters of six at the
  leaves, against the Liberty's fanout limit of eight, load each leaf less,
  and took the mean to 1.946 ns at slow and 0.871 ns at fast, with the memory
  offset at 0.806 ns. Lists of tree cells and a smaller memory offset moved
  the mean by about as much as two builds of one setting differ.
- A register stage for the calibration's operands (the gains, offsets and
  sample, taken after the table mux, with a reset since the layout copies
  them) cut the read path in two and passed all twelve runs and the stall
  sweeps at a latency of 41. But its 64 coefficient bits each drive 62 Booth
  selects, and their copies stand where the datapath comes round the
  calibration memory into the gap, the spot that 1.3's global route comment
  names. Global routing overflowed there by up to 5 tracks at a density of
  0.6 and of 0.55 and with 20% of the Metal2 and Metal3 tracks held back, so
  the stage was dropped and the fourth cycle of latency stays free.
- Repairing to 0.45 ns on the flow's extraction covers the 0.2 ns that the
  flow's parasitics read better on these nets and the 0.2 ns that the kit's
  Liberty takes. The repair on the routed layout then sized and buffered 421
  nets and routed them again with no violation, and the sign-off read
  +0.437 ns.

The kept layout, with its sign-off's parasitics and the kit's Liberty::

    west inputs     max  slow    +0.461  in_valid to u_front.u_ingress.line_number[2]$_DFFE_PP0P_/D
    err_frame in    max  slow    +0.735  in_data[0] to u_front.u_ingress.err_frame$_DFFE_PP0P_/D
    err_frame       max  slow    +0.702  u_front.u_ingress.err_frame$_DFFE_PP0P_/Q to err_frame
    scan outputs    max  slow    +1.199  u_front.u_reorder.coil_map[53]$_DFFE_PP1P_/Q to scan_out[7]
    ports: u_front.u_ingress.err_frame$_DFFE_PP0P_ at (36.0, 344.0) um, 36.0 um from the west edge

Run 031 signed off this layout (``runs/031-grade166-record.rst``).
