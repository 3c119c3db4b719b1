Runs 020 to 022: spare cells and a reset tree
=============================================

Release 1.2 had neither spare cells nor a reset distribution of its own
(design review DR18 and DR19). A fault found after the base layers are made
could only be mended with new base layers, and the reset net was whatever the
repairs had laid on it: 326 buffers in chains up to 32 deep, a longest path of
3.1 mm, and the block's worst setup figure (+0.863 ns) as a recovery check at
the end of a 2.5 mm branch to copy 14 of ``u_back.u_egress.advance``.

Release 1.3 builds both in the flow, with the RTL, the outline, the pins and
the TopMetal1 straps unchanged (the plan, sections Spare cells and Reset
tree).

- A spare stage after the scan swap fixes 135 clusters on a triangular grid
  before anything is placed. Each holds a scan flop with a reset, a
  sg13g2_buf_8, a mux, an xor, two inverters, two NAND, two NOR, an AOI and an
  OAI, and three tie cells, for 1620 spares in 29,393 um2 with their ties
  (1.9% of the standard-cell area). Every later stage stops if a spare is
  missing, moved, resized or no longer fixed, and ``make layout-check-spares``
  checks the final layout again, with the reach.
- A reset tree stage after the clone stage gives the 895 reset pins a tree of
  156 buffers, four deep everywhere, with the synchronizer moved to its root.
  Until then the placement, repair and clone stages hold the net against
  buffering, and afterwards the tree is held against every repair.

Run 020 (``make signoff`` in a copy of the working tree) failed three checks.
The sign-off's electrical check counts the fanout of every net against the
kit's Liberty limit of 8, and the first tree's 64 leaves drove 13 to 15 reset
pins each::

    FAIL  electrical   13 of 19 items passed, 114 s
        fanout/func/slow_1p08V_125C: 64 pins over; worst reset_tree_3_0/X 15 (at most 8)

The tree now splits top down, five ways at each of three levels, into 125
leaves of 7 or 8 pins. The faults ``reset_stitch_without_reset`` and
``reset_clone_without_reset`` run the stitch and clone stages into another
folder, where the spare check found no list; ``FLOW_SPARES`` now names it.
``record`` failed only because the figures had moved.

Run 021 (``--record`` on ``6ddf9b5``) was SIGNOFF PASS, but its worst setup
path (+0.641 ns) ran from the calibration read register ``read_data[0]``
through 143 fF of wire into the quadrature multiplier. The half-density band
that the floorplan had put below the calibration memory's corner, 40 um deep
and 120 um wide, had pushed the multiplier's cells away from their read
registers. We had added the band because the spares and the reset tree left
two gcell edges at that corner one track over the held-back capacity. A band
20 um deep from 30 um west of the corner routes with no overflow too, and on
the flow's extraction it moved the worst path from +0.744 to +0.890 ns. The
second global placement is routability-driven as well from this release,
which took the tightest gcells from 114% to 108% of what detailed routing can
fill and the flow's setup figure from +0.526 to +0.851 ns on otherwise equal
flows.

Run 022 (``make signoff`` with ``--record`` on ``92a0c3b``) passed
everything::

    PASS  electrical   19 of 19 items passed, 77 s
    PASS  frozen       5 of 5 items passed, 108 s
    PASS  gatesim      18 of 18 items passed, 164 s
    PASS  lvs          11 of 11 items passed, 383 s
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  faults       18 of 18 items passed, 136 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_eca: 31 passed; not applicable: rebuilt, levels, record
    layout checks: 6 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The DRC ran all 862 rules of the kit's deck. The spare check found every
spare present, fixed, tied and open, with the worst reach 90.2 um (``oai``)
against 100 um. The RTL comparison found 0 differences in 64 random runs, and
78 of 21,281 compare points rest on those runs. The gate-level runs, LVS and
the equivalence proof of the final netlist took the spares as they are, with
no setting of their own.

Reset net
---------

