Run 046: release 1.7 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run046-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``7db4ae0`` with an empty build folder, beside
the specification's locked limits and the locked testbench. It built and
signed off release 1.3 in ``hussar_eca``, late change 1 on that layout in
``hussar_eca_eco1``, speed grade 166 in ``hussar_eca_166``, derivative C128 in
``hussar_eca_c128`` and late change 2 on late change 1's layout in
``hussar_eca_eco2``, each with the release bars, its hand-off views and their
plain timing, and the project's layout, spare, scan, four-state and reset
checks. ``record`` was judged against run 022 for 1.3, run 025 for late change
1, run 031 for the grade, run 040 for the derivative and run 045 for late
change 2. Last, ``make frozen-sources frozen-sources-g166`` compared 1.3's
sources with 1.4's commit ``d3ae7c1`` and the grade's with 1.5's commit
``1438fa1``. The whole target took 120 minutes on 8 threads.

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       12 of 12 items passed, 227 s
    SIGNOFF PASS hussar_eca_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS hussar_eca_166: 32 passed; not applicable: rebuilt, levels
    clone proof: the copies keep the function from the reset
    clone proof: fails on a copy with a wrong data input, as it must
    SIGNOFF PASS hussar_eca_c128: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 216 s
    PASS  faults       12 of 12 items passed, 118 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_eco2: 32 passed; not applicable: rebuilt, levels
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output
    reset tree: recovery +4.542 ns at slow, +5.936 at fast; removal +1.092 at slow, +0.403 at fast
    frozen sources: rtl constraints 'flow/*.tcl' 'flow/*.py' 'flow/*.sh' 'flow/*.mk' design.json tools/synth.tcl eco/eco1 equal d3ae7c1
    frozen sources: grade166 signoff/hussar_eca_166.toml signoff/hussar_eca_166.limits.toml scripts/grade_tree.py equal 1438fa1

Every final layout of the run equals the one it was recorded from, so each
part rebuilds exactly from the release commit:

============= ====== ================ ================
Part          Run    Final DEF        Final netlist
============= ====== ================ ================
Release 1.3   022    ``410c23061b21`` ``0cfe9681e418``
ECO 1 (1.4)   025    ``0dbe79d36510`` ``83c747c2d90d``
Grade 166     031    ``2ee3772fa618`` ``4a8098495d47``
C128          040    ``15965f131e4b`` ``d97617a79ed2``
ECO 2 (1.7)   045    ``b34497789bb9`` ``d7038b2e443f``
============= ====== ================ ================

The hashes are the first twelve digits of SHA-256. The hand-off manifests
name release ``1.7`` for late change 2 and ``1.7/hussar_eca_c128`` for the
derivative, commit ``7db4ae0`` and this run. The plain timing of late change
2's views with the kit's Liberty is +0.078 ns of setup at slow and +0.052 ns
of hold at fast in mode ``func``, as in run 045. The release bars leave out the
kit's extra DRC rules (590 rules in place of 862) and the extra bench. Runs
040 and 045 ran all 862 rules on the same derivative and ECO layouts with no
marker, as runs 022, 025 and 031 did for the other three.
