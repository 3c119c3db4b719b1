Run 037: first whole sign-off of derivative C128
================================================

The derivative's layout with 1.3's four memory rows (run 036) was taken
through detailed routing, the routed repair and the GDS, and then through
``make signoff-c128`` on the tree of commit ``aebb6ed``
(``build/c128/build/signoff/c128-try1``), with all 862 DRC rules. The whole
flow from synthesis to GDS takes about 75 seconds on 8 threads, and the
sign-off 37 minutes, most of it in the DRC's extra rules.

The verdict was SIGNOFF FAIL with 28 checks passed: ``rtl``, ``drc`` and
``record`` failed. Timing, power, IR, LVS, antennas, the gate-level runs,
coverage and mutants passed, as did the hand-off views, their plain timing
and the project's layout, scan, four-state and reset checks.

============================== =========================
Figure                         Run 037
============================== =========================
Setup, func, slow / fast       +0.611 / +2.596 ns
Hold, func, slow / fast        +0.362 / +0.117 ns
Hand-off views, kit's Liberty  setup +0.593, hold +0.086 ns
Cells, synthesized / placed    34,592 / 45,329
Power, workload, typical       82.06 mW (memories as the
                               report weighs them)
Static IR drop                 0.164%
DRC markers                    6 (M1.e)
============================== =========================

DRC
---

Six markers of rule M1.e lay along the lower edge of the calibration memory
(y = 456.38 um), between x = 77 and 789 um::

   fail rule/M1.e: 6 of '5.16. M1.e Min. space of Metal1 lines if, at least one
   line is wider than 0.15 um and the parallel run is more than 1.0 um is
   0.22 um' at (102.02, 456.29) in hussar_eca_c128 ...

The memory's LEF covers the whole macro with a Metal1 obstruction, so its
Metal1 is a wide line. The router ran Metal1 wires of the nets to the
memory's data and mask pins on the track at y = 456.12 um, 0.18 um below the
macro, which is its own minimum spacing, not the 0.22 um of M1.e. The
macro's edge falls 0.26 um above a Metal1 track only at this memory; 1.3's
memories sit at other offsets. The floorplan now puts a Metal1 routing
blockage 0.3 um round every memory (``c128/flow/floorplan.tcl``), which
leaves the flow's timing unchanged (+0.581 ns on extracted wires before and
after) and no Metal1 wire within 0.4 um of a memory edge.

RTL comparison
--------------

The sign-off's comparison of the final netlist with the RTL found 4990 of
5787 registers and 268 memory inputs different. The same comparison passed on
the placed netlist before the clone stage (``8_place_detail``) and failed on
the one after it (``9_clone``), so we folded groups of copies back into their
sources in the clone stage's database and compared again:

================================================ =============
Copies folded back                               ``rtl``
================================================ =============
none                                             FAIL
``fetch_beat`` (58 copies)                       FAIL
``reordered_data`` and ``u_egress.tail`` (26)    PASS
``reordered_data`` (25)                          FAIL
``u_egress.tail`` (1)                            PASS
================================================ =============

The one copy that the comparison cannot pair is that of
``u_back.u_egress.tail[1]``, the write pointer of the output buffer, which
drives 22 sinks in this layout and so gets one copy (1.3's drives 20 or
fewer). It has its source's cell, clock, reset, scan input and data input,
and it drives one inverter into two gates. The equivalence tool proves the
netlist after the clone stage equal to the one before it from the reset, with
the copies free to pair, in 41 s (``make c128-clone-proof``, which fails on a
copy that takes its source's output as its data input). The configuration now
lists ``u_back.u_egress.tail`` under ``[[retimed]]`` with that reason, and the
comparison then passes, with 70 of 23,128 points left to its random runs.

Record
------

``record`` had no rows for ``hussar_eca_c128`` yet. Run 038 is the first
``--record`` run and gives them.

Power
-----

The power check passed with the memories as the sign-off weighs them. The
power budget of this run (``make c128-power-budget``) counted every memory's
reads, writes and idle edges at their Liberty energies and derived the memory
power setting of the configuration, 3.29 mW for each single-port and
2.62 mW for each two-port memory, which run 038 signs off with.

Unchecked here: the outline goals and floorplan faults, which were added to
the configuration after this run.
