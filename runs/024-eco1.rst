Runs 024 and 025: late change 1 as a metal-only ECO on release 1.3
===================================================================

Late change 1 lets the host clear ``err_frame`` with a configuration beat of
target 10 whose value bit 0 is 1 (the plan, section Late change 1). It was
built as make stages on release 1.3's routed layout from the base build, with
spare cells alone, and signed off in its own configuration,
``signoff/hussar_eca_eco1.toml``. Run 024 was the ECO's first whole sign-off
run, on the working tree of ``fd3058f`` before the ECO's files were committed
(``build/signoff/eco1-trial``). Run 025 ran
``make signoff-eco1 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``c0dfb05`` and gave the ECO its own rows in ``runs/signoff.csv``.

The new synthesis
-----------------

The patched copy was synthesized with 1.3's unchanged script. Its netlist has
32,395 cells against 1.3's 32,305, and the structural comparison found what
finding DR25 feared, though not where it feared it:

::

    structure: 1 inputs of the changed registers differ (u_front.u_ingress.err_frame$_DFFE_PP0P_/D)
    structure: 3260 of 21504 other register, memory and output inputs are built of other gates
    structure: the changed cones hold 13 gates in the base netlist and 13 in the new one
    PASS  function: outside the cones of u_front.u_ingress.err_frame$_DFFE_PP0P_ the new netlist equals the base, register by register

Synthesis draws its random logic anew after any change of function. In two
probes that were not committed, a changed comment gave 1.3's netlist byte for
byte, and a synthesis that reused 1.3's choices for its 41 operators gave the
same 3260 cones as the plain one. The clear gave other gates in 15% of the
cones all over the block, the memory controls and the buffering of shared
nets among them, while the product sums came out alike.
So the comparison holds the structure as a figure and judges the function:
both netlists, with the ``err_frame`` register's input cut into a port, are
proved equal register by register by the equivalence tool, in about a second.
The sign-off's ``equiv`` of the final netlist against this new synthesis then
had nothing left to decide but the patched cone, and passed in both runs. The
fault ``eco1_compare_unrelated_cone`` (a changed queue condition in the copy)
stops the comparison.

The patch
---------

::

    register u_front.u_ingress.err_frame$_DFFE_PP0P_: next state over 11 variables
    feedback err_frame enters the base cone at _52801_/B1
    difference: the feedback is gated by NOT (in_data[0] & !in_data[28] & in_data[29] & !in_data[30] & in_data[31] & in_data[33] & in_ready & in_valid); every other row of the next state is unchanged
    reused: _26530_ already gives (in_data[33] & in_ready & in_valid)
    check: the patched cone of the layout gives the new next state on all 2048 rows
    patch: 6 gates, 1 of them inverters, on spares; 1 pin moved to eco1_feedback; no gate replaced

========================= ======== =================================================== ============
Used spare                Kind     Function                                            Farthest
                                                                                       load
========================= ======== =================================================== ============
``spare_c023_nand2``      nand     NAND of ``in_data[29]`` and ``in_data[31]``         5.8 um
``spare_c023_nor2``       nor      with NOT ``in_data[30]``: target bits 31 to 29      488.6 um
``spare_c025_nand2``      nand     NAND of ``in_valid & in_ready & in_data[33]`` and   5.8 um
                                   ``in_data[0]``
``spare_c025_nor2``       nor      with NOT ``in_data[28]``: the rest of the clear     269.8 um
``spare_c027_inv2``       inv      ``err_frame`` inverted                              15.4 um
``spare_c027_aoi1``       aoi      the gated feedback, into ``_52801_/B1``             91.0 um
========================= ======== =================================================== ============

No gate was replaced. The two NOR outputs cross from the west edge to the
``err_frame`` logic at x = 570 um, which is the new wire's length. The taps
are the nets behind the input buffers of ``in_data[0]`` and ``in_data[31:28]``
(behind the hold buffer for ``in_data[0]``) and the existing net ``_26530_``,
whose wiring all lies on Metal1 to Metal3. The accept net ``_01484_`` would have
served as well but runs on Metal4 and Metal5, and the script passed it over.

The edit and the route
----------------------

::

    eco: 6 spares in use, 16 nets changed, 10 of them unrouted for the new route
    eco: 115804 cells, none added, removed, moved or resized
    eco route: 40693 nets held as 697045 special shapes, 16 nets to route
    eco splice: 16 nets spliced, every other line of the patched DEF kept

The held layers (Via3 and up) were set in the edit stage's check before the
first route, from the plan, and the ``[frozen]`` table took the same list.
The scratch route placed 2284 um of wire, 16 um on Metal1, 428 um on Metal2
and 1839 um on Metal3, with 168 vias, and no violation, in 9 seconds. No layer
was released. The ECO record compares the two final DEFs net by net, and
only the 16 changed nets differ.

Run 025
-------

