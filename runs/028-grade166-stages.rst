Run 028: the grade's stages, margins and chain ends
===================================================

The first attempt at the grade put in the three RTL stages of the plan
(section Speed grade 166), which took the latency from 37 to 40, and three
stage scripts of its own: setup repaired to 0.3 ns past zero at placement and
after the clock tree and to 0.25 ns on extracted wires, and each scan chain
ended on the free flop nearest its ``scan_out`` pin. Run 028 is its whole
sign-off (``make signoff-g166 SIGNOFF_FULL=build/signoff/g166-trial``) on the
files of commits ``df41955`` and ``d115729``, in ``build/g166``. The stage
scripts were first tried alone on 1.4's RTL in a build of their own
(``build/g166-try``), judged by the sign-off's slack check only.

What the runs showed
--------------------

The margins alone took the sign-off's setup slack of 1.4's RTL from +0.071 to
+0.514 ns, and the plain timing of the hand-off views with the kit's Liberty
to +0.311 ns. The chain ends moved the worst output from ``scan_out[5]``
(+0.659 ns) to ``err_frame`` (+1.015 ns).

With the stages in, the sign-off passed 30 checks, all 862 DRC rules among
them, and failed only ``record``, since the grade had no rows yet. But the
project's own checks after it found two faults, and the worst path was again
the calibration memory's read register::

    setup/func/slow_1p08V_125C 0.18881 ns, u_front.u_calibration.u_cal_ram.read_data[12]$_DFF_P_/Q
        to u_front.u_calibration.u_quadrature.product_a_sum[19]$_DFF_P_/D
    Corner  Sinks        Pins   Least    Mean    Most    Skew
    slow    registers    6856   2.288   2.339   2.415   0.127
    fast    registers    6856   0.935   0.971   1.036   0.101
    SCAN FAIL: chain lengths 831 to 838 are not balanced

- The mean register insertion was 2.339 ns at slow and 0.971 ns at fast,
  0.456 and 0.135 ns above 1.3's, against finding DR32's 0.1 ns. The project's
  clock-stage report showed the cause at the root: the tree builder had taken
  ``sg13g2_buf_4`` for the first two cells, which drive 740 and 330 um of
  wire, so the second level arrived at 0.736 ns where 1.3's does at 0.339 ns.
  No skew figure shows a slow root, since it delays every sink alike. The
  grade's clock tree stage now names ``sg13g2_buf_16`` as the root cell.
- The stitch took each chain's end from wherever the walk of the rows had
  put it, so the chains lost or gained flops. The walk is now cut into equal
  chains without the chosen ends, and each end joins its chain last.
- The read register is the smallest scan flop, at the memory's pins, and it
  drives the coefficient's buffer tree to 32 Booth selects in two product
  sums (125 fF, 0.87 ns). The new stages do not touch this first stage, and
  the repair stopped short of its margin there, as further sizing cost more
  area than its rule allows. It was left as it is: with the root fixed it
  keeps +0.39 ns at sign-off.

After the fixes
---------------

The same RTL with the two fixes gave the layout that run 029 signed off,
byte for byte. After the clock tree, on placement-estimated wires, every unit
keeps at least +0.33 ns, and no endpoint is under 0.2 ns (56 under 0.5 ns).
The strong root took the mean insertion back by 0.33 ns, but not far enough:
the flow's own parasitics read 1.901 ns at slow, and the sign-off's, which the
clock check reads, 2.007 ns, still 0.124 ns above 1.3's (runs 029 and 030).

============================================ ============== ============== ==============
Figure                                       Run 027        Run 028        Fixed (run 029)
============================================ ============== ============== ==============
Latency                                      37             40             40
Cells after synthesis                        32,385         32,900         32,900
Setup, slow, sign-off                        +0.071         +0.189         +0.392
Setup, slow, hand-off views, kit's Liberty   -              +0.024         +0.208
Hold, fast, sign-off                         +0.079         +0.116         +0.110
Worst output, slow                           +0.659         +0.775         +0.958
Mean register insertion, slow / fast         -              2.339 / 0.971  2.007 / 0.891
Scan chains                                  8 equal        831 to 838     8 of 837
============================================ ============== ============== ==============

The figures of the fixed layout are from run 029. Not judged in run
028: the faults, which the configuration did not list yet, and the power
setting, which was derived afterwards from the fixed layout's own workload
(``runs/power/run029.rst``).
