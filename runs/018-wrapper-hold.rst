Runs 017 and 018: read words held in the memory wrappers
========================================================

Releases 1.0 and 1.1 loaded a memory wrapper's read register at the edge after
every read, whatever the stall (design review DR12). A stream that reads in
two advancing cycles and then stalls would lose its first word, so each such
stream kept a copy of its word at every advancing edge: 304 flops in the
calibration and mixing tables, banks 1 and 2 and the high-pass state, with
their selects and the ``advanced`` flop that clocked them. The power budget of
release 1.1 (``runs/power/run016.rst``, made by ``scripts/power_budget.py``
from the release run 016) put the copies at 2.08 mW, and it showed the coil
map in ``eca_reorder`` as the one register bank outside clock gating: 402 of
the unit's 646 flops, 384 of them the map, were clocked every cycle, and the
unit's flops drew 3.83 mW.

Release 1.2 makes the wrapper hold the word instead (the plan, section
Memories). The read register loads only at the first advancing edge after a
read and holds until the next, and the word of a read one edge later waits at
the macro output. The kit's model keeps ``A_DOUT`` in a cycle without a read
and in a write cycle, but its Liberty gives ``A_DOUT`` a single ``rising_edge``
arc from the clock with no condition, so only a cycle without a clock edge
holds the output by both. Each wrapper therefore gates the macro clock with
the access enable. The copies, their selects and ``advanced`` are gone, the
high-pass read register keeps only the 24 bits that are used, and the coil map
moved behind a clock gate enabled by the map write. ``use_table`` in
``eca_mixing`` now drives all 64 coefficient selects, so the layout copies it,
and it got a reset like the other copied registers (DR14).

Three things surfaced on the way. The scan stitch could not place a copied
``fetch_beat`` bit, because the flops after its predecessor were all copied
too; it now moves the predecessor where that is nearer. The floorplan stopped
on the smaller netlist, which fills the frozen core to 52.30% (DR15); it now
stops only on another core. And the first full run of the locked testbench in
the sign-off command failed ``framing`` after the coil map got its gate: that
simulation starts in reset without a falling edge of ``rst_n``, so a register
behind a gate that stays closed in reset never saw its reset. The map's gate
now also opens while the reset is low. The review of the changed plan found the
scan stitch margin (DR16) and the derates missing from the macro budgets
(DR17).

Run 017 (``make signoff`` with the wrapper change and without the coil map
gate) passed every check but ``record``, whose figures had moved
(``power_mw: 72.304, recorded as 86.457``). Run 018 (``make signoff`` with
``--record`` on the tree committed as ``81652de``) passed
everything::

    PASS  bench        12 of 12 items passed, 20 s
    PASS  frozen       5 of 5 items passed, 109 s
    PASS  gatesim      18 of 18 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 337 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  faults       17 of 17 items passed, 140 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_eca: 31 passed; not applicable: rebuilt, levels, record
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The RTL comparison proved 6251 of 6335 registers, all 2308 macro inputs and
all 37 outputs, and found 0 differences in 64 random runs; 84 of 21,266
compare points (the product sums) rest on those runs. The wrapper testbench
and the ``phases`` run passed in ``make ci``.

Power
-----

Each change and the part of the budget it attacks, with the sign-off figures
of runs 016 and 018 on the workload at typical (mW):

============================================ ======================== ====== ======
Change                                       Part it attacks          1.1    1.2
============================================ ======================== ====== ======
Read-word copies removed (304 flops), and    flops of the four units  17.49  15.49
the high-pass read register at 24 bits
The copies' gates and tree leaves gone, and  clock network            14.38  11.26
the coil map's leaves behind a gate
Coil map behind a gate                       flops of ``u_reorder``   3.83   1.70
Macro clocks gated by the access             macros, counted          30.85  30.73
============================================ ======================== ====== ======

The four units are calibration, mixing, line buffers and high-pass, whose
flops drop from 4.60, 4.61, 4.17 and 4.11 mW to 4.14, 4.14, 3.42 and 3.79 mW. The whole
budget of each release is in ``runs/power/``:

============================ ================= =================
Figure (mW unless noted)     1.1 (run 016)     1.2 (run 018)
============================ ================= =================
Total, sign-off              86.46             69.91
Clock network                14.38             11.26
Sequential                   38.90             34.71
Combinational                11.03             10.95
Macros, sign-off             22.15             12.99
Internal / switching         67.15 / 19.30     52.05 / 17.85
Leakage                      0.01              0.01
Macros, counted clock pins   30.85             30.73
Total, macros counted        95.22             87.71
Energy per line, sign-off    327.1 nJ          264.5 nJ
Energy per line, counted     360.2 nJ          331.8 nJ
Flops, behind a clock gate   6642, 5886        6300, 5954
============================ ================= =================

