Run 034: release 1.5 from a clean checkout
==========================================

``make signoff SIGNOFF_FULL=build/signoff/run034-full SIGNOFF_FLAGS=--release``
ran in a fresh clone of commit ``1438fa1`` with an empty build folder, beside
the specification's locked limits and the locked testbench. It built release
1.3 from synthesis to GDS and signed it off in ``hussar_eca``, built the ECO
of late change 1 on that layout and signed it off in ``hussar_eca_eco1``, and
built speed grade 166 in its own tree and signed it off in
``hussar_eca_166``, each with the release bars, its hand-off views and their
plain timing, and the project's layout, spare, scan, four-state and reset
checks. ``record`` was judged against run 022 for 1.3, run 025 for the ECO and
run 031 for the grade. Last, ``make frozen-sources`` compared 1.3's sources
with 1.4's commit ``d3ae7c1``. The whole target took 53 minutes on 8 threads.

::

    PASS  frozen       5 of 5 items passed, 141 s
    PASS  faults       18 of 18 items passed, 237 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       12 of 12 items passed, 211 s
    PASS  faults       8 of 8 items passed, 50 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_eco1: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       5 of 5 items passed, 144 s
    PASS  drc          3 of 3 items passed, 554 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       9 of 9 items passed, 68 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hussar_eca_166: 32 passed; not applicable: rebuilt, levels
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 856 beats out, no unknown control output
    reset tree: recovery +3.310 ns at slow, +4.752 at fast; removal +1.255 at slow, +0.449 at fast
    frozen sources: rtl constraints 'flow/*.tcl' 'flow/*.py' 'flow/*.sh' 'flow/*.mk' design.json tools/synth.tcl eco/eco1 equal d3ae7c1

Every final layout of the run equals the one it was recorded from, so each
part rebuilds exactly from the release commit:

============= ====== ================ ================
Part          Run    Final DEF        Final netlist
============= ====== ================ ================
Release 1.3   022    ``410c23061b21`` ``0cfe9681e418``
ECO (1.4)     025    ``0dbe79d36510`` ``83c747c2d90d``
Grade 166     031    ``2ee3772fa618`` ``4a8098495d47``
============= ====== ================ ================

The hashes are the first twelve digits of SHA-256. The release bars leave out
the kit's extra DRC rules (590 rules in place of 862) and the extra bench.
Run 031 ran all 862 rules on the same grade layout with no marker, as runs
022 and 025 did for 1.3 and the ECO.

The grade's hand-off views were built from this build, and their manifest
names release ``1.5/hussar_eca_166``, commit ``1438fa1`` and the grade's
sign-off folder ``run034-full``, with the verdict PASS. Their plain timing
with the kit's Liberty equals run 031's: +0.232 ns of setup at slow and
+0.076 ns of hold at fast in mode ``func``, 205 ps and 34 ps below the
sign-off. Sizes in bytes:

========================================== ========== =============================================
File                                       Bytes      Content
========================================== ========== =============================================
``hussar_eca.gds``                         56,228,494 merged layout of the block
``hussar_eca.lef``                         39,178     abstract
``hussar_eca.v``                           8,671,716  final netlist
``hussar_eca.pg.v``                        11,743,324 final netlist with supplies, for LVS
``hussar_eca_slow_1p08V_125C_max_rc.spef`` 46,296,585 parasitics at maximum RC, slow
``hussar_eca_fast_1p32V_m40C_min_rc.spef`` 46,296,585 parasitics at minimum RC, fast
``hussar_eca_func_slow_1p08V_125C.lib``    299,038    timing model, mode func at 6.0 ns, slow
``hussar_eca_func_fast_1p32V_m40C.lib``    297,046    timing model, mode func at 6.0 ns, fast
``hussar_eca_shift_slow_1p08V_125C.lib``   299,456    timing model, mode shift, slow
``hussar_eca_shift_fast_1p32V_m40C.lib``   297,558    timing model, mode shift, fast
``hussar_eca_func.sdc``                    3,542      constraints of mode func, ``clk`` at 6.0 ns
``hussar_eca_shift.sdc``                   2,902      constraints of mode shift
``latency.txt``                            581        latency from the testbench runs (40)
``clones.rst``                             10,610     the grade's record of the register copies
``spares.txt``                             186,070    every spare and tie cell
``manifest.txt``                           1,812      list of the files, release, commit and run
========================================== ========== =============================================

The same run wrote 1.3's hand-off views into ``build/handoff``, named release
1.3, and the ECO's into ``build/eco1/handoff``, named release 1.4, with the
sizes of runs 023 and 026.

Two release runs came before this one and passed in the same way, with the
same hashes. In run 032, on commit ``f7e356a``, the grade's hand-off carried
1.3's ``clones.rst``, since that view was copied from 1.3's files. Commit
``8131903`` gave the grade its own record (72 flops copied into 160 clones),
and run 033 on that commit handed it off. Run 033's ``make frozen-sources``
compared 1.3's Tcl, Python and shell scripts of the flow but not its make
include ``flow/flow.mk``, which had changed after release 1.4 in its rebuild
check alone. Commit ``1438fa1`` put that file back to the bytes of
``d3ae7c1``, added it to the compared files and moved the ECO's rebuild into
``make rebuild-check-eco1``. That target, run on the build of run 033 with
``REBUILD_COMMIT=1438fa1``, rebuilt both layouts from that commit alone in
two minutes and found their DEF and netlists equal to those of the run.

The landing checks (``bash .ci/run`` with an empty ``HOME``) passed on a clean
clone of ``1438fa1``, 7 of 7 steps in 9 minutes.
