# Hussar-ECA

Hussar-ECA is the eddy-current array conditioning engine of a tube-inspection
ASIC. It takes the demodulated stream of a 64-coil, four-frequency array probe,
one line of 256 complex samples at a time, puts each line into geometric order,
calibrates it, cancels the support-plate signal, removes the axial and
circumferential baselines, interpolates the helical scan onto a regular grid
and scales the result by an output gain. It is one flat block (`hussar_eca`)
on IHP SG13G2 with a 140 MHz core clock, about 32,700 standard cells, eight
SRAMs and 1620 spare cells. The same engine comes as speed grade 166,
hardened at 166.7 MHz in the same outline without the output gain, and as
derivative C128 (`hussar_eca_c128`) for 128-coil probes, on lines of 512
samples and 512-word SRAMs in an outline of its own.

![Plan view of the routed block](runs/hussar_eca_050.png)

The picture shows the 140 MHz part's routed block of run 050 from above: the
eight SRAMs in black with their names, the standard-cell area in grey, the
TopMetal1 supply straps in blue, the signal pins as pink marks on the west,
north and east edges and the 135 spare clusters as pink squares.
`runs/hussar_eca_050_routed.png` shows every layer, and
`runs/hussar_eca_166_050.png` and `runs/hussar_eca_c128_050.png` show the grade
and the derivative of the same run.

## Release 1.8: three repairs and a new layout of every part

Release 1.8 mends three faults in every part and lays each part out anew from
synthesis (plan and integration notes, section Release 1.8).

- A full line after three lines cut short by their next header, with
  configuration beats behind them, left one edge late for each beat (49 edges
  in place of 37 after twelve beats). The ingress's count of what reorder still
  owes wrapped at 1024. It is now sized from the most that reorder can owe,
  1044 items in 11 bits (2068 in 12 bits in C128), and the latency stays 37
  edges (40 in the grade) after short lines.
- A reset falling between clock edges dropped the enables of the calibration
  and mixing tables and of their macro clock gates at once, inside the
  memories' setup and hold window, so a table word could be lost. The enables
  now come from registers that take the reset at a clock edge, and a table
  access set up when `rst_n` falls completes at the next edge (interface,
  section Reset).
- Mode `shift` held `scan_en` at 1, so its change between shift and capture was
  never timed. It is now timed as an input with the shift budget at both
  corners.

The 140 MHz part is release 1.7's function, late changes 1 and 2 included, and
is now laid out whole in a tree of its own (`p140/p140.mk`), with 1.3's flow,
constraints, outline, pins and TopMetal1 straps, where releases 1.4 and 1.7
were ECOs on the routed layouts of 1.3 and 1.4. The ECOs' layout scripts and
configurations stay in `eco/` and `signoff/`, but `make signoff` and the
landing checks no longer build them; they run at release 1.7's commit
`7db4ae0`. Their patches still make the part's sources. The grade and the
derivative keep release 1.4's function with the same three repairs.

Each repair has a check that failed before it: the `clear` run of every part
takes a segment of lines without samples (`model/gen_short_lines.py`), which
fails with latency 38 after 37 on the old count (fault `backlog_short`); the
table memory testbench (`tb/table_reset/`, `make table-reset-parts`) drops
`rst_n` 200 times between edges and fails when a table memory's enable or clock
moves off an edge (fault `table_enable_async`); and `make scan-enable-timing`
reports the paths from `scan_en` on the hand-off views and stops on mode
`func`, where `scan_en` has no path.

Release 1.8 is commit `e512605`. Its release run from a clean checkout, with
the locked limits and testbench beside it (run 051, `runs/051-release.rst`),
is SIGNOFF PASS for all three parts: `hussar_eca` and `hussar_eca_166` passed
32 checks each and `hussar_eca_c128` 31, `lock` and `record` among them, and
nothing is open. It rebuilt each part's DEF and netlist byte for byte as run
050 recorded them, and the hand-off manifests name release `1.8`,
`1.8/hussar_eca_166` and `1.8/hussar_eca_c128`, commit `e512605` and run 051.
The release bars run 590 of the 862 DRC rules.

Run 050 (commit `bb234b9`) signed off the three layouts with all 862 DRC rules
and `--record` (`runs/050-reset-root.rst`). Two fixes of the flow came before
it. Run 047's C128 layout passed the sign-off, but the project's scan check
found its chain 0 ending on a copy of a register, since the clone stage handed
the chain's `scan_out` buffer to a copy (`runs/047-release-1.8-layouts.rst`).
And the flop that steps the table enables took the reset as a leaf of the
reset tree, so it could see the reset fall up to the tree's spread after a
register that the tree resets; its data input now stays on the tree's root.

| Part | 140 MHz (`hussar_eca`) | Grade 166 (`hussar_eca_166`) | C128 (`hussar_eca_c128`) |
|---|---|---|---|
| Run 050 | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks |
| Setup, slow (mode `func`) | +0.667 ns | +0.394 ns | +0.539 ns |
| Hold, fast | +0.102 ns | +0.108 ns | +0.101 ns |
| Kit's Liberty, hand-off views | +0.454 ns setup, +0.080 ns hold | +0.209 ns, +0.089 ns | +0.511 ns, +0.064 ns |
| `scan_en` in mode `shift`, kit's Liberty | hold +0.114 ns at fast, setup +20.68 ns at slow | hold +0.218 ns, setup +21.48 ns | hold +0.140 ns, setup +20.50 ns |
| Latency, line time | 37 cycles in every run, 257 | 40, 257 | 37, 513 |
| Cells, synthesis and placed | 32,655 and 42,718 | 32,918 and 44,860 | 34,716 and 45,385 |
| Power at typical, memories counted | 93.85 mW | 111.41 mW | 107.18 mW |
| IR drop, VDD and VSS | 0.090%, 0.102% | 0.096%, 0.193% | 0.113%, 0.126% |
| DRC (862 rules), LVS, antennas | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| Coverage, mutants | 100% and 100%; 28 of 30, 19 of 20 | the same | the same |
| Faults | 28 of 28 | 11 of 11 | 13 of 13 |
| Scan chains, shifted end to end | 8 of 785 or 786 flops | 8 of 837 or 838 | 8 of 860 or 861 |

Open for release 1.8:

- The register that takes the reset at a clock edge samples the synchronized
  reset on the root of the reset tree, four buffers ahead of the registers
  that the tree resets, so it sees the reset fall first by construction; no
  check measures that order on the layout. The three registers with the
  clocked reset take data from registers with an asynchronous reset and can
  go metastable at the edge where the reset lands, which the clocked term
  masks at the tables. A simulation that starts in reset has unknown table
  enables until the second edge.
