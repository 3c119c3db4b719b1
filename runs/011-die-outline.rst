Run 011: a 2:1 die and the RTL comparison without a retimed list
================================================================

``make signoff SIGNOFF_FULL=build/signoff/run011-full`` ran from synthesis on
the working tree on top of commit ``b6e5915``, with the outline and synthesis
changes below. There is no run 010: the sign-off folder of run 008 was
``build/signoff/run010-full``, so the numbers restart at 011, and from here a
run and its sign-off folder share a number.

The outline
-----------

Only the core was 2:1 before. The die, which the chip sees as the block's
outline, was 2252.64 by 1137.78 um, a ratio of 1.980, because the margins
were added to a 2:1 core. We first tried to keep the core and change only the
margins, but the floorplan tool snaps the core to the site and row grid
counted from the die's corner, and with a core of 4651 sites by 295 rows no
pair of whole-site and whole-row margins gives exactly 2:1. A test floorplan
with a 5.61 um margin lost a row to the snap.

So the die is now chosen on the grid first. A die of ``n`` sites by ``m`` rows
is 2:1 when ``n = 63k`` and ``m = 4k``, and only ``k = 75`` falls inside the
specification's 2.53 to 2.595 mm2, which gives 2268.00 by 1134.00 um. The core
keeps three rows free on the south and north sides, as before, and takes the
width of equal whole-site margins nearest 53%, which is 2241.12 um (28 sites
on each side). The plan's section Floorplan gives the derivation, and
``flow/settings.tcl`` now holds the die in sites and rows rather than the
margins. The floorplan check measures the die's aspect, its area, the grid and
equal margins, and a stretched die still fails it.

::

    outline: cells 568246 um2, macros 751616 um2, die 2268.00 x 1134.00 um,
             core 2241.12 x 1111.32 um at 52.99%, margins 13.44 and 11.34 um
    pass  outline: die 2268.00 x 1134.00 um, 2:1
    pass  outline: 53.0% used at the start

The memories, keep-outs and pins are placed from the core and die edges by
query, so they followed without a change. Detailed placement kept +0.592 ns
of setup and +0.101 ns of hold at slow on ideal clocks. Global routing ended
with no edge over capacity (20.3% of the tracks used, the tightest area at
(1497.6, 417.6) um at 111% of what detailed routing can fill, 0.4% of the die
over 100%), and detailed routing left no violation. The clone stage made 196
copies of 82 flops in three passes, recorded in ``runs/clones.rst``.

The static drop rose from 0.069% to 0.197% on VSS (2.37 mV at a flop at
(1656, 117) um) and the worst Metal1 rail from 21.7% to 36.7% of its DC limit,
at the VSS strap at x = 1735.44 um. The rows east of ``u_mix_ram`` start at the
edge of its halo, and with the new core origin the nearest VSS strap to the
west falls over the memory, so those rail segments are fed from the east only.
Both figures stay far inside their limits, so the grid was left as it is.

The RTL comparison
------------------

The sign-off configuration listed ``u_back.*`` and four front-end modules as
retimed. Run without that list on the netlist of run 008, the ``rtl`` check
left 504 registers of the RTL and 684 of the netlist without a partner. Most
were bits of unpacked arrays (384 bits of ``coil_map``, ``stage_kind``,
``read_high`` and others): synthesis named them by element and bit
(``coil_map[0][0]``), while the check names them over the whole array
(``coil_map[0]``), and every register that they feed then failed too.
Synthesis now reads the RTL with arrays named over the whole array, and the
equivalence reference is read with the same names. No state machine was
recoded and no register name was lost.

The layout's copies (``X$_DFF_P__clone1``) are paired with their sources by
the check's proof without a change of name. Its random runs, however, start
the copies of registers without a reset from random values of their own,
apart from their sources, and report differences from cycle 0 on. Of the 82
copied registers, 54 have no reset (``push_beat``, ``fetch_beat``,
``reordered_data``, ``stage_kind[21]`` and others) and carry 79 of the 196
copies. Folding those 79 copies into their sources makes the check pass in
full with the other 117 copies in place, while keeping only those 79 gives
491 differences. On the synthesized netlist, a single copy of
``stage_kind[21]`` that drives the data input of ``stage_kind[19]`` is enough
for one difference, at ``stage_kind[19]`` in cycle 2. Renaming the copies as
synthesis names its own (``X_copy1$_DFF_P_``) changed nothing.

