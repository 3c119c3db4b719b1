Run 019: release 1.2 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run019-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``0663453`` with an empty build folder, from
synthesis to GDS, then through the whole sign-off run with the release bars,
the hand-off views and their plain timing, and the project's layout, scan and
four-state checks. The clone stood beside the specification's locked limits
and the locked testbench, so the ``lock`` check compared both. It took 13.6
minutes on 8 threads, without ``--record``, so ``record`` was judged against
the figures of run 018.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 98 s
    PASS  rtl          7 of 7 items passed, 350 s
    PASS  drc          3 of 3 items passed, 408 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       17 of 17 items passed, 145 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The synthesized netlist and the final DEF have the same hashes as in run 018,
and every figure of the report equals run 018's but the simulator's run time.
A release run of more than 10,000 cells leaves out the kit's extra DRC rules
(590 rules in place of 862), and run 018 ran all 862 on the same layout with
no marker. The release bars leave out the extra bench, so the ``phases`` run
did not count here. It passed in ``make ci`` on the same commit.

The hand-off views were built from this build, and their manifest names
release 1.2, commit ``0663453`` and this run, with the verdict PASS. Sizes in
bytes:

========================================== ========== =============================================
File                                       Bytes      Content
========================================== ========== =============================================
``hussar_eca.gds``                         52,848,172 merged layout of the block
``hussar_eca.lef``                         36,066     abstract
``hussar_eca.v``                           8,201,475  final netlist
``hussar_eca.pg.v``                        11,221,387 final netlist with supplies, for LVS
``hussar_eca_slow_1p08V_125C_max_rc.spef`` 43,885,413 parasitics at maximum RC, slow
``hussar_eca_fast_1p32V_m40C_min_rc.spef`` 43,885,413 parasitics at minimum RC, fast
``hussar_eca_func_slow_1p08V_125C.lib``    288,220    timing model, mode func, slow
``hussar_eca_func_fast_1p32V_m40C.lib``    286,753    timing model, mode func, fast
``hussar_eca_shift_slow_1p08V_125C.lib``   289,067    timing model, mode shift, slow
``hussar_eca_shift_fast_1p32V_m40C.lib``   287,545    timing model, mode shift, fast
``hussar_eca_func.sdc``                    3,447      constraints of mode func
``hussar_eca_shift.sdc``                   2,848      constraints of mode shift
``latency.txt``                            486        latency from the testbench runs
``clones.rst``                             11,169     record of the register copies
``manifest.txt``                           1,661      list of the files, release, commit and run
========================================== ========== =============================================

The plain timing of the views, with the kit's cell Liberty, gave the same
slack as on run 018's build (slack in ns, difference in ps)::

    mode   corner              setup sign-off   diff       hold sign-off   diff
    func   slow_1p08V_125C    0.8034   0.8629  -59.5     0.2563   0.3296  -73.3
    func   fast_1p32V_m40C    2.6352   2.6459  -10.7     0.0672   0.1040  -36.8
    shift  slow_1p08V_125C   13.9296  13.9629  -33.3     0.2563   0.3296  -73.3
    shift  fast_1p32V_m40C   17.6643  17.6816  -17.3     0.0672   0.1040  -36.8

Against release 1.1's abstract, the LEF has the same 95 pins with the same
shapes and layers and the same obstructions. Only the antenna figures of 54
pins differ, and ``scan_in[0]`` and ``test_mode`` now carry a diode inside
the block (the integration notes, section Checks left to the chip).