- The table memory testbench runs the RTL with the kit's memory models, which
  do nothing on a setup or hold violation; the check is the timing of the
  pins, not the contents after a violation.
- The mean clock arrival at the 140 MHz part's registers is 2.331 ns at slow,
  against 1.883 ns in release 1.3's layout. The port budgets count from it and
  the hand-off views carry it, but a chip that balanced its clock to 1.3 must
  balance it again.
- The items under Open items below stand.

## Targets and results

Figures are those of the 140 MHz part from run 050 (`runs/050-reset-root.rst`,
recorded in `runs/signoff.csv`) on commit `bb234b9`, unless the last column
says otherwise. The grade's and the derivative's tables stand under Release
1.5 and Release 1.6 below, with their figures of release 1.8 in the table
above.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.14 ns at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.667 ns (reorder's item kind into the calibration's product sum), +2.669 ns at fast, TNS 0; recovery +1.876 ns | run 050, `bb234b9` |
| Hold | met at slow and fast, 0.05 ns uncertainty | +0.349 ns at slow, +0.102 ns at fast | run 050, `bb234b9` |
| Shift mode | 25 MHz on eight chains, `scan_en` timed | setup +16.79 ns, hold +0.102 ns; paths from `scan_en` +20.68 ns setup at slow and +0.114 ns hold at fast with the kit's Liberty; eight chains of 785 or 786 flops, spare flops included, each shifted end to end | run 050, `bb234b9` |
| Hand-off views, kit's Liberty | met in both modes and corners | func +0.454 ns setup at slow, +0.080 ns hold at fast; shift +16.77 ns and +0.080 ns | run 050, `bb234b9` |
| I/O | input delay 2.9 ns west, output delay 3.6 ns east | met, port registers within 0.090 ns of the mean clock arrival (2.331 ns at slow) | run 050, `bb234b9` |
| Throughput | one line every 257 cycles | 257 (`FIGURE line_cycles`, workload run) | run 050, `bb234b9` |
| Latency | constant, at most 42 + 2W (48 at W = 3) | 37 in every run, after short lines too | run 050, `bb234b9` |
| Window | 3 to 9 coils, nearest 32,000 cells | W = 3 | run 001, `ee428ec` |
| Size | about 32,000 cells, ceiling 64,000 | 32,655 after synthesis, 42,718 placed with buffers, clock tree, spares and fill | run 050, `bb234b9` |
| Fanout | at most 24 sinks per flop output | at most 21 after the clone stage's copies (`p140/runs/clones.rst`); every net within the Liberty's 8 | run 050, `bb234b9` |
| Outline | die twice as wide as tall at 53% starting utilization, fixed at RTL freeze | die 2268.00 x 1134.00 um (2.000:1), core 2241.12 x 1111.32 um as in 1.0; 55.98% for this netlist at the start (57.16% with the spares), 60.9% placed | run 050, `bb234b9` |
| Spare cells | not in the specification; each kind within about 100 um of every row position | 135 clusters, 1620 spares, all free, every kind within 84.7 um | run 050, `bb234b9` |
| SRAM clock offset | about 0.8 ns at slow, 0.4 ns at fast | 0.79 to 0.89 ns at slow, 0.35 to 0.38 ns at fast | run 050, `bb234b9` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 unused | no net above Metal5, no shape on TopMetal2 | run 050, `bb234b9` |
| IR drop | at most 3% per rail | 0.090% VDD, 0.102% VSS, with the memories' counted power | run 050, `bb234b9` |
| DC current | within the technology LEF's limits | every supply wire and via within its limit | run 050, `bb234b9` |
| DRC, LVS, antennas | no waiver | 0 on all 862 rules, clean, 0 | run 050, `bb234b9` |
| Power | | 93.85 mW on the workload at typical, with the memories counted by their accesses; 355 nJ per accepted line | run 050, `bb234b9` |
| Verification | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20; 28 faults caught | run 050, `bb234b9` |

## Running

The test command is `make ci`, which `.ci/run` calls. It builds the 140 MHz
part's tree and runs the sign-off command's lock, design, testbench, coverage
and mutant checks on it with the four stall sweeps, then the memory wrapper
testbench and its failing case, then the part's flow through global placement
with the equivalence proof, the early sign-off run and the floorplan check,
and shows that those checks fail on planted faults. Then it builds speed grade
166's tree, runs its function checks and the stall coverage of its new stages,
builds derivative C128's tree with its function checks, its wrapper
testbench, the check that its stall sweeps fail on 1.3's rule and their stall
record, and last runs the table memory testbench on all three trees. It takes
about seven minutes on 8 threads.

| Target | What it does |
|---|---|
| `make ci` | the landing checks, ending with a count of passed and failed steps |
| `make signoff SIGNOFF_FULL=build/signoff/NAME` | each part from synthesis to GDS in its tree, the whole sign-off run, the hand-off views and their plain timing, the paths from `scan_en`, and the project's layout, spare, scan, four-state and reset checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets the threads of each run; about 35 minutes a part |
| `make signoff-p140`, `make signoff-g166`, `make signoff-c128` | the same for one part, in `build/p140`, `build/g166` or `build/c128` |
| `make p140-source`, `make p140-TARGET` | the 140 MHz part's tree in `build/p140/src` and any target of that tree (such as `p140-gds`, `p140-bench`, `p140-bench-one TEST=clear`) |
| `make g166-source`, `make g166-TARGET`, `make g166-stall-cover` | the same for the grade, and the stall coverage of its new stages (`grade166/README.rst`) |
| `make c128-source`, `make c128-TARGET`, `make c128-read-paths`, `make c128-clone-proof` | the same for the derivative, the read paths of its eight memories with both Liberty revisions, and the proof of its clone stage (`c128/README.rst`) |
| `make table-reset TABLE_RESET_TREE=build/p140/src`, `make table-reset-parts` | the table memory testbench on one part's RTL, or on all three |
| `make wrapper-bench`, `make ci-directed` | the memory wrapper testbench, and with it the old wrapper that must fail |
| `make eco1-source`, `make eco2-source` | release 1.3's sources with late change 1's patches, and with late change 2's over them, in `build/eco1/src` and `build/eco2/src` |
| `make p140-handoff`, `make p140-handoff-timing`, `make p140-scan-enable-timing` | the hand-off views, their timing in plain sta beside a sign-off run, and the paths from `scan_en` on them |
| `make p140-layout-checks CHECK_SIGNOFF=build/signoff/NAME` | the project's checks of the final layout, the spare check among them |
| `make p140-reset-net`, `make p140-clock-stages` | the reset tree and the clock tree of the layout, level by level |
| `make p140-picture-plan`, `make p140-picture-final` | the pictures of the routed block |
| `make p140-power-budget POWER_RUN=build/signoff/NAME` | the power budget of a sign-off run, by part, memory, unit and line |
| `make frozen-start` | rebuilds release 1.0 and writes the start view of the sign-off's `[frozen]` check |

