Run 002: placement at W = 3
===========================

The flow ran from synthesis to detailed placement on commit ``3949c66``
(``make ci-flow place picture``, 8 threads, 41 s). Clocks are ideal, since
there is no tree yet, and the timing is at the slow corner with the scan
flops, the clock gates, 5% OCV and the 0.2 ns setup uncertainty in.

==================================== ==========================
Figure                               Value
==================================== ==========================
core                                 2232.48 x 1115.10 um
die                                  2252.64 x 1137.78 um
utilization at the floorplan         53.0%
utilization after detailed placement 59.4%
scan flops                           6,450 in eight chains of 806 or 807
worst setup slack, func, slow        +0.965 ns
total negative slack, func           0
worst setup slack, shift, slow       +14.056 ns
worst hold slack, both modes         +0.101 ns (before any clock tree)
hold buffers                         421
==================================== ==========================

The worst register path is the calibration table's read path, from the
macro's clock pin to the read register at its pins, with 5.443 ns of
clock-to-output. The clock tree will clock the macros about 0.8 ns early,
which widens this path by the same amount. The worst logic path runs inside
the high-pass state update (``base`` to ``state_next``, +0.995 ns). The
recovery paths from the reset synchronizer to the interpolation weights keep
+1.14 ns through a reset tree that placement buffered.

The equivalence check proved the placed, stitched netlist equal to the RTL
with ``scan_en`` and ``test_mode`` at 0, and the early sign-off run passed
its lock, sdc, constrained and exceptions checks. The floorplan check passed
143 items on the global placement.

Hold is repaired here against ideal clocks only, and it has to be redone
after the tree. Repair also added 1,639 tie cells, one per tied input pin,
which the next runs should look at. This meets the target of a placed worst
setup slack within 5% of the period (-0.36 ns or better).
