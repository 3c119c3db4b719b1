Run 031: speed grade 166 signed off
===================================

Run 031 is ``make signoff-g166 SIGNOFF_FLAGS=--record
SIGNOFF_FULL=build/signoff/run031-full`` in a fresh clone of commit
``9ab943a``, beside the locked limits and testbench. It built the grade from
synthesis to GDS in its own tree, rebuilt the layout of the last build of
run 030 byte for byte, and gave ``hussar_eca_166`` its rows in
``runs/signoff.csv``. The sign-off is SIGNOFF PASS: 31 checks, all 862 DRC
rules with no marker and the nine faults among them (``runs/signoff/run031.rst``).
The hand-off views and their plain timing, the six layout checks, the scan
shift through all eight chains, the four-state run on the final netlist and
the reset tree passed on the same build. The whole target took 28 minutes.

The RTL has the three stages of run 028 and the latency is 40 in every run.
The layout has the four stage scripts of the grade (the plan, section Speed
grade 166): setup repaired to 0.3 ns past zero at placement and after the
tree and to 0.45 ns on extracted wires, a strong clock root with leaf
clusters of six, and each scan chain ending on the free flop nearest its
``scan_out`` pin.

Release 1.4 against the grade
-----------------------------

1.4's figures are from runs 025 and 026. The port groups were timed with the
kit's Liberty on each layout's own extraction (``scripts/port_slacks.tcl``), so
they read a little worse than the sign-off. Slack is in ns.

=============================================== =================================== ==============================================
Figure                                          1.4 at 7.14 ns                      Grade 166 at 6.0 ns
=============================================== =================================== ==============================================
Setup, slow / fast, sign-off                    +0.934 / +2.657                     +0.437 / +1.639
Hold, slow / fast, sign-off                     +0.336 / +0.096                     +0.374 / +0.110
Worst setup path                                ``u_mixing`` partner to product sum ``u_calibration`` read register to product sum
Setup / hold, hand-off views, kit's Liberty     +0.717 / +0.059                     +0.232 / +0.076
West inputs, setup slow / hold fast             +1.026 / +0.098                     +0.495 / +0.122
Into the ``err_frame`` register, setup slow     +1.086                              +0.758
East input ``out_ready``, setup / hold          +1.493 / +0.119                     +0.551 / +0.170
West output ``in_ready``, setup slow            +2.355                              +1.172
East outputs, setup slow                        +2.269                              +1.129
``err_frame`` output, setup slow / hold fast    +1.879 / +0.359                     +0.823 / +0.343
Scan outputs, setup slow                        +1.377                              +1.215
Reset recovery / removal, slow (reset tree)     +4.528 / +1.091                     +3.310 / +1.255
Latency, cycles                                 37                                  40
Cells after synthesis / placed                  32,395 / 41,709                     32,892 / 44,941
Utilization at the start (with spares) / placed 52.30% (53.48%) / 60.3%             56.91% (58.09%) / 62.1%
Mean register insertion, slow / fast            1.883 / 0.836                       1.946 / 0.871
Register skew, slow / fast                      0.133 / 0.080                       0.179 / 0.108
SRAM clock offset, slow / fast                  0.824 / 0.352                       0.806 / 0.351
Power at typical, memories counted              89.61 mW                            111.72 mW
Energy per accepted line                        339 nJ                              355 nJ
Static IR drop, VDD / VSS                       0.088% / 0.108%                     0.157% / 0.124%
Worst supply current, share of the LEF limit    24.5% (Metal1, VSS)                 28.4% (Metal1, VDD)
DRC (862 rules), LVS, antennas                  0, clean, 0                         0, clean, 0
=============================================== =================================== ==============================================

The worst setup path is still the one of runs 029 and 030, from the
calibration memory's read register into the first stage of the product sum,
now +0.437 ns at sign-off. The ``err_frame`` register stands 36 um from the
west edge, next to its input buffers, so its input paths keep +0.758 ns, and
its output crosses the die to the east pin through a chain of inverters that
the repair built, with +0.823 ns. Every chain ends beside its pin, seven of
them on spare flops of the grid and chain 7 on a coil-map flop, and the scan
outputs keep at least +1.215 ns. Power rose by 25%, a little over the 19% of
the clock alone, and the energy per line by 5%, with the new stages' flops
and the larger cells of the repairs. ``runs/power/run031.rst`` is the power
budget, which also gave the grade's memory power setting (2.75 and 2.34 mW,
taken into the configuration before this run).

Hand-off views against 1.4
--------------------------

``scripts/compare_views.py`` and a count of the Liberty tables at slow, 1.4's
views of run 026 against the grade's of run 031:

- The LEF has the same 95 pins, with the same shapes and layers, and the same
  obstructions. The antenna figures of 78 pins differ, and the largest side
  area ratio is now 250 on ``in_data[32]`` (60 in 1.4). ``clk`` reaches its
  first buffer on Metal4, with 12.4 um2 of that layer on the pin's net.
- The Liberty models have the same 365 tables. At slow, the setup constraints
  of ``in_data`` moved by -0.79 to +0.99 ns and reach at most 0.84 ns, those
  of ``in_valid`` and ``out_ready`` fell by 0.80 and 0.33 ns, and the clock to
  output of every output moved by -1.02 to +0.13 ns, ``scan_out`` gaining the
  most. ``minimum_period`` is 5.768 ns at slow and 2.428 ns at fast.

Not done here: the release run, which repeats this from the release commit
with the 1.3 and 1.4 configurations (runs 032 to 034).