The root's RTL, flow, constraints and testbench are release 1.3's sources
with the repairs of 1.8, and each part's tree is built from them with its
patches and files. The testbench, its cell model, the scan and four-state
benches and the 36 case files of its nine runs are locked with the
specification's limits, so the sign-off's `lock` check compares them too. The
trees make the cases of their other runs with their own model.

Make `build/` a link to a folder outside the checkout if you want the results
to live elsewhere.

## Hand-off

`make signoff-p140` writes the views for chip integration into
`build/p140/build/handoff/`: the GDS, the abstract LEF, the netlist and a
supply-connected netlist for LVS, SPEF at maximum RC (slow) and minimum RC
(fast), a Liberty model for each mode and corner, a stand-alone SDC for each
mode, the latency and clone records, the spare list, and `manifest.txt`,
which lists every file with its size, the release, the commit and the
sign-off run. `doc/integration.rst` tells the chip team how to place, supply,
clock, reset and test the block and what each view leaves out. None of the
views is committed. `make signoff-g166` writes speed grade 166's views the
same way into `build/g166/build/handoff/`, and `make signoff-c128` derivative
C128's into `build/c128/build/handoff/`.

## Tools

The project needs the `signoff` command, which is the sign-off of this block
(`signoff/hussar_eca.toml` for the 140 MHz part with the specification's
limits in `signoff/hussar_eca.limits.toml`, `signoff/hussar_eca_166.toml` for
speed grade 166 with `signoff/hussar_eca_166.limits.toml`, and
`signoff/hussar_eca_c128.toml` for derivative C128 with
`signoff/hussar_eca_c128.limits.toml`; `signoff/hussar_eca_eco1.toml` and
`signoff/hussar_eca_eco2.toml` are the ECOs of releases 1.4 and 1.7, which run
at `7db4ae0`). Synthesis, placement and routing, simulation and equivalence
use the team's tools, whose versions and steps are in `tools/README.rst`.
OpenROAD extracts the hand-off parasitics and draws the pictures, OpenSTA
times the hand-off views, KLayout merges the GDS, Verilator runs the
testbench, and Python 3 runs the reference model and the checks.

## Documents

- `doc/plan.rst`: the design, its latency budget, clocking, floorplan and power.
- `doc/interface.rst`: the ports, beats, configuration and every formula.
- `doc/integration.rst`: what the chip team needs to integrate the block.
- `doc/verification.rst`: the testbench runs and what each covers.
- `doc/design_review.rst`: the findings of the plan's review and how each is covered.
- `p140/p140.mk`: the 140 MHz part's tree, targets and faults (`p140/faults/`).
- `grade166/README.rst`: the files and make targets of speed grade 166.
- `c128/README.rst`: the patches, files and make targets of derivative C128.
- `eco/README.rst`: the patches of late changes 1 and 2, and the layout scripts and make targets of the ECOs of releases 1.4 and 1.7.
- `flow/README.rst`: the flow's stages and targets.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

- 72 of the RTL comparison's 21,287 compare points of the 140 MHz part, all in the product sums, rest on its random runs rather than on proof (33 of 22,548 in the grade).
- The sign-off's own macro power weighs each macro clock edge by the share of all cycles in which the enables are high, so it undercounts the memories, whose clocks are gated by their accesses. The configuration's `[power]` setting adds the difference counted by `scripts/power_budget.py` (17.80 mW in run 050, equal to the derived setting), which carries it into the power figure and the IR analysis. The setting is one figure a memory cell, so each memory gets its cell's average: `u_lb3_ram` is given 1.05 mW too much and `u_lb0_ram` 0.51 mW too little. The setting also reaches neither the report's internal power nor its power table.
- The sign-off command times with the flow platform's copy of the cell Liberty (revision 0.1.3). With the kit's copy (revision 0.1.4), whose input pins carry capacitance ranges, the plain timing of the hand-off views finds 213 ps less setup slack at slow (+0.454 ns) and 22 ps less hold slack at fast (+0.080 ns) on the 140 MHz part, 185 ps and 19 ps on the grade (+0.209 ns setup), all still met.
- All 1620 spares are free in the 1.8 layouts. The metal-only path ran for gates in release 1.4 and for flops, with a new reset leaf, in release 1.7, on the earlier layouts. The free spare gates' inputs are tied low, so the gate-level runs see them only as constants.
- The spare flops sit on the ungated clock, which costs about 0.9 mW at their clock pins and more in the clock network, and the worst hold path at fast (+0.102 ns) is the scan data from one of them to its chain successor.
- Three mutants survive in each part. Each changes no port under any input the specification allows, and the test plan explains each one.
- The stall sweeps (`phases` to `phases4`) count for the sign-off's coverage and mutants but not for its `bench` check or a release, since the testbench has twelve runs. They stall every memory read of lines back to back at every beat with one to three cycles, in each slot of its stream, but the baselined reads of banks 1 and 2 in only one of the high-pass rotations that go with their slot, and reads after an odd number of echoes or bubbles only near the line boundaries (test plan, section Not covered).
- Metal density was not checked and no metal fill was added, since the sign-off configuration sets no density deck. Both are left to the chip, as the integration notes say.
- The flow's repair on extracted wires routed 401 nets of the 140 MHz part and 307 of the grade again, and found nothing to repair on C128.
- The IR drop is judged with each rail fed along its whole TopMetal1 straps. The drop of the chip's grid above them is the chip's share of the budget. Rail segments beside the memory halos are fed from one side only.
- A release run leaves out the kit's extra DRC rules, as the sign-off command does for a release of more than 10,000 cells. Run 050 ran all 862 rules on the 1.8 layouts with no marker.
- The current-density check has no planted fault in the sign-off run, because it reads the sign-off run's own supply currents, which the copy that plants the faults lacks. `make p140-layout-checks-fail` plants them instead.

## Earlier releases

The sections below record earlier releases as they were released. The
commands, files and layouts that they name are those of each release's
commit; release 1.7 is `7db4ae0`.

### Release 1.7: output gain as an all-layer ECO

