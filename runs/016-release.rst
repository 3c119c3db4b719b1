Run 016: release 1.1 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run016-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``62a0be7`` with an empty build folder, from
synthesis to GDS, then through the whole sign-off run with the release bars,
the hand-off views and their plain timing, and the project's layout, scan and
four-state checks. The clone stood beside the specification's locked limits,
as the working checkout does, so the ``lock`` check was judged, where run 013
had left it not applicable. It took 13.4 minutes on 8 threads. It was made
without ``--record``, so ``record`` was judged against the figures of run 015.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 102 s
    PASS  rtl          7 of 7 items passed, 395 s
    PASS  drc          3 of 3 items passed, 396 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       17 of 17 items passed, 135 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The final DEF and the synthesized netlist have the same hashes as in run 015,
and every figure of the report equals run 015's but the simulator's run time.
The GDS differs in its bytes only, since the merge writes a new time stamp,
and the ``drc`` check found it equal to the database. A release run of more
than 10,000 cells leaves out the kit's extra DRC rules (590 rules in place of
862). Run 015 ran all 862 on the same layout with no marker.

The hand-off views were built from this build, and their manifest names
release 1.1, commit ``62a0be7`` and this run, with the verdict PASS. Sizes in
bytes:

========================================== ========== =============================================
File                                       Bytes      Content
========================================== ========== =============================================
``hussar_eca.gds``                         54,341,800 merged layout of the block
``hussar_eca.lef``                         36,250     abstract
``hussar_eca.v``                           8,352,615  final netlist
``hussar_eca.pg.v``                        11,372,125 final netlist with supplies, for LVS
``hussar_eca_slow_1p08V_125C_max_rc.spef`` 44,732,923 parasitics at maximum RC, slow
``hussar_eca_fast_1p32V_m40C_min_rc.spef`` 44,732,923 parasitics at minimum RC, fast
``hussar_eca_func_slow_1p08V_125C.lib``    292,044    timing model, mode func, slow
``hussar_eca_func_fast_1p32V_m40C.lib``    288,650    timing model, mode func, fast
``hussar_eca_shift_slow_1p08V_125C.lib``   291,925    timing model, mode shift, slow
``hussar_eca_shift_fast_1p32V_m40C.lib``   288,576    timing model, mode shift, fast
``hussar_eca_func.sdc``                    3,395      constraints of mode func
``hussar_eca_shift.sdc``                   2,812      constraints of mode shift
``latency.txt``                            486        latency from the testbench runs
``clones.rst``                             12,333     record of the register copies
``manifest.txt``                           1,661      list of the files, release, commit and run
========================================== ========== =============================================

The plain timing of the views, with the kit's cell Liberty, gave the same
slack as on run 015's build (slack in ns, difference in ps)::

    mode   corner              setup sign-off   diff       hold sign-off   diff
    func   slow_1p08V_125C    0.7504   0.9699 -219.5     0.2607   0.3043  -43.6
    func   fast_1p32V_m40C    2.6597   2.6691   -9.4     0.0713   0.0992  -27.9
    shift  slow_1p08V_125C   14.4521  14.4804  -28.3     0.2608   0.3044  -43.6
    shift  fast_1p32V_m40C   17.8861  17.9009  -14.8     0.0713   0.0992  -27.9
