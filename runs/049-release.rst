Run 049: release run of release 1.8
===================================

The release run signs off the three parts of release 1.8 from a clean clone
of commit ``aed6ac2`` in ``/work/release-1.8-049``, with an empty build folder
and the locked limits and testbench beside it. The three part targets ran side
by side, five threads each, ``make signoff-p140``, ``signoff-g166`` and
``signoff-c128`` with ``SIGNOFF_FULL=build/signoff/run049
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``, after the trees were built once. The
longest took 19 minutes.

=================== ======================= ============== ======================== ================
Part                Verdict                 DRC rules      Final DEF and netlist    Manifest
=================== ======================= ============== ======================== ================
``hussar_eca``      PASS, 32 checks         590, 0         equal to run 047's       1.8
``hussar_eca_166``  PASS, 32 checks         590, 0         equal to run 047's       1.8/hussar_eca_166
``hussar_eca_c128`` PASS, 31 checks         590, 0         equal to run 048's       1.8/hussar_eca_c128
=================== ======================= ============== ======================== ================

Each verdict has ``lock`` and ``record`` among its passed checks: the locked
files equal the project's, and the run's figures lie within 2% of the rows
that runs 047 and 048 wrote. The final DEF and netlist of each part have the
SHA-256 of the recorded layout (``4f4bc4a8``/``4492671c`` for the 140 MHz
part, ``3bcb928e``/``593719b2`` for the grade, ``2abdb859``/``91343022`` for
C128). The hand-off views, their plain timing, the paths from ``scan_en`` and
its failing case, the layout, spare, scan, four-state and reset checks passed
for each part, and each manifest names commit ``aed6ac2`` and run 049.

The release bars run 590 of the 862 DRC rules, and runs 047 and 048 ran all of
them on the same layouts.