Release 1.7 adds late change 2: a configuration beat of target 11 sets an
output gain `2^s` (value bits 2:0, reset 0), and every output sample leaves as
`sat16(I * 2^s)` and `sat16(Q * 2^s)`, from output line `k-1` on for a write of
line `k` (interface, section Output gain; plan, section Late change 2). It is
made on release 1.4's routed layout: the gain needs about 260 new gates, while
the spares near the output hold 120 cells of other kinds, so the ECO places new
cells in free sites and routes on Metal1 to Metal5, with the pins, outline and
TopMetal1 straps kept. Releases 1.3 to 1.5 stay as released, and derivative
C128 is released again with its write pointer's copy in its RTL. The ECO's
configuration is `signoff/hussar_eca_eco2.toml`, with the 140 MHz part's
locked limits.

![The ECO's new cells and rerouted nets beside the egress](runs/hussar_eca_eco2_region.png)

The picture (`make eco2-picture`, the layout of run 045) shows the region north of
the line buffer memory `u_lb3_ram`: the new cells as pink marks, in a band from
the result beat registers (left) to the egress (right), and the nets routed
again on Metal2 and Metal3. `runs/hussar_eca_eco2.png` shows the whole block.

Release 1.7 is commit `7db4ae0`. Its release run from a clean checkout, with
the locked limits and testbench beside it (run 046, `runs/046-release.rst`),
is SIGNOFF PASS in all five configurations: `hussar_eca` (release 1.3,
rebuilt), `hussar_eca_eco1` (release 1.4), `hussar_eca_166` (release 1.5) and
`hussar_eca_eco2` each passed 32 checks and `hussar_eca_c128` 31, `lock` and
`record` among them, and nothing is open. The run rebuilt the DEF and netlists
of 1.3 (run 022), of late change 1 (run 025) and of the grade (run 031) byte
for byte, and those of the derivative (run 040) and of late change 2 (run 045)
equal to their new records. `make frozen-sources` found 1.3's sources and
`eco/eco1/` equal to those of `d3ae7c1`, and `make frozen-sources-g166` the
grade's equal to those of `1438fa1`. The hand-off manifests name release
`1.7` and `1.7/hussar_eca_c128`, commit `7db4ae0` and run 046. The release bars
run 590 of the 862 DRC rules, and runs 040 and 045 ran all of them on the
same layouts.

The ECO's whole sign-off run (run 045 on commit `571f70e`,
`runs/045-eco2-record.rst`), with all 862 DRC rules, is SIGNOFF PASS: 31
checks passed, `frozen`, `goals` and 12 faults among them, and nothing
is open. Its hand-off views, their plain timing with the kit's Liberty and the
project's layout, spare, scan, four-state and reset checks passed on the same
build, and the manifest names release `1.7`.

- The new synthesis equals 1.4's outside the cones of the output register,
  the buffer entries and the gain register, register by register (run 041).
  The patch takes 263 gates from it. Sign bits and type bits need none.
- No start cell moved, was resized or removed. 265 cells were added, the six
  gain flops are spares nearest the egress renamed after their register, and
  they take a new reset leaf, since the free leaves lay 200 to 700 um away
  (run 042). 470 nets were routed again: 317 of the patch, 152 over or beside
  a new cell (13 clock nets among them) and 1 that the route let go (run 043).
- The new path from the result beat's type bits through the shifters into
  `out_data` is the block's worst, +0.288 ns at slow. Outside the new logic
  1.4's worst setup and hold stand within 2 ps on the flow's extraction.
- Derivative C128's run 040, with all 862 DRC rules and no other sign-off
  run or landing check beside its mutation step, is SIGNOFF PASS with no
  `[[retimed]]` entry, and every mutant proof finished (28 of 30).