::

    PASS  structure    6 of 6 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  frozen       12 of 12 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  gatesim      24 of 24 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 270 s
    PASS  rtl          7 of 7 items passed, 356 s
    PASS  lvs          11 of 11 items passed, 407 s
    PASS  drc          3 of 3 items passed, 1279 s
    PASS  goals        20 of 20 items passed, 0 s
    PASS  faults       8 of 8 items passed, 36 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_eca_eco1: 31 passed; not applicable: rebuilt, levels, record
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The ``[frozen]`` check found 0 changes in ports, pins, pin order, outline,
clock tree and base layers, and on TopMetal1, TopVia1, Metal5, Via4, Metal4
and Via3. The goals counted 0 cells added, removed, moved and resized and 16
nets routed again, under the ceiling of 20. DRC ran all 862 rules of the
kit's deck with no marker. ``structure`` passed with no new allow entry. The
eight faults were all caught: a clear one edge late and the RTL without the
clear fail the bench, and the comparison, the patch script, the edit and the
spare check each stop on theirs. Coverage is 100% of lines and branches, and
the mutants 28 of 30 and 19 of 20, with 1.3's three survivors and none drawn
in the clear logic. The hand-off views, their plain timing, the layout,
spare, scan and four-state checks and the reset tree passed on the same build.

The clone rebuilt 1.3's layout from the commit with run 022's DEF and netlist
hashes, and its ECO gave the same final DEF and netlist, byte for byte, as
the build of run 024.

Run 024 had given the same figures, with ``record`` its only failure, as
finding DR23 said it would:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hussar_eca_eco1: run once with --record, and commit it
    SIGNOFF FAIL hussar_eca_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A first attempt of run 025 in a fresh clone stopped in every check on a
missing ``build/eco1/design.json``: only ``make eco1-source`` made that file,
and the clean build reached the sign-off run through ``eco1-gds``. The
target ``signoff-eco1`` now depends on it (commit ``c0dfb05``).

Release 1.3 against 1.4
-----------------------

============================== ========================= =========================
Figure                         1.3 (run 022)             1.4 (run 025)
============================== ========================= =========================
Setup, slow and fast           +0.934, +2.657 ns         +0.934, +2.657 ns
Hold, slow and fast            +0.336, +0.096 ns         +0.336, +0.096 ns
Setup through the patch, slow  none                      +1.026 ns (sign-off
                                                         report), +1.062 ns
                                                         (``make eco1-paths``)
Hold through the patch, fast   none                      +0.304 ns
                                                         (``make eco1-paths``)
Setup, hold through the patch, none                      +2.952, +0.958 ns
fast and slow                                            (``make eco1-paths``)
Cells after synthesis          32,305                    32,395
Cells added, removed, moved,   none                      0, 0, 0, 0
resized
Nets routed again              none                      16 (10 existing, 6 new)
Used spares, replaced gates    none                      6, none
Masks that change              none                      Metal1, Via1, Metal2,
                                                         Via2, Metal3
Wire length                    2,516,697 um              2,518,709 um
Power at typical, macros       89.60 mW                  89.61 mW
counted
Static IR drop, VDD and VSS    0.0875%, 0.1075%          0.0875%, 0.1075%
DRC (862 rules), LVS, antennas 0, clean, 0               0, clean, 0
============================== ========================= =========================

The worst paths of the block are 1.3's, since the patch lies on none of them.
The new paths through the patch are timed by ``make eco1-paths`` with the
sign-off run's parasitics and Liberty files. The sign-off's own setup report
at slow lists the worst of them at +1.026 ns, 36 ps below the script's figure,
which counts the input budget from a slightly earlier register arrival. None
needed repair, so no spare buffer or inverter was spent on timing, and no
antenna needed a layer jump.

The LEF and the Liberty models of 1.4 were compared with 1.3's by
``scripts/compare_views.py``. The LEF has the same 95 pins, shapes, layers,
obstructions and antenna figures, because the new loads hang behind the
ports' input buffers. The Liberty models have the same tables and pin
capacitances, and the constraints of the west inputs moved:

::

    LEF: 95 pins before, 95 now
      pin shapes and layers differ on 0 pins
      obstructions are the same
      antenna figures differ on 0 pins
    Liberty hussar_eca_func_slow_1p08V_125C.lib: 365 tables, 365 before
      tables that moved by more than 0.001 ns or pF: 40, on pins err_frame in_data[0] ...
        err_frame: rising_edge, up to 0.156
        in_data[0]: hold_rising, setup_rising, up to 1.370
        in_data[28]: hold_rising, setup_rising, up to 1.046
        in_data[29]: hold_rising, setup_rising, up to 1.106
        in_data[30]: hold_rising, setup_rising, up to 1.122
        in_data[31]: hold_rising, setup_rising, up to 1.155
        in_data[33]: hold_rising, setup_rising, up to 0.453
        in_valid: hold_rising, setup_rising, up to 0.049
      pin capacitance differs on 0 pins

At slow the setup constraint of ``in_data[0]`` rises from -0.79 to +0.58 ns
and its hold constraint falls from 1.18 to 0.82 ns. ``in_data[25:27]`` and
``in_data[32]`` move by 6 ps at most, through the coupling of the new
wires. The clock-to-output of ``err_frame`` grows by 0.07 to 0.16 ns at slow,
since its register now also drives the patch's inverter. The fast models
move the same pins by less (0.47 ns at most). These are the hand-off views of
run 025 against those of release run 023.

Not run or not met
------------------

- The kit's density rules were not run, as for 1.3.
- No spare flop was used, so a flop brought into use is still untried.
- With six spares in use, the reach of the free spares is 131.2 um for the
  AOI kind near cluster 27, which was the only AOI there. The spare check
  judges the spares as placed and prints this figure without a limit.
- The comparison judges the new synthesis in function, not in structure,
  which is weaker than the plan's first wording.