Most of the drop in the sign-off's macro power is not real. The sign-off
weighs each macro clock edge by how often each state of the enables holds over
the whole run, taking the enables as independent of each other and of the
edges. With the clock running every cycle, as in 1.1, that is exact for the
two-port macros, whose only changing enable is ``A_MEN`` or ``B_MEN``, but it
undercounts the single-port ones, whose read and write states it builds from
``A_MEN``, ``A_REN`` and ``A_WEN`` as if they were unrelated. With the clock
gated by the access, each edge is an access but is still weighed by the share
of cycles with an access, so every macro is undercounted by about that
share. Counting the reads, writes and idle
edges from the run's activity and giving each the clock-pin energy of its
state in the memory's Liberty gives 30.85 mW in 1.1 and 30.73 mW in 1.2: the
accesses are the same cycle for cycle, and gating the clock saves only the
idle edges of the two-port macros. The real gain of the release is therefore
about 7.5 mW (95.22 to 87.71 mW with the macros counted), not the 16.6 mW of
the sign-off totals. The energy per line is the workload's energy over its 12
lines, reset, configuration and the pipeline's fill and drain included.

Before and after
----------------

Release 1.1 is run 015 (the same layout as the release run 016), release 1.2
is run 018. Slack is in ns. The reset figures come from ``make reset-net``,
the clock figures from the project's clock check, the plain-sta figures from
``make handoff-timing`` and the utilization at the start from the floorplan.

========================================= ================= =================
Figure                                    1.1 (run 015)     1.2 (run 018)
========================================= ================= =================
Cells after synthesis                     33,075            32,305
Cells placed, with buffers, tree and fill 40,666            39,881
Registers in the RTL                      6450              6143
Flops, copies included                    6642              6300
Flops with a reset, copies included       931               894
Register copies                           192 of 79 flops   157 of 71 flops
Utilization at the start / placed         53.02% / 60.1%    52.30% / 59.1%
Setup, func, slow / fast                  +0.970 / +2.669   +0.863 / +2.646
Setup of data paths only, func, slow      +0.970            +1.114
Hold, func, slow / fast                   +0.304 / +0.099   +0.330 / +0.104
Setup, shift, slow / fast                 +14.480 / +17.901 +13.963 / +17.682
Hold, shift, slow / fast                  +0.304 / +0.099   +0.330 / +0.104
Recovery, func, slow / fast               +1.277 / +3.290   +0.863 / +3.252
Removal, func, slow / fast                +1.032 / +0.372   +0.761 / +0.266
Setup / hold, plain sta, kit Liberty      +0.750 / +0.071   +0.803 / +0.067
Reset net sinks, buffers                  929, 216          892, 326
Clock insertion at the registers, slow    1.867             2.017
Clock skew at the registers, slow         0.164             0.165
Memory clock offset, slow / fast          0.795 / 0.338     0.832 / 0.360
Port registers off the mean, slow         0.082             0.086
Global route overflow                     0                 0
Widest flop output, through buffers       20                20
IR drop, VDD / VSS                        0.081% / 0.084%   0.090% / 0.156%
Worst supply current of its limit         23.4% (Metal1)    23.9% (Metal1)
DRC, LVS, antennas                        0, clean, 0       0, clean, 0
Scan chains                               806 or 807 flops  767 or 768 flops
Latency, cycles a line                    37, 257           37, 257
Coverage, lines and branches              100%, 100%        100%, 100%
Mutants caught, all / control             28 of 30, 19/20   28 of 30, 19/20
RTL comparison, random runs               0 differences     0 differences
Sign-off verdict                          PASS              PASS
========================================= ================= =================

Some figures got worse, all with margin left.

- The worst setup slack at slow, in both modes, is now a recovery check, the
  path from the synchronizer by the north pins to the ``RESET_B`` of
  ``u_back.u_egress.advance``'s copy 14 in the south-east. It crosses about
  2.5 mm of the die through 32 repeaters that the repairs placed for slew and
  timing, and arrives 5.4 ns after the synchronizer. The reset net has 326
  buffers against 216 in 1.1, and the longer branches also lower removal at
  both corners. The data paths gained 0.144 ns, since the table words no
  longer pass a select.
- The worst VSS drop moved to a rail segment just west of ``u_hp_i_ram``'s
  halo (1522.5, 434.4 um), which is fed from the west only, like the rails
  east of ``u_mix_ram``, now with the high-pass step registers beside it.
- The clock insertion at the registers rose by 0.150 ns at slow, with a tree
  built anew for the changed sinks and the gates in front of the memory
  clocks; its skew stayed at 0.165 ns. We did not trace the rise further. The
  port registers lie 4 ps further from the mean.

The plain-sta session with the kit's cell Liberty now reads 60 ps less setup
than the sign-off at slow, against 219 ps in 1.1, since the worst path there
is no longer the calibration read path.

Not checked: the sign-off's power figure was not corrected, only set beside
the count in ``runs/power/``. The reset net was left as the repairs built
it. The ``phases`` run counts for coverage and mutants but not
for the sign-off's ``bench`` check, since the design's nine runs are locked.