| Target of the ECO | Specification or own goal | Measured (run 045, `571f70e`) |
|---|---|---|
| Core clock | 7.14 ns at slow, 5% OCV, 0.2 ns uncertainty | setup +0.288 ns at slow (`result_beat[32]` through the new shifters into `out_data[13]`), +2.656 ns at fast, TNS 0 |
| Hold | met at slow and fast, 0.05 ns uncertainty | +0.338 ns at slow, +0.097 ns at fast |
| Hand-off views, kit's Liberty | met in both modes and corners | func +0.078 ns setup at slow, +0.052 ns hold at fast; shift +16.69 and +0.052 ns |
| I/O | 2.9 ns in (west), 3.6 ns out (east) | with the kit's Liberty as 1.4 within 20 ps: west inputs +0.913 ns, east outputs +2.254 ns, `out_ready` +1.364 ns |
| Latency, throughput | as 1.4 for every gain | 37 cycles in every run, one line every 257 cycles |
| Fanout | at most 24 sinks per flop output (the project's check on the ECO netlist); the kit's 8 per net | at most 21 (`advance`, 20 before); every net within 8 |
| Layers | signals Metal1 to Metal5, TopMetal1 and TopVia1 kept | no net above Metal5; TopMetal1 and TopVia1 unchanged (`frozen`) |
| `[frozen]` | ports, pins, pin order, outline from 1.4's final layout | 0 changes |
| Cells | start cells moved at most 1% of 41,717, none resized; removed only replaced logic | 0 moved, 0 resized, none removed (the sign-off counts the six renamed spare flops as 6 removed and 6 added); 265 new cells |
| Trees, spares | clock tree, reset tree, ties and unused spares in place and size; new flops' arrivals within the trees' spread | all in place (ECO record); on the flow's extraction, clock 1.858 to 1.860 ns and reset 3.563 to 3.564 ns at slow, within the trees' 1.803 to 1.954 and 1.201 to 3.716 ns (`make eco2-paths`) |
| Outside the new logic | 1.4's worst setup and hold within 50 ps at both corners | +1.103 / +0.340 ns at slow and +2.540 / +0.110 ns at fast, against 1.4's +1.103 / +0.338 and +2.542 / +0.110 (flow's extraction) |
| Scan | chains within the scan checks' spread | eight chains of 784 or 785 flops, as 1.4, shifted end to end |
| IR drop, current | at most 3% per rail; the LEF's DC limits | 0.088% VDD, 0.108% VSS; worst 24.5% of the Metal1 limit (VSS) |
| DRC, LVS, antennas | no waiver | 0 on all 862 rules, clean, 0 |
| Power | on the workload | 89.76 mW at typical (1.4: 89.61 mW) |
| Verification | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20; eight faults of the gain killed |

Open for release 1.7:

- The new path from the result beat's type bits through the shifters into
  `out_data` keeps +0.288 ns at slow with the sign-off's Liberty and +0.078 ns
  with the kit's, the least of any part. The repair sized new cells only, to
  0.3 ns past zero on placement wires.
- 13 clock nets, the egress's gated clocks among them, and `reset_net_2_24`
  were routed again, because their wiring crossed the new cells' sites. The
  clock tree's cells and the insertion spread passed the sign-off's checks,
  but their wires are not 1.4's.
- The gain flops' reset leaf is a new cell of the reset tree, on a level-2 net
  that now drives 6 leaves, since no leaf beside the egress had a free load.
  The tree's latest reset arrival at slow rose from 3.643 to 3.745 ns on the
  flow's extraction, and recovery fell from +4.647 to +4.542 ns.
- `out_data[10]`'s wire was routed again round the new cells, and its
  clock-to-output in the Liberty model grew by up to 0.22 ns at slow.
- The default mutant draw put no mutant in the gain logic. Draws 7 and 11 did,
  and both mutants were caught; their other survivors lie outside the change
  and were not examined.
- The derivative's fix rests on the scan order: whatever flop precedes
  `advance` in a chain keeps room for only 3 loads of its own before the clone
  stage copies it. The derivative's setup fell from +0.611 to +0.418 ns and
  its hold from +0.117 to +0.073 ns with the new synthesis, and its plain
  timing with the kit's Liberty to +0.229 and +0.055 ns.
- The grade's constraints bound `rst_n`'s wire to 3.5 ns and call that half a
  period, which it is at 7.14 ns but not at the grade's 6.0 ns (3.0 ns). The
  grade's sources are frozen at release 1.5, so the comment stays; the bound
  is met.
- The 1.3 and 1.4 items below stand: no density check or fill, the
  per-instance error of the memory power setting, one-side fed rails beside
  the memory halos and the Liberty revision gap, which is 210 ps on the new
  path.

### Release 1.6: derivative C128

Release 1.6 adds a derivative for 128-coil, four-frequency probes: release
1.4's function on lines of 512 channels, with a nine-bit configuration index
(beat bit 19 is index bit 8, so a host of the 64-coil part must send 0 there),
a coil map of 128 seven-bit entries, the clamp at coil 127 and framing at the
512th sample, on the kit's 512-word SRAMs, at 140 MHz in an outline of its own
(plan and integration notes, section Derivative C128). Releases 1.3 to 1.5
stay as released. The derivative is built in a tree of its own (`c128/`):
1.4's patched copy with two patches of its own (the interface, then the
model, case generators and testbench) and its RTL modules and stage scripts
over it. Its sign-off configuration is `signoff/hussar_eca_c128.toml`, with its
own locked limits.

![Plan view of the derivative's routed block](runs/hussar_eca_c128.png)

The picture shows the derivative's routed block of run 038, drawn as the one
above: the eight 512-word SRAMs in 1.3's four rows with the spine gap, now
1050 um wide, the TopMetal1 straps, the pins and the 169 spare clusters.

Release 1.6 is commit `8b7b8d6`. Its release run from a clean checkout, with
the locked limits and testbench beside it (run 039, `runs/039-release.rst`),
is SIGNOFF PASS in all four configurations: `hussar_eca` (release 1.3,
rebuilt), `hussar_eca_eco1` (release 1.4) and `hussar_eca_166` (release 1.5)
each passed 32 checks and `hussar_eca_c128` 31, `lock` and `record` among
them, and nothing is open. The run rebuilt the DEF and netlists of 1.3 (run
022), of the ECO (run 025), of the grade (run 031) and of the derivative (run
038) byte for byte. `make frozen-sources` found 1.3's RTL, constraints, flow
scripts and synthesis script and `eco/eco1/` equal to those of `d3ae7c1`, and
`make frozen-sources-g166` found the grade's folder, configuration, limits and
tree script equal to those of `1438fa1`. The derivative's hand-off manifest
names release `1.6/hussar_eca_c128`, commit `8b7b8d6` and run 039. The release
bars run 590 of the 862 DRC rules, and run 038 ran all of them on the same
layout.

The derivative's whole sign-off run (run 038 on commit `60fd892`,
`runs/038-c128-record.rst`), with all 862 DRC rules, is SIGNOFF PASS: 30
checks passed, `goals` and eleven faults among them, and nothing is open. Its
hand-off views, their plain timing with the kit's Liberty and the project's
layout, spare, scan, four-state and reset checks passed on the same build, and
the manifest names release `1.6/hussar_eca_c128`.

- The first synthesis gave 34,600 cells against the plan's estimate of about
  33,500 (run 035): the coil map grows from 384 to 896 register bits. The
  outline is 87 grid units of 63 sites by 4 rows with 12-site side margins,
  2630.88 x 1315.44 um, at 53.00% starting utilization.
- The memories stay in 1.3's four rows. A three-row arrangement in the order of
  the data flow routed with the same wire but three times the first-pass
  overflow (run 036).
- The tree clocks the memories 1.03 ns ahead of the registers at slow, so the
  512-word reads keep 0.59 to 0.80 ns with the kit's Liberty. Metal1 keeps
  0.3 um from every memory, after run 037 found six M1.e markers where the
  router had run Metal1 0.18 um from the calibration memory's wide Metal1.
- The latency stays 37 cycles, one line every 513 cycles. The stall sweeps take
  their drop length from the pass, since 1.3's rule reaches only a third of
  the pairs of a 513-beat line, and `make c128-sweep-rule-fails` sees their
  check fail on that rule.

| Target of the derivative | Specification | Measured (run 038, `60fd892`) |
|---|---|---|
| Core clock | 7.14 ns at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty | setup +0.611 ns at slow (the high-pass memory's read into its read register), +2.596 ns at fast, TNS 0 |
| Hold | met at slow and fast, 0.05 ns uncertainty | +0.362 ns at slow, +0.117 ns at fast |
| Hand-off views, kit's Liberty | met in both modes and corners; memory reads listed | setup +0.561 ns, hold +0.085 ns in mode `func`; shift +16.81 and +0.085 ns; reads of all eight memories +0.593 to +0.802 ns (sign-off's Liberty +0.611 to +0.824 ns) |
| Shift mode | 25 MHz on eight chains | setup +16.84 ns; eight chains of 859 or 860 flops, shifted end to end |
| I/O | 2.9 ns in (west), 3.6 ns out (east), from the mean arrival | with the kit's Liberty: west inputs +0.742 ns, `out_ready` +1.199 ns, east outputs +1.341 ns, `err_frame` +1.765 ns, scan outputs +1.322 ns |
| Throughput, latency | one line every 513 cycles; constant, at most 48 | 513; 37 in every run, as 1.4 |
| Size | ceiling 67,000 cells | 34,592 after synthesis, 45,329 placed; 53.00% at the start, 59.8% placed |
| Outline | 2:1, 87 to 89 units, 3.40 to 3.65 mm2 | 87 units, 2630.88 x 1315.44 um, 3.461 mm2 |
| Fanout | at most 24 sinks per flop output | at most 20 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no net above Metal5, no shape on TopMetal2 |
| IR drop, current | at most 3% per rail; within the LEF's DC limits | 0.164% VDD, 0.094% VSS; worst 30.8% of the Metal1 limit |
| DRC, LVS, antennas | no waiver | 0 on all 862 rules, clean, 0 |
| Spares, reset tree | as 1.3 | 169 clusters, every kind within 90.1 um; reset tree of 259 buffers for 1506 sinks, recovery +4.767 ns, removal +0.384 ns at fast |
| Power | on the workload, memories counted by access | 107.04 mW at typical, 751 nJ per accepted line |
| Verification | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches; 27 of 30 and 19 of 20 |

Open for the derivative:

- The sign-off's RTL comparison cannot pair the layout's copy of the output
  buffer's write pointer (`u_back.u_egress.tail[1]`, 22 sinks), and then
  fails nearly every register behind it. The pointer is listed under
  `[[retimed]]`, so what it feeds rests on the comparison's random runs, and
  the equivalence tool proves the clone stage from the reset
  (`make c128-clone-proof`) and the final netlist with its copies folded.
- Mutant 1 of the record run, in the egress's occupancy, is equivalent (it
  changes 2 to 3 and 4 to 5 in a comparison with 3). The function run proved
  it so, but the record run's prover ran out of time beside a landing check,
  so the figure there is 27 of 30. 1.3's three surviving mutants survive here
  too.