Both nets by ``make reset-net`` on the flow's extraction, mode ``func``, with
the recovery and removal of the sign-off runs (runs 019 and 022, timing
reports, group ``asynchronous``) and, in the last row, the recovery in mode
``shift`` on the flow's extraction:

========================================= ======================= =======================
Figure                                    1.2 (run 018)           1.3 (run 022)
========================================= ======================= =======================
Sinks                                     892                     895
Buffers                                   326                     156
Buffers to a sink, least and most         1, 32                   4, 4
Longest path along the net                3140 um                 2102 um
Arrival at a reset pin, slow              2.836 to 7.603 ns       3.131 to 3.643 ns
Recovery, slow / fast (sign-off)          +0.863 / +4.588         +4.528 / +5.966
Removal, slow / fast (sign-off)           +0.761 / +0.266         +1.144 / +0.441
Recovery, shift, slow / fast, flow's      +14.126 / +17.594       +16.994 / +18.745
========================================= ======================= =======================

The reset's arrival now spreads over 0.51 ns instead of 4.8, and the worst
setup path of the block is a data path again. Removal in mode ``shift`` is
not timed, since ``rst_n`` has no hold check there.

Clock insertion
---------------

The clock insertion at the registers rose from 1.867 to 2.017 ns at slow
from release 1.1 to 1.2. Traced level by level with ``make clock-stages`` on
both final layouts and their sign-off parasitics, the rise is already there
after the tree is built and comes from three parts:

