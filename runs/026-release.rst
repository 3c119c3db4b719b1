Run 026: release 1.4 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run026-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``d3ae7c1`` with an empty build folder, beside
the specification's locked limits and the locked testbench. It built release
1.3 from synthesis to GDS and signed it off in its configuration
``hussar_eca``, then built the ECO of late change 1 on that layout and signed
it off in ``hussar_eca_eco1``, each with the release bars, its hand-off views
and their plain timing, and the project's layout, spare, scan, four-state and
reset checks. ``record`` was judged against run 022 for 1.3 and run 025 for the
ECO. The whole target took 30 minutes on 8 threads.

::

    PASS  faults       18 of 18 items passed, 132 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    layout checks: 6 passed, 0 failed
    SCAN PASS
    eco compare: PASS
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 114 s
    PASS  drc          3 of 3 items passed, 401 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        20 of 20 items passed, 0 s
    PASS  faults       8 of 8 items passed, 35 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_eco1: 32 passed; not applicable: rebuilt, levels
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

1.3's synthesized netlist, final DEF and final netlist have run 022's
hashes, and the ECO's new synthesis, final DEF and final netlist have those
of runs 024 and 025, so both layouts rebuild exactly from the commit. The
release bars leave out the kit's extra DRC rules (590 rules in place of 862)
and the extra bench. Run 025 ran all 862 rules on the same ECO layout with no
marker, and the ``phases`` runs passed in ``make ci`` on the same commit.
Afterwards ``make rebuild-check`` rebuilt release 1.3's own commit
``95a4428`` in a folder of its own, and its final DEF and netlist equal those
of the 1.4 tree, so the ECO's work changed nothing of 1.3's layout.

The ECO's hand-off views were built from this build, and their manifest names
release 1.4, commit ``d3ae7c1`` and run ``run026-full-eco1``, with the verdict
PASS. Their plain timing equals 1.3's: +0.717 ns of setup at slow and
+0.059 ns of hold at fast in mode ``func``. Sizes in bytes:

========================================== ========== =============================================
File                                       Bytes      Content
========================================== ========== =============================================
``hussar_eca.gds``                         54,069,404 merged layout of the block
``hussar_eca.lef``                         38,967     abstract
``hussar_eca.v``                           8,325,831  final netlist
``hussar_eca.pg.v``                        11,355,703 final netlist with supplies, for LVS
``hussar_eca_slow_1p08V_125C_max_rc.spef`` 44,484,016 parasitics at maximum RC, slow
``hussar_eca_fast_1p32V_m40C_min_rc.spef`` 44,484,016 parasitics at minimum RC, fast
``hussar_eca_func_slow_1p08V_125C.lib``    299,927    timing model, mode func, slow
``hussar_eca_func_fast_1p32V_m40C.lib``    298,151    timing model, mode func, fast
``hussar_eca_shift_slow_1p08V_125C.lib``   300,576    timing model, mode shift, slow
``hussar_eca_shift_fast_1p32V_m40C.lib``   298,831    timing model, mode shift, fast
``hussar_eca_func.sdc``                    3,369      constraints of mode func
``hussar_eca_shift.sdc``                   2,794      constraints of mode shift
``latency.txt``                            586        latency from the twelve testbench runs
``clones.rst``                             11,148     record of the register copies
``spares.txt``                             228,073    every spare and tie cell, the six used ones marked
``eco1_record.txt``                        1,153      used spares, replaced gates, changed nets, masks
``manifest.txt``                           1,935      list of the files, release, commit and run
========================================== ========== =============================================

The same run also wrote 1.3's hand-off views into ``build/handoff``, named
release 1.3, with the sizes of run 023.