- No checker records which slots of the 513-beat stream each stall sweep
  held, as the grade's does for its new stages. The sweeps are judged by
  their generator's completeness check of lengths and positions.
- The 1.3 and 1.4 items below hold for the derivative as well: no density
  check or fill, the per-instance error of the memory power setting, one-side
  fed rails beside the memory halos, and the Liberty revision gap (50 ps on
  the derivative's worst path).

### Release 1.5: speed grade 166

Release 1.5 adds a faster part beside the 140 MHz one: speed grade 166,
release 1.4's function hardened anew at a 6.0 ns clock (166.7 MHz), with
the same die, pins, pin order and TopMetal1 straps, so the chip takes either
part in the same hole and only re-times it (plan and integration notes,
section Speed grade 166). Release 1.4 stays as it was released, and `make`
still rebuilds 1.3's and 1.4's layouts exactly from files that are byte for
byte those of 1.4's commit `d3ae7c1`. The grade is built in a tree of its own
(`grade166/`): 1.4's patched copy with the grade's RTL modules, stage scripts
and 6.0 ns constraints over it. Its sign-off configuration is
`signoff/hussar_eca_166.toml`, with its own locked limits.

`runs/hussar_eca_166.png` shows the grade's routed block of run 031, drawn as
the picture above: the floorplan, memories, straps and pins are those of 1.3.

Release 1.5 is commit `1438fa1`. Its release run from a clean checkout, with
the locked limits and testbench beside it (run 034, `runs/034-release.rst`),
is SIGNOFF PASS in all three configurations: `hussar_eca` (release 1.3,
rebuilt), `hussar_eca_eco1` (release 1.4) and `hussar_eca_166` each passed 32
checks, `lock`, `frozen` and `record` among them, and nothing is open. The
run rebuilt the DEF and netlists of 1.3 (run 022), of the ECO (run 025) and
of the grade (run 031) byte for byte, and `make frozen-sources` found 1.3's
RTL, constraints, flow scripts and synthesis script and `eco/eco1/` equal to
those of `d3ae7c1`. The grade's hand-off manifest names release
`1.5/hussar_eca_166`, commit `1438fa1` and run 034. The release bars run 590
of the 862 DRC rules, and run 031 ran all of them on the same layout.

The grade's whole sign-off run (run 031 on commit `9ab943a`,
`runs/031-grade166-record.rst`), with all 862 DRC rules, is SIGNOFF PASS: 31
checks passed, `frozen`, `goals` and nine faults among them, and nothing is
open. Its hand-off views, their plain timing with the kit's Liberty and the
project's layout, spare, scan, four-state and reset checks passed on the same
build, and the manifest names release `1.5/hussar_eca_166`.

- The RTL gets three register stages, one in the product sums of calibration
  and of mixing (carry-save partial sums registered ahead of the final adder)
  and one in the interpolation's axial step, so the latency is 40 in place
  of 37 in every configuration. Every new stage holds with the pipeline's
  stall, the four stall sweeps stall each of them in all 258 slots of its
  stream (`make g166-stall-cover`), and eight mutants that let a stage load
  during a stall are faults that the testbench kills.
- The layout repairs setup past zero by 0.3 ns at placement and 0.45 ns on
  the routed wires, for the kit's own Liberty revision of the hand-off views.
  The clock tree has a strong root and leaf clusters of six, which keep its
  mean register insertion within 0.1 ns of 1.3's. Each scan chain ends on the
  free flop nearest its `scan_out` pin, and `err_frame` is registered 36 um
  from the west edge and runs to its east pin as a buffered route.
- Run 027 built 1.4's RTL at 6.0 ns with 1.3's settings (+0.071 ns), runs 028
  to 030 record the stages, the faults the project's checks found (a weak
  clock root that made the tree 0.45 ns late, unequal chains) and the trials
  on the clock insertion and on the calibration's read path, and run 031
  gave the grade its rows in `runs/signoff.csv`.

