Run 001: trial synthesis and window size
========================================

The first synthesis of the whole RTL was made at each window size, with the
project's synthesis script at the slow corner and 7.14 ns, from commit
``ee428ec`` with only ``WINDOW_COILS`` changed. Cell counts include the eight
macros and the 64 clock gates.

===== ======== ========== ============ =====================
W     Cells    Registers  Area (um2)   Estimated slack (ns)
===== ======== ========== ============ =====================
3     33,063   6,450      1,320,181    +0.06
5     34,235   6,906      1,349,785    +0.03
7     36,967   7,362      1,393,812    +0.06
9     38,325   7,816      1,424,076    +0.02
===== ======== ========== ============ =====================

The macros' input pins also need hold cells once the clock tree is built. At
most one per pin is needed on the pins that are not tied: 139 on each of the
calibration and mixing memories, 75 on each line-buffer bank and 50 on each
high-pass memory, so about 680 in all. That gives about 33,700 cells at
``W = 3`` and 34,900 at ``W = 5``. Every size is above 32,000, so the nearest
is ``W = 3``, and ``WINDOW_COILS`` is set to 3. The latency at ``W = 3`` is 37
cycles against a bound of 48, and one line still leaves every 257 cycles.

The slack is synthesis's own estimate of the layout. It stops improving once
the clock is met, so it does not show how much room each stage has; the
placed timing is the first real measure.
