Run 023: release 1.3 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run023-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``95a4428`` with an empty build folder, from
synthesis to GDS, then through the whole sign-off run with the release bars,
the hand-off views and their plain timing, and the project's layout, spare,
scan and four-state checks. The clone stood beside the specification's locked
limits and the locked testbench, so the ``lock`` check compared both. It took
12.7 minutes on 8 threads, without ``--record``, so ``record`` was judged
against the figures of run 022.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 66 s
    PASS  frozen       5 of 5 items passed, 96 s
    PASS  rtl          7 of 7 items passed, 325 s
    PASS  lvs          11 of 11 items passed, 365 s
    PASS  drc          3 of 3 items passed, 383 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       18 of 18 items passed, 131 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The synthesized netlist, the final DEF and the final netlist have the same
hashes as in run 022, and every figure of the report equals run 022's but the
simulator's run time, so the routed layout of 1.3 is rebuilt exactly from its
commit. A release run of more than 10,000 cells leaves out the kit's extra DRC
rules (590 rules in place of 862), and run 022 ran all 862 on the same layout
with no marker. The release bars leave out the extra bench, so the ``phases``
runs did not count here. They passed in ``make ci`` on the same commit.

The hand-off views were built from this build, and their manifest names
release 1.3, commit ``95a4428`` and this run, with the verdict PASS. Sizes in
bytes:

========================================== ========== =============================================
File                                       Bytes      Content
========================================== ========== =============================================
``hussar_eca.gds``                         54,053,910 merged layout of the block
``hussar_eca.lef``                         38,967     abstract
``hussar_eca.v``                           8,325,701  final netlist
``hussar_eca.pg.v``                        11,355,573 final netlist with supplies, for LVS
``hussar_eca_slow_1p08V_125C_max_rc.spef`` 44,466,719 parasitics at maximum RC, slow
``hussar_eca_fast_1p32V_m40C_min_rc.spef`` 44,466,719 parasitics at minimum RC, fast
``hussar_eca_func_slow_1p08V_125C.lib``    299,974    timing model, mode func, slow
``hussar_eca_func_fast_1p32V_m40C.lib``    298,649    timing model, mode func, fast
``hussar_eca_shift_slow_1p08V_125C.lib``   300,656    timing model, mode shift, slow
``hussar_eca_shift_fast_1p32V_m40C.lib``   299,359    timing model, mode shift, fast
``hussar_eca_func.sdc``                    3,369      constraints of mode func
``hussar_eca_shift.sdc``                   2,794      constraints of mode shift
``latency.txt``                            486        latency from the testbench runs
``clones.rst``                             11,148     record of the register copies
``spares.txt``                             186,070    every spare and tie cell with its location
``manifest.txt``                           1,793      list of the files, release, commit and run
========================================== ========== =============================================

The plain timing of the views, with the kit's cell Liberty, gave the same
slack as on run 022's build (slack in ns, difference in ps)::

    mode   corner              setup sign-off   diff       hold sign-off   diff
    func   slow_1p08V_125C    0.7167   0.9335 -216.9     0.2860   0.3359  -49.9
    func   fast_1p32V_m40C    2.6565   2.6573   -0.7     0.0585   0.0964  -37.9
    shift  slow_1p08V_125C   16.8176  16.8376  -20.0     0.2860   0.3359  -49.9
    shift  fast_1p32V_m40C   18.7285  18.7382   -9.7     0.0585   0.0964  -37.9

Against release 1.2's abstract, the LEF has the same 95 pins with the same
shapes and layers and the same obstructions. Only the antenna figures of 74
pins differ: ``scan_in[6]`` now carries a diode inside the block, and
``scan_in[0]`` and ``test_mode`` no longer do (the integration notes, section
Checks left to the chip). The LEF grew by 2901 bytes with the longer antenna
lists.