| Target of the grade | Specification | Measured (run 031, `9ab943a`) |
|---|---|---|
| Core clock | 6.0 ns at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty | setup +0.437 ns at slow (the calibration memory's read register into the product sum), +1.639 ns at fast, TNS 0 |
| Hold | met at slow and fast, 0.05 ns uncertainty | +0.374 ns at slow, +0.110 ns at fast |
| Hand-off views, kit's Liberty | met in both modes and corners | setup +0.232 ns, hold +0.076 ns in mode `func`; shift +16.73 and +0.076 ns |
| Shift mode | 25 MHz on eight chains | setup +16.75 ns; eight chains of 837 flops, each ending beside its pin, shifted end to end |
| I/O | 2.9 ns in (west), 3.6 ns out (east), from the mean arrival | with the kit's Liberty: west inputs +0.495 ns, into `err_frame` +0.758 ns, `out_ready` +0.551 ns, east outputs +1.129 ns, `err_frame` +0.823 ns, scan outputs +1.215 ns |
| Clock insertion | mean within 0.1 ns of 1.3's 1.883 ns slow and 0.836 ns fast | 1.946 and 0.871 ns; SRAM offset 0.806 ns at slow, 0.351 ns at fast |
| Throughput, latency | one line every 257 cycles; constant, at most 48 | 257; 40 in every run |
| Size | ceiling 64,000 cells | 32,892 after synthesis, 44,941 placed; 56.91% at the start (58.09% with spares), 62.1% placed |
| Fanout | at most 24 sinks per flop output | at most 21 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no net above Metal5, no shape on TopMetal2 |
| IR drop, current | at most 3% per rail; within the LEF's DC limits | 0.157% VDD, 0.124% VSS; worst 28.4% of the Metal1 limit |
| DRC, LVS, antennas | no waiver | 0 on all 862 rules, clean, 0 |
| Spares, reset tree | as 1.3 | 135 clusters, every kind within 84.7 um; reset tree of 156 buffers, recovery +3.310 ns |
| Power | on the workload, memories counted by access | 111.72 mW at typical, 355 nJ per line |
| Verification | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 |

Open for the grade:

- The path from the calibration memory's read register into the first stage
  of its product sums is the worst of the grade, and its slack moved from
  +0.19 to +0.44 ns over layouts of the same RTL. A register for the
  calibration's operands cut it, but its copies overflowed global routing at
  the corner of the calibration memory, so it was dropped (run 030).
- The flow's own extraction reads the long nets from the memories' read
  registers about 0.2 ns better than the sign-off's, so the repair on routed
  wires aims 0.45 ns past zero to keep the sign-off and the kit's Liberty
  met.
- The valid bits of the new stages load during a stall only where that stall
  meets a bubble, which the stall sweeps never bring, so the three valid-bit
  mutants are caught only by the random stalls of other runs, calibration's
  by `soak2` alone (test plan, section Speed grade 166).
- The product sum's new stage and the split axial step were compared with
  1.4's on random and corner values outside the build; the sign-off's RTL
  comparison leaves 33 of 22,536 compare points, in the product sums, to its
  random runs.
- The items open for 1.3 and 1.4 below hold for the grade as well, but for
  the spare reach, which the grade's own spares meet.

Release 1.4 is commit `d3ae7c1`. Its release run from a clean checkout, with
the specification's locked limits and the locked testbench beside it (run
026, `runs/026-release.rst`), is SIGNOFF PASS in both configurations:
`hussar_eca` (release 1.3, rebuilt) and `hussar_eca_eco1` (the ECO) each passed
32 checks, `lock`, `frozen` and `record` among them, and nothing is open. The
hand-off views of the ECO's layout, their plain timing and the project's
layout, spare, scan and four-state checks passed on the same build, and the
manifest names release 1.4, its commit and run 026. The run rebuilt 1.3's
layout of run 022 and the ECO's layout of run 025 exactly, DEF and netlist
byte for byte.

Release 1.4 adds one function, as a metal-only ECO on release 1.3: the host
can clear `err_frame` with a configuration beat of target 10 whose value
bit 0 is 1, at the edge that accepts it, without a reset that would also
clear the control register and the coil map (interface, section Framing and
`err_frame`). Release 1.3's RTL, flow, testbench and sign-off configuration
stay as they are, and `make` still rebuilds its routed layout exactly. The
change stands as patches in `eco/eco1/` (specification, model, testbench and
RTL) that make applies to a copy, and as make stages on 1.3's routed
database (`eco/eco.mk`, the plan, section Late change 1): a new synthesis of
the patched copy, proved equal to 1.3's outside the `err_frame` cone, the
difference of that register's next state mapped onto six spare gates, an
edit that rewires only spare pins and one feedback pin, and a route of the 16
changed nets on Metal1 to Metal3 with every other net held. No cell was
added, removed, moved or resized, and only Metal1, Via1, Metal2, Via2 and
Metal3 change. The ECO has its own sign-off configuration,
`signoff/hussar_eca_eco1.toml`, with the same locked limits, a `[frozen]`
table against 1.3's final layout and goals of its own, and `make signoff`
signs off both 1.3 and the ECO.