- +0.065 ns from the clock gate that 1.2 put in front of each memory clock:
  the gate (sg13g2_slgcp_1, the kit's largest) and its net take 0.193 ns
  where the leaf buffer it replaced took 0.128;
- +0.050 ns from those gates tapping the trunk later, with one sg13g2_buf_16
  driving three to five of them over 1.4 to 1.7 mm;
- +0.037 ns from the memory offset coming out closer to the 0.85 ns asked
  (0.832 against 0.795).

The tree builder clocks the registers one offset after the memory clocks, so
the insertion is the memory clock's arrival plus the offset. Asked for no
offset, the same step reached the registers at 1.58 ns (1.1) and 1.70 ns
(1.2). It is a consequence of the gated memory clocks, not a fault of the
tree, and no setting of the tree builder that we tried (other non-default
rules, no insertion delay, a longer buffer distance, another offset) lowered
it in both releases. In 1.3 the insertion came out at 1.883 ns, with the
memories at 1.058 ns and an offset of 0.824.

Power
-----

The sign-off configuration now adds the memories' counted power to the
report (``[power]`` ``macro_mw``, from ``scripts/power_budget.py``), and the
budget of run 022 (``runs/power/run022.rst``) says the run's setting equals
the one derived from its own activity. The figures at typical (mW):

============================== ========================= =========================
Figure                         1.2 (run 018)             1.3 (run 022)
============================== ========================= =========================
Total, macros counted          87.71                     89.60
Clock network                  11.26                     12.46
Sequential                     34.71                     35.46
Combinational                  10.95                     10.88
Macros, counted                30.73                     30.80
Energy per line, counted       331.8 nJ                  339.0 nJ
Spare flops                    none                      0.87
Reset tree buffers             not counted               0.0003
============================== ========================= =========================

The spares cost 1.9 mW, most of it for their clocks: the 135 spare flops draw
0.87 mW at their clock pins, and the clock network 1.20 mW more than in 1.2,
with 103 more buffers for the branches to them. The spare gates and the reset
tree draw only leakage, since nothing toggles them on this workload.

Before and after
----------------

Release 1.2 is run 018 (the layout of the release run 019), release 1.3 is run
022. Slack is in ns at mode ``func`` unless noted.

========================================= ================= =================
Figure                                    1.2 (run 018)     1.3 (run 022)
========================================= ================= =================
Cells after synthesis                     32,305            32,305
Cells placed, with buffers, tree and fill 39,881            41,709
Spare cells, with their tie cells         none              1620, 405
Flops, copies and spares included         6300              6438
Register copies                           157 of 71 flops   160 of 71 flops
Utilization at the start / placed         52.30% / 59.1%    52.30% (53.48%
                                                            with spares) /
                                                            60.3%
Setup, slow / fast                        +0.863 / +2.646   +0.934 / +2.657
Setup of data paths only, slow            +1.114            +0.934
Hold, slow / fast                         +0.330 / +0.104   +0.336 / +0.096
Setup, shift, slow / fast                 +13.963 / +17.682 +16.838 / +18.738
Setup / hold, plain sta, kit Liberty      +0.803 / +0.067   +0.717 / +0.059
Reset net buffers, deepest sink           326, 32           156, 4
Clock insertion at the registers, slow    2.019             1.883
Clock skew at the registers, slow         0.163             0.134
Memory clock offset, slow / fast          0.832 / 0.360     0.824 / 0.352
Port registers off the mean, slow         0.086             0.059
Global route overflow                     0                 0
Widest flop output, through buffers       20                20
IR drop, VDD / VSS                        0.090% / 0.156%   0.088% / 0.108%
Worst supply current of its limit         23.9% (Metal1)    24.5% (Metal1)
DRC (862 rules), LVS, antennas            0, clean, 0       0, clean, 0
Scan chains                               767 or 768 flops  784 or 785 flops
Latency, cycles a line                    37, 257           37, 257
Coverage, lines and branches              100%, 100%        100%, 100%
Mutants caught, all / control             28 of 30, 19/20   28 of 30, 19/20
RTL comparison, random runs               0 differences     0 differences
Sign-off verdict                          PASS              PASS
========================================= ================= =================

The IR drop of 1.3 includes the memories' counted power, which 1.2's did not.
Some figures got worse, all with margin left.

- The data paths lost 0.18 ns. The worst, from ``partner_after`` to the
  product sums of the in-phase multiplier in ``u_mixing``, has a size-1
  AOI gate near its head driving 56 fF at a 0.76 ns slew. The south band was
  placed anew around the fixed spare clusters and with routability-driven
  spreading, and the repairs, which aim at zero slack, leave a path at
  +0.9 ns as it is. The plain-sta session with the kit's cell Liberty reads
  217 ps below the sign-off at slow, against 60 ps in 1.2, since the worst
  paths have slow input slews again, where the kit's capacitance ranges count
  most.
- Hold at fast fell by 8 ps. The worst hold path is now the scan data from a
  spare flop (``spare_c066_flop1``), clocked from the ungated branches, to its
  chain successor behind the calibration stage gate, clocked 0.11 ns later.
  The flow's hold repair aims at 0.1 ns on its estimate, and the ECO stage
  found 0.085 ns on its own extraction, above its 0.05 ns threshold.
- The worst Metal1 current rose from 23.9% to 24.5% of its limit, on a VSS
  rail at the east end of the spine gap (1465, 465 um), with the cells beside
  it placed anew. Adding the counted memory power moved no current figure of
  1.2's layout.
- The placed cells grew by 1828, most of them the 2025 spare and tie cells.
  The reset tree's 156 buffers replace the 326 that the repairs had laid, and
  the clock tree has 103 more buffers for the spare flops. The placed
  utilization rose by 1.2 points.
- The chains are 17 flops longer, with the spare flops on them.

The clock insertion fell by 0.136 ns and its skew by 0.029 ns, with a tree
built anew for the spare flops, and the port registers lie closer to the
mean.

The layout of ``92a0c3b`` was rebuilt from that commit alone by ``make
rebuild-check``, and its DEF and netlist equal the ones that run 022 judged.

Not checked: the spare flops are clocked and on the chains, but no change has
yet brought a spare into use, so the metal-only path is planned and not run.
The spare gates' inputs are tied low, so the gate-level runs and the scan
shift see them only as constants. The IR analysis gives every memory of a cell
the cell's average counted power, which is up to 1.05 mW off at
``u_lb3_ram``.
