Run 040: derivative C128 with the pointer copy in its RTL, record
==================================================================

The review of release 1.6 found the ``[[retimed]]`` entry for
``u_back.u_egress.tail`` untrue: nothing retimed that register. The layout's
clone stage copied ``tail[1]``, and the sign-off's RTL comparison could not
pair that copy. The cause was the scan chain, not the pointer's own loads:
after synthesis ``tail[1]`` drives four gates, but it sat just before
``advance`` in a chain, and each of ``advance``'s 17 layout copies takes the
scan input of its source, so ``tail[1]`` reached 22 sinks and the stage split
it 20 and 2.

The fix is in the derivative's RTL (``c128/rtl/eca_egress.sv``). The entry
enables decode a copy of the write pointer, ``tail_copy``, with the same reset
and next state, so the pointer itself feeds only its next state. The flop
before ``advance`` in the chain is now ``buffered[1]``, with 3 gates and 17
scan inputs, exactly 20, and is not copied.

====================================== ========================= =========================
Figure                                 Run 038                   Run 040
====================================== ========================= =========================
Sinks of ``tail[1]`` at the clone      22, copied 20 and 2       4, not copied
stage, of its copy                                               ``tail_copy[1]`` 5, not
                                                                 copied
Flops copied, copies                   83, 228 in four passes    83, 210 in three passes
``[[retimed]]`` entries                1                         none
RTL comparison                         6879 of 6949 registers    6856 of 6934 registers
                                       proved, 70 points random  proved, 78 points random
Setup, slow / hold, fast               +0.611 / +0.117 ns        +0.418 / +0.073 ns
Mutants                                27 of 30, 19 of 20        28 of 30, 19 of 20
DRC rules, markers                     862, 0                    862, 0
Power                                  107.04 mW                 107.07 mW
====================================== ========================= =========================

The change of the RTL draws a new synthesis and layout. The worst setup path
moved to the calibration memory's read register into the in-phase product
sum, +0.418 ns at slow, and the worst hold to a scan input in ingress,
+0.073 ns at fast. The pointer's own paths kept +5.10 ns of setup and
+0.18 ns of hold or more.

No other sign-off run or landing check ran beside the run's mutation step,
only two short timing sessions of 4 threads, so every proof finished: one
mutant was proved equivalent and drawn again, and 28 of 30
were caught, with 1.3's three survivors. The stall record of the four sweeps
(``make c128-stall-record``) passed on the same tree, and ``make
c128-stall-record-fails`` failed as it must.

Unchecked: density and fill, as for every part. The fix rests on the scan
order: whatever flop precedes ``advance`` in a chain can keep only 3 of its
own loads before the clone stage copies it, and a later layout could put a
register there again whose copy the comparison cannot pair.