![The ECO's patch: changed nets and used spares](runs/hussar_eca_eco1_patch.png)

The picture shows the west part of the block where the patch lies (x 0 to
700 um, y 150 to 420 um), from run 025: the wiring of the 16 changed nets on
Metal2 (red) and Metal3 (green) and the seven rewired cells as pink squares,
the six spares in clusters 23, 25 and 27 and the gate whose feedback pin
moved. `runs/hussar_eca_eco1.png` shows the same over the whole block.

The ECO's whole sign-off run (run 025 on commit `c0dfb05`, `runs/024-eco1.rst`), with all 862
DRC rules, is SIGNOFF PASS: 31 checks passed, `frozen`, `goals`, `equiv` and
`faults` among them, and nothing is open. Its hand-off views, their plain
timing and the project's layout, spare, scan and four-state checks passed on
the same build, and the manifest names release 1.4. The run was made in a
fresh clone, which rebuilt 1.3's layout with run 022's DEF and netlist hashes
and the ECO's layout byte for byte as in the build where it was made.

| Release 1.4 against 1.3 | 1.3 (run 022) | 1.4 (run 025) |
|---|---|---|
| Cells, placed and their places | 41,709 | the same; 0 added, removed, moved or resized |
| Spares in use | none | 6 of 1620: two NAND, two NOR, an inverter and an AOI |
| Nets routed again | | 16 (10 existing, 6 new), 2284 um of wire |
| Masks that change | | Metal1, Via1, Metal2, Via2, Metal3 |
| Worst setup slack, slow and fast | +0.934, +2.657 ns | +0.934, +2.657 ns |
| Worst hold slack, slow and fast | +0.336, +0.096 ns | +0.336, +0.096 ns |
| Worst path through the new logic | | `in_valid` to `err_frame`, setup +1.026 ns at slow; hold +0.304 ns at fast from `in_data[29]` |
| Power at typical, macros counted | 89.60 mW | 89.61 mW |
| Static IR drop, VDD and VSS | 0.088%, 0.108% | 0.088%, 0.108% |
| DRC (862 rules), LVS, antennas | 0, clean, 0 | 0, clean, 0 |

Release 1.3 is commit `95a4428`. Its release run from a clean checkout,
with the specification's locked limits and the locked testbench beside it
(run 023, `runs/023-release.rst`), is SIGNOFF PASS: 32 checks passed, `lock`,
`frozen` and `record` among them, and nothing is open. The hand-off views,
their plain timing and the project's layout, spare, scan and four-state
checks passed on the same build, and the manifest names release 1.3, its
commit and run 023. The run rebuilt the layout of run 022 exactly, DEF and
netlist byte for byte.

Release 1.3 adds what a production block has and 1.2 lacked, with the RTL,
outline, pins, pin order and TopMetal1 straps unchanged. It carries spare
cells for a fix in metal only: 135 clusters of a scan flop with a reset, a
strong buffer, a mux, an XOR, inverters, NAND, NOR, AOI and OAI gates, fixed
on a grid before placement, with every input tied through a tie cell and
every kind within 100 um of every row position (design review DR18, the plan,
section Spare cells). The spare flops are clocked and on the scan chains, so
one brought into use is clocked and tested as it stands, and the hand-off
lists every spare (`spares.txt`). The synchronized reset gets a buffer tree
of its own, built by the flow with the synchronizer at its root, where the
repairs had laid 326 buffers in chains up to 32 deep (DR19). Its worst
recovery went from +0.863 to +4.528 ns at slow, and the worst setup path is a
data path again. The sign-off's power figure and IR analysis now carry the
memories' power counted by their accesses. The whole sign-off run of 1.3
(run 022, `runs/020-spares-reset-tree.rst`) is SIGNOFF PASS with no open item.

| Release 1.3 against 1.2 | 1.2 (run 018) | 1.3 (run 022) |
|---|---|---|
| Cells after synthesis | 32,305 | 32,305 |
| Cells placed, with buffers, clock tree, spares and fill | 39,881 | 41,709 |
| Spare cells and their tie cells | none | 1620 and 405 in 135 clusters, 29,393 um2 (1.9% of the standard-cell area) |
| Utilization at the start, placed | 52.30%, 59.1% | 52.30% without the spares and 53.48% with them, 60.3% |
| Reset net | 892 sinks, 326 buffers laid by the repairs, 1 to 32 deep, 3.1 mm longest path | 895 sinks, a tree of 156 buffers, 4 deep everywhere, 2.1 mm longest path |
| Worst setup path at slow | +0.863 ns, recovery at the end of the 2.5 mm reset branch | +0.934 ns, a data path in `u_mixing` |
| Worst recovery, removal | +0.863 ns at slow, +0.266 ns at fast | +4.528 ns at slow, +0.441 ns at fast |
| Power at typical, macros counted: clock network, sequential, combinational, macros | 11.26, 34.71, 10.95, 30.73 mW | 12.46, 35.46, 10.88, 30.80 mW |
| Power at typical, macros counted, total | 87.71 mW | 89.60 mW |
| Energy per line, macros counted | 332 nJ | 339 nJ |

The spares cost about 1.9 mW, most of it the clock pins of the 135 spare
flops (0.87 mW) and the clock branches to them. The energy per line is the
workload's energy over its 12 lines, with its reset, configuration and fill.

Release 1.2 is commit `0663453`, signed off as it was. Its release run from a clean checkout,
with the specification's locked limits and the locked testbench beside it
(run 019, `runs/019-release.rst`), is SIGNOFF PASS: 32 checks passed, `lock`
and `frozen` among them, and nothing is open. The hand-off views, their plain
timing and the project's layout, scan and four-state checks passed on the same
build, and the manifest names release 1.2, its commit and run 019.
In release 1.2 the memory wrappers hold a read word in
their read register until the stage that uses it has taken it, so no read
stream keeps a copy of its word any more (design review DR12). In 1.0 and 1.1
the wrappers reloaded after every read whatever the stall, and 304 flops in
the calibration and mixing tables, banks 1 and 2 and the high-pass state kept
copies. Each wrapper now also gates its macro's clock with the access enable,
because the kit's Liberty lets a macro output change at any clock edge, and
the coil map, which was clocked every cycle, sits behind a clock gate of its
own. The changes follow the power budget of release 1.1 (`runs/power/`). The
outline, pins, pin order and TopMetal1 straps are exactly those of 1.0, held
by the sign-off's `[frozen]` check, so the chip takes 1.2 without a change to
its floorplan or grid. The smaller netlist starts at 52.30% in the frozen
core (DR15). The whole sign-off run of 1.2 (run 018,
`runs/018-wrapper-hold.rst`) is SIGNOFF PASS with no open item, and the
hand-off views, their plain timing and the project's layout, scan and
four-state checks passed on the same build.

| Release 1.2 against 1.1 | 1.1 (run 015 or 016) | 1.2 (run 018) |
|---|---|---|
| Cells after synthesis | 33,075 | 32,305 |
| Cells placed, with buffers, clock tree and fill | 40,666 | 39,881 |
| Flops, layout copies included | 6642 | 6300 |
| Utilization at the start, placed | 53.02%, 60.1% | 52.30%, 59.1% |
| Power, sign-off report: clock network, sequential, combinational, macros | 14.38, 38.90, 11.03, 22.15 mW | 11.26, 34.71, 10.95, 12.99 mW |
| Power, sign-off report, total | 86.46 mW | 69.91 mW |
| Power with the macros counted by their accesses | 95.22 mW | 87.71 mW |
| Energy per line, sign-off report and with the macros counted | 327 nJ, 360 nJ | 264 nJ, 332 nJ |

The sign-off's macro power undercounts the memories, the single-port ones in
1.1 and all of them far more once their clocks are gated, since it weighs each
macro clock edge by the share of all cycles in which each enable is high, as
if the enables were independent of each other and of the edges. Counted by their reads,
writes and idle edges with the memories' Liberty energies, the macros draw
30.85 mW in 1.1 and 30.73 mW in 1.2, so the real gain of 1.2 is about 7.5 mW,
not the 16.6 mW between the sign-off totals. The energy per line is the
workload's energy over its 12 lines, with its reset, configuration and fill.

Release 1.1 is commit `62a0be7`, signed off as it was: its release run from a
clean checkout, with the specification's locked limits beside it (run 016,
`runs/016-release.rst`), is SIGNOFF PASS, with 32 checks passed, `lock` and
`frozen` among them, and nothing open. It gave every register that the layout
copies an asynchronous reset (99 registers more than in 1.0), so that a copy
and its source agree from the reset on (DR14).

Release 1.0 is commit `ff9fd3d`, signed off as it was: its release run from a
clean checkout (run 013, `runs/013-release.rst`) passed every check of the
sign-off command but the random runs of the RTL comparison, so its verdict is
SIGNOFF FAIL. That item stood in `signoff/pending` with a reason starting
`tool:` (`runs/011-die-outline.rst`), and the flow's own equivalence proof of
the final netlist stood in for it. Release 1.1 removed its cause. The RTL is
frozen at a window of three coils, and 1.1 and 1.2 changed it after the freeze
for the reasons above.
