Run 039: release 1.6 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run039-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``8b7b8d6`` with an empty build folder, beside
the specification's locked limits and the locked testbench. It built and
signed off release 1.3 in ``hussar_eca``, the ECO of late change 1 on that
layout in ``hussar_eca_eco1``, speed grade 166 in its own tree in
``hussar_eca_166`` and derivative C128 in its own tree in
``hussar_eca_c128``, each with the release bars, its hand-off views and their
plain timing, and the project's layout, spare, scan, four-state and reset
checks. ``record`` was judged against run 022 for 1.3, run 025 for the ECO,
run 031 for the grade and run 038 for the derivative. Last, ``make
frozen-sources frozen-sources-g166`` compared 1.3's sources with 1.4's commit
``d3ae7c1`` and the grade's with 1.5's commit ``1438fa1``. The whole target
took 78 minutes on 8 threads.

::

    PASS  faults       18 of 18 items passed, 202 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       12 of 12 items passed, 199 s
    PASS  faults       8 of 8 items passed, 63 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_eco1: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       5 of 5 items passed, 159 s
    PASS  faults       9 of 9 items passed, 67 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_166: 32 passed; not applicable: rebuilt, levels
    clone proof: the copies keep the function from the reset
    clone proof: fails on a copy with a wrong data input, as it must
    PASS  drc          3 of 3 items passed, 728 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       11 of 11 items passed, 70 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_c128: 31 passed; not applicable: frozen, rebuilt, levels
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1042 beats in, 435 beats out, no unknown control output
    reset tree: recovery +4.767 ns at slow, +6.006 at fast; removal +1.070 at slow, +0.384 at fast
    frozen sources: rtl constraints 'flow/*.tcl' 'flow/*.py' 'flow/*.sh' 'flow/*.mk' design.json tools/synth.tcl eco/eco1 equal d3ae7c1
    frozen sources: grade166 signoff/hussar_eca_166.toml signoff/hussar_eca_166.limits.toml scripts/grade_tree.py equal 1438fa1

Every final layout of the run equals the one it was recorded from, so each
part rebuilds exactly from the release commit:

============= ====== ================ ================
Part          Run    Final DEF        Final netlist
============= ====== ================ ================
Release 1.3   022    ``410c23061b21`` ``0cfe9681e418``
ECO (1.4)     025    ``0dbe79d36510`` ``83c747c2d90d``
Grade 166     031    ``2ee3772fa618`` ``4a8098495d47``
C128          038    ``5afec2d9e326`` ``d9a25f37d182``
============= ====== ================ ================

The hashes are the first twelve digits of SHA-256. The release bars leave out
the kit's extra DRC rules (590 rules in place of 862) and the extra bench.
Run 038 ran all 862 rules on the same derivative layout with no marker, as
runs 022, 025 and 031 did for the other three.

The grade's tree is built from the repository's build files as well, and of
those the make file, ``scripts/power_budget.py`` (which now reads the case a
run names) and ``tools/README.rst`` changed after ``1438fa1``, and scripts of
the derivative were added. None of them takes part in the grade's build, and
its layout came out byte for byte as run 031's.

The derivative's hand-off views were built from this build, and their
manifest names release ``1.6/hussar_eca_c128``, commit ``8b7b8d6`` and the
sign-off folder ``run039-full``, with the verdict PASS. Their plain timing
with the kit's Liberty equals run 038's: +0.561 ns of setup at slow and
+0.085 ns of hold at fast in mode ``func``, 50 ps and 32 ps below the
sign-off. The sign-off's mutants caught 28 of 30 in this run, the
occupancy mutant proved equivalent as in the function run. Sizes in bytes:

=============================================== ========== ==============================================
File                                            Bytes      Content
=============================================== ========== ==============================================
``hussar_eca_c128.gds``                         59,983,020 merged layout of the block
``hussar_eca_c128.lef``                         38,004     abstract
``hussar_eca_c128.v``                           9,773,862  final netlist
``hussar_eca_c128.pg.v``                        13,559,086 final netlist with supplies, for LVS
``hussar_eca_c128_slow_1p08V_125C_max_rc.spef`` 48,188,690 parasitics at maximum RC, slow
``hussar_eca_c128_fast_1p32V_m40C_min_rc.spef`` 48,188,690 parasitics at minimum RC, fast
``hussar_eca_c128_func_slow_1p08V_125C.lib``    280,355    timing model, mode func, slow
``hussar_eca_c128_func_fast_1p32V_m40C.lib``    282,366    timing model, mode func, fast
``hussar_eca_c128_shift_slow_1p08V_125C.lib``   281,008    timing model, mode shift, slow
``hussar_eca_c128_shift_fast_1p32V_m40C.lib``   283,093    timing model, mode shift, fast
``hussar_eca_c128_func.sdc``                    3,304      constraints of mode func
``hussar_eca_c128_shift.sdc``                   2,749      constraints of mode shift
``latency.txt``                                 581        latency from the testbench runs (37)
``clones.rst``                                  12,353     the derivative's record of the register copies
``spares.txt``                                  232,723    every spare and tie cell
``manifest.txt``                                1,899      list of the files, release, commit and run
=============================================== ========== ==============================================

The same run wrote 1.3's hand-off views into ``build/handoff``, named release
1.3, the ECO's into ``build/eco1/handoff``, named release 1.4, and the grade's
into ``build/g166/build/handoff``, named release ``1.5/hussar_eca_166``.
