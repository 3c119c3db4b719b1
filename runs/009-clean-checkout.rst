Run 009: sign-off from a clean checkout
=======================================

``make signoff SIGNOFF_FULL=build/signoff/clean`` ran in a fresh clone of
commit ``66c661a`` with an empty build folder, from synthesis to GDS and
through the whole sign-off run and the project's checks, in 23.6 minutes on
8 threads. It confirms run 008, which had reused the stage databases of the
working tree.

::

    SIGNOFF PASS hussar_eca: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The figures equal those of run 008 (setup +0.722 ns, hold +0.113 ns, 85.28 mW,
0.0685% IR drop, 40,817 placed cells), and the record check found every
figure within its bound of ``runs/signoff.csv``. The lock check did not apply
in the clone, because the locked limits were not laid beside it; the landing
run compares them.