This record first said that a copy and its source load the same data at
every clock edge and so agree from the first edge of the reset on. That is
wrong for registers behind a clock gate: a register without a reset loads
only at its enabled edges, and the gate of ``stage_kind`` (``u_stage_gate``
in ``eca_back``) stays closed during the reset, so a copy and its source
agree only from their first enabled edge, in silicon as in the check's random
runs. The check's own notes leave power-up state unjudged, and its proof
pairs every copy, so the item stood in ``signoff/pending`` with a reason
starting ``tool:`` until release 1.1 gave every register that the layout may
copy a reset (run 014). The flow's own
equivalence proof of the final netlist, which checks every copy against its
source pin by pin and then folds it, stands in, and ``gatesim`` (the
testbench on the final netlist) passed.

============================== ================= ================= ================= =================
``rtl`` check                  Run 008 with list Run 008, no list  Run 011, no list  Run 011, copies
                                                                                     folded
============================== ================= ================= ================= =================
``[[retimed]]``                5 modules, 2 regs none              none              none
RTL registers without partner  not reported      504               0                 0
Netlist registers without      not reported      684               0                 0
partner
Registers failing              0 of 6711         4636 of 6079      0 of 6675         0
Macro inputs failing           0 of 2308         204 of 2308       0 of 2308         0 of 2308
Points on random cycles        59 of 22,414      not reached       80 of 22,306      47 of 21,698
Random runs                    0 differences     not reached       495 differences   0 differences
============================== ================= ================= ================= =================

The points on random cycles are all in the product sums of calibration and
mixing (``total``, ``product_a_carry`` and ``product_b_carry``), whose adders
synthesis restructures. How many of them the proof decides varies a little
from run to run.

Results
-------

::

    SIGNOFF FAIL hussar_eca (not signed off): 28 passed; failed: rtl, record
    FAIL  rtl      fail random: 495 differences from the RTL in 64 random runs of 20000 cycles:
                   u_back.u_line_buffers.u_lb3_ram.u_macro/A_DIN[37] in cycle 0, ...
    FAIL  record   1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

    setup/func/slow_1p08V_125C  0.70813 ns, u_back.u_interpolation.g_part[1].line_step[12]$_DFF_P_/Q
                                to u_back.u_interpolation.g_part[1].u_line_tree.carry_high[18]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.10534 ns, scan_in[7] to u_back.u_line_buffers.g_cache[1].base_copy[60]$_DFF_P_/SCD
    drc deck                    ran 862 KLayout rules, no marker
    lvs top                     compared 115089 instances, 41148 nets and 95 ports; 0 opens, 0 shorts

The ``record`` failure was expected, since the outline moved and
``die_aspect`` is a new figure. Run 012 recorded the new figures.

============================== ========================= =========================
Figure                         Run 008, ``66c661a``      Run 011, ``b6e5915+``
============================== ========================= =========================
Die                            2252.64 x 1137.78 um,     2268.00 x 1134.00 um,
                               1.980:1                   2.000:1
Die area                       2,563,009 um2             2,571,912 um2
Core                           2232.48 x 1115.10 um      2241.12 x 1111.32 um
Utilization, start and final   53.0%, 60.1%              53.0%, 60.1%
Cells after synthesis          33,072                    33,052
Placed cells                   40,817                    40,589
Register copies                200 of 81 flops           196 of 82 flops
Setup, func, slow and fast     +0.722, +2.666 ns         +0.708, +2.663 ns
Hold, func, slow and fast      +0.343, +0.113 ns         +0.327, +0.105 ns
Setup, shift, slow             +13.77 ns                 +14.08 ns
Global route overflow          0                         0
IR drop, VDD and VSS           0.068%, 0.069%            0.103%, 0.197%
Worst supply wire              21.7% (Metal1, VSS)       36.7% (Metal1, VSS)
Power on the workload          85.3 mW                   85.1 mW
DRC, LVS, antennas             0, clean, 0               0, clean, 0
============================== ========================= =========================
