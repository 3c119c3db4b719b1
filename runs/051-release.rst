Run 051: release run of release 1.8
===================================

The release run signs off the three parts of release 1.8 from a clean clone
of commit ``e512605`` in ``/work/release-1.8-051``, with an empty build folder
and the locked limits and testbench beside it. After the trees were built once,
the three part targets ran side by side, five threads each: ``make
signoff-p140``, ``signoff-g166`` and ``signoff-c128`` with
``SIGNOFF_FULL=build/signoff/run051 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``.
The longest took 22 minutes.

=================== ======================= ============== ========================= ===================
Part                Verdict                 DRC rules      Final DEF and netlist     Manifest
=================== ======================= ============== ========================= ===================
``hussar_eca``      PASS, 32 checks         590, 0         ``1c4f755e``/``558ea03d`` 1.8
``hussar_eca_166``  PASS, 32 checks         590, 0         ``cd1f6415``/``8282668b`` 1.8/hussar_eca_166
``hussar_eca_c128`` PASS, 31 checks         590, 0         ``54597cb2``/``fbbaa173`` 1.8/hussar_eca_c128
=================== ======================= ============== ========================= ===================

Each verdict has ``lock`` and ``record`` among its passed checks: the locked
files equal the project's, and the run's figures lie within 2% of the rows
that run 050 wrote. The final DEF and netlist of each part (SHA-256 above)
equal those of run 050's layouts byte for byte. The hand-off views, their
plain timing, the paths from ``scan_en`` and its failing case, the layout,
spare, scan, four-state and reset checks passed for each part, and each
manifest names commit ``e512605`` and run 051.

The release bars run 590 of the 862 DRC rules, and run 050 ran all of them on
the same layouts. Run 049 had released commit ``aed6ac2`` before the reset
tree's change, and its layouts are those of runs 047 and 048.
