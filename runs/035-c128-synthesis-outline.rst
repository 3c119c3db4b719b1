Run 035: first synthesis and outline of derivative C128
=======================================================

The derivative's RTL (commit ``2aadbcf``) was synthesized whole at ``W`` = 3
with 1.3's unchanged synthesis script, in its own tree (``make c128-synth``,
``build/c128/build/flow/synth``). Its function checks had passed on the same
RTL: twelve runs and the four stall sweeps, latency 37, 513 cycles a line.

Cells
-----

================================ ============ ============ ==========
Figure                           1.4          C128         Change
================================ ============ ============ ==========
Cells                            32,403       34,600       +2,197
Registers                        6,143        6,707        +564
Standard-cell area (um2)         551,555      592,687      +7.5%
Memory area (um2)                751,616      1,201,915    +60%
================================ ============ ============ ==========

The plan estimated about 33,500 cells. The count is 1,100 (3.3%) above it:
the coil map grows from 384 to 896 register bits, and its one-hot selects,
write enables and the wider counters and comparisons come with it. It stays far
under the locked ceiling of 67,000. The cell area, 0.593 mm2, is the plan's
0.59 mm2.

Synthesis estimates the clock as missed by 0.02 ns. The path is the read of
``u_mix_ram``, whose 512-word macro takes 6.80 ns from the ideal clock to the
read register. Synthesis knows nothing of the memory clock offset that the
tree builds, so this is the expected figure and no RTL change follows from it.

Outline
-------

The die is the grid unit (63 sites by 4 rows) whose core, with 1.3's three
rows south and north and equal whole-site margins of at least 10 sites west
and east, comes within 0.05 points of 53.0%. The cells count at this first
synthesis of the frozen RTL, with the macros and without the spares.

====== ================= ========================= =========== ===========
Units  Die (um)          Margin (sites)            Core (um)   Start
====== ================= ========================= =========== ===========
87     2630.88 x 1315.44 10                        2621.28     52.96%
87     2630.88 x 1315.44 11                        2620.32     52.98%
87     2630.88 x 1315.44 **12**                    2619.36     **53.00%**
87     2630.88 x 1315.44 13                        2618.40     53.02%
87     2630.88 x 1315.44 14                        2617.44     53.04%
87     2630.88 x 1315.44 15                        2616.48     53.06%
88     2661.12 x 1330.56 10                        2651.52     51.75%
====== ================= ========================= =========== ===========

The core is 1292.76 um tall at 87 units. At 88 units even the smallest margin
leaves the core under 52%, so 87 units it is, and 12 sites is the margin
closest to 53.0%. The floorplan stage measures 592,841 um2 of cells (the
synthesized netlist with the reset stage's changes) and 1,201,915 um2 of
memories over a core of 2619.36 x 1292.76 um: 53.00%.

================ ===================================
Outline          Value
================ ===================================
Die              5481 sites by 348 rows,
                 2630.88 x 1315.44 um, 3.461 mm2, 2:1
Core             5.76 11.34 2625.12 1304.10 um
Margins          12 sites (5.76 um) west and east,
                 3 rows (11.34 um) south and north
================ ===================================

The outline is fixed from here: ``c128/flow/settings.tcl`` holds it, the
floorplan stops on any other core, and ``c128/flow/check_floorplan.py`` checks
the grid, the margins, 2:1, the die area of the locked goals and the starting
utilization within 0.05 points of 53.0%.

The placed timing of run 036 was well within 5% of the period (+0.57 ns on
the routes), so the RTL of this run is the derivative's RTL freeze.
