Run 013: release 1.0 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run013-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``ff9fd3d`` with an empty build folder, from
synthesis to GDS, then through the whole sign-off run with the release bars,
the hand-off views and their plain timing, and the project's layout, scan and
four-state checks. It took 12.5 minutes on 8 threads. It was made without
``--record``, so the ``record`` check was judged against the figures that run
012 wrote.

::

    SIGNOFF FAIL hussar_eca (not signed off): 29 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels
    FAIL  rtl          6 of 7 items passed: 495 differences from the RTL in 64 random runs of 20000 cycles
    PASS  faults       14 of 14 items passed, 139 s
    PASS  record       22 of 22 items passed
    equivalence: the placed netlist equals the RTL with scan_en and test_mode at 0
    handoff_latency: 9 runs, latency 37 cycles
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

Every figure equals run 012: setup +0.708 ns at slow, hold +0.105 ns at fast,
shift setup +14.08 ns, 85.07 mW, 0.197% IR drop, 40,589 placed cells, DRC 0,
LVS clean. The only failure is the random-run item of the RTL comparison,
which stands in ``signoff/pending`` as a fault of the sign-off command (run
011). A release run takes no pending row, so it counts that item as failed
and the verdict is SIGNOFF FAIL rather than OPEN. The lock check did not
apply in the clone, since the locked limits were not laid beside it; the
landing run compares them.

The plain timing of the hand-off views gave the same table as in run 012, and
the hand-off folder held these views:

========================================== ========== =====================================
File                                       Bytes      Content
========================================== ========== =====================================
``hussar_eca.gds``                         53,788,890 merged layout
``hussar_eca.lef``                         36,933     abstract
``hussar_eca.v``                           8,329,407  final netlist
``hussar_eca.pg.v``                        11,335,399 netlist with VDD and VSS, for LVS
``hussar_eca_slow_1p08V_125C_max_rc.spef`` 45,157,645 parasitics at maximum RC
``hussar_eca_fast_1p32V_m40C_min_rc.spef`` 45,157,645 parasitics at minimum RC
``hussar_eca_func_slow_1p08V_125C.lib``    298,515    timing model, func, slow
``hussar_eca_func_fast_1p32V_m40C.lib``    299,878    timing model, func, fast
``hussar_eca_shift_slow_1p08V_125C.lib``   298,517    timing model, shift, slow
``hussar_eca_shift_fast_1p32V_m40C.lib``   299,821    timing model, shift, fast
``hussar_eca_func.sdc``                    3,382      constraints, func
``hussar_eca_shift.sdc``                   2,803      constraints, shift
``latency.txt``                            486        latency of the nine testbench runs
``clones.rst``                             12,631     record of the register copies
``manifest.txt``                           1,647      the list above, commit ``ff9fd3d``
                                                      and run 013
========================================== ========== =====================================
