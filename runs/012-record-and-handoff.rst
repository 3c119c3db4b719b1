Run 012: the record of the final layout and the hand-off views
==============================================================

``signoff run signoff/hussar_eca.toml -j 8 --record --out
build/signoff/run012-full`` ran on the layout of run 011, unchanged, with the
planted faults of the project's own checks added to the configuration. It
ran on the working tree whose changes became commits ``c2890de`` to
``2493606``. It wrote the new
figures to ``runs/signoff.csv``, among them the die's aspect, which had no row
before. ``make handoff handoff-timing`` then built the hand-off views from the
same layout and timed them, and the project's layout, scan and four-state
checks ran on it.

::

    SIGNOFF OPEN hussar_eca (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, record
    PASS  faults       14 of 14 items passed, 131 s
    PASS  drc          3 of 3 items passed, 1166 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The figures equal those of run 011 (setup +0.708 ns at slow, hold +0.105 ns
at fast, 85.07 mW). The only open item is the ``tool:`` row of the RTL
comparison's random runs (run 011). The fourteen planted faults of the
floorplan, fanout, TopMetal2, clock-offset, clock-slew, scan and four-state
checks were each caught with their own message.

Hand-off timing
---------------

The hand-off netlist was timed in plain sta, one corner a session, with the
hand-off SPEF and SDCs and the kit's Liberty, and compared with the sign-off
run (``build/handoff/timing/slack.txt``, slack in ns, difference in ps):

====== ================= ============ ============ ====== =========== =========== ======
Mode   Corner            Setup, plain Setup,       Diff   Hold, plain Hold,       Diff
                                      sign-off                        sign-off
====== ================= ============ ============ ====== =========== =========== ======
func   slow_1p08V_125C   0.5882       0.7081       -119.9 0.2725      0.3272      -54.7
func   fast_1p32V_m40C   2.6577       2.6634       -5.6   0.0632      0.1053      -42.1
shift  slow_1p08V_125C   14.0600      14.0800      -20.1  0.2725      0.3272      -54.7
shift  fast_1p32V_m40C   17.6623      17.6736      -11.3  0.0632      0.1053      -42.1
====== ================= ============ ============ ====== =========== =========== ======

The whole difference comes from the cell Liberty. The sign-off command reads
the flow platform's copy (revision 0.1.3), and the plain session reads the
kit's own (revision 0.1.4), whose input pins carry capacitance ranges. The
timer loads late paths with the largest and early paths with the smallest
value, so the kit's copy gives less slack both ways. With the platform's
copy, or with the kit's copy without its range lines, the plain sessions
matched the sign-off run within 0.2 ps in all eight figures, and that 0.2 ps
is the reference pin of the port budgets, which the hand-off SDCs fix on the
register clock pin nearest the mean arrival at both corners. The derates, the
SPEF corner and the driving cell made no difference. Both slacks stay
positive with the kit's Liberty, which is what the chip will see in the
hand-off Liberty models.

The hand-off folder's manifest names commit ``2493606+changes`` and this run,
and the views and their sizes are those of the release run (run 013).
