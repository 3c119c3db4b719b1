# Hussar-ECA

Hussar-ECA is the eddy-current array conditioning engine of a tube-inspection
ASIC. It takes the demodulated stream of a 64-coil, four-frequency array probe,
one line of 256 complex samples at a time, puts each line into geometric order,
calibrates it, cancels the support-plate signal, removes the axial and
circumferential baselines and interpolates the helical scan onto a regular
grid. It is one flat block (`hussar_eca`) on IHP SG13G2 with a 140 MHz core
clock, about 33,000 standard cells and eight SRAMs.

![Plan view of the routed block](runs/hussar_eca.png)

The picture shows the routed block of run 015 from above: the eight SRAMs in
black with their names, the standard-cell area in grey, the TopMetal1 supply
straps in blue and the signal pins as pink marks on the west, north and east
edges. `runs/hussar_eca_routed.png` shows every layer.

Release 1.1 is commit `62a0be7`. Its release run from a clean checkout,
with the specification's locked limits beside it (run 016,
`runs/016-release.rst`), is SIGNOFF PASS: 32 checks passed, `lock` and
`frozen` among them, and nothing is open. The hand-off views, their plain
timing and the project's layout, scan and four-state checks passed on the
same build, and the manifest names release 1.1, its commit and run 016.

Release 1.1 gives every register that the layout copies an asynchronous reset
(99 registers more than in 1.0), so that a copy and its source agree from the
reset on. In 1.0 the sign-off command's RTL comparison started the 79 copies
of registers without a reset apart from their sources, and silicon could have
too, until their first enabled edge. The flow now derives that set of
registers from the synthesized netlist and stops on a member without a reset,
the scan stitch keeps a copied flop's predecessor reset or within the fanout
limit, and the clone stage copies only flops with a reset. The outline, pins,
pin order and TopMetal1 straps are exactly those of 1.0, which the sign-off's
`[frozen]` check holds against 1.0's layout, so the chip takes 1.1 without a
change to its floorplan or grid. Only the contents of the views differ. The
whole sign-off run of 1.1 (run 015, `runs/014-reset-copies.rst`) is SIGNOFF
PASS with no open item, and the hand-off views, their plain timing and the
project's layout, scan and four-state checks passed on the same build.

Release 1.0 is commit `ff9fd3d`, signed off as it was: its release run from a
clean checkout (run 013, `runs/013-release.rst`) passed every check of the
sign-off command but the random runs of the RTL comparison, so its verdict is
SIGNOFF FAIL. That item stood in `signoff/pending` with a reason starting
`tool:` (`runs/011-die-outline.rst`), and the flow's own equivalence proof of
the final netlist stood in for it. Release 1.1 removes its cause, and the row
is gone. The RTL is frozen at a window of three coils, and 1.1 changed it
after the freeze for the reason above (design review DR14).

## Targets and results

Figures are from run 015 (`runs/014-reset-copies.rst`, recorded in
`runs/signoff.csv`) on commit `e13860d`, unless the last column says
otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.14 ns at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.970 ns, TNS 0 | run 015, `e13860d` |
| Hold | met at slow and fast, 0.05 ns uncertainty | +0.304 ns at slow, +0.099 ns at fast | run 015, `e13860d` |
| Shift mode | 25 MHz on eight chains | setup +14.48 ns, hold +0.099 ns; eight chains of 806 or 807 flops, each shifted end to end | run 015, `e13860d` |
| I/O | input delay 2.9 ns west, output delay 3.6 ns east | met, port registers within 0.082 ns of the mean clock arrival | run 015, `e13860d` |
| Throughput | one line every 257 cycles | 257 (`FIGURE line_cycles`, workload run) | run 015, `e13860d` |
| Latency | constant, at most 42 + 2W (48 at W = 3) | 37 in every run and configuration | run 015, `e13860d` |
| Window | 3 to 9 coils, nearest 32,000 cells | W = 3 | run 001, `ee428ec` |
| Size | about 32,000 cells, ceiling 64,000 | 33,075 after synthesis, 40,666 placed with buffers, clock tree and fill | run 015, `e13860d` |
| Fanout | at most 24 sinks per flop output | at most 20 after 192 register copies of 79 flops, each with a reset (`runs/clones.rst`) | run 015, `e13860d` |
| Outline | die twice as wide as tall at 53% starting utilization, fixed at RTL freeze | die 2268.00 x 1134.00 um (2.000:1), core 2241.12 x 1111.32 um as in 1.0, 53.0% at start, 60.1% final | run 015, `e13860d` |
| SRAM clock offset | about 0.8 ns at slow, 0.4 ns at fast | 0.80 ns at slow, 0.34 ns at fast | run 015, `e13860d` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 unused | no net above Metal5, no shape on TopMetal2 | run 015, `e13860d` |
| IR drop | at most 3% per rail | 0.081% VDD, 0.084% VSS | run 015, `e13860d` |
| DC current | within the technology LEF's limits | worst 23.4% of the Metal1 limit (VDD) | run 015, `e13860d` |
| DRC, LVS, antennas | no waiver | 0, clean, 0 | run 015, `e13860d` |
| Power | | 86.5 mW on the workload at typical | run 015, `e13860d` |
| Verification | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | run 015, `e13860d` |

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, testbench and mutant checks, then the flow through
global placement with the equivalence proof, the early sign-off run and the
floorplan check, and then shows that those checks fail on planted faults. It
takes a few minutes on 8 threads.

| Target | What it does |
|---|---|
| `make ci` | the landing checks, ending with a count of passed and failed steps |
| `make bench` | the nine testbench runs against the reference model |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make gds` | the flow stages under `build/flow/` |
| `make signoff SIGNOFF_FULL=build/signoff/NAME` | the flow to GDS, the whole sign-off run, the hand-off views and their plain timing, and the project's layout, scan and four-state checks; 15 to 25 minutes |
| `make handoff`, `make handoff-timing` | the hand-off views, and their timing in plain sta beside a sign-off run |
| `make picture-plan`, `make picture-final` | the pictures of the routed block |
| `make frozen-start` | rebuilds release 1.0 and writes the start view of the sign-off's `[frozen]` check |

Make `build/` a link to a folder outside the checkout if you want the results
to live elsewhere.

## Hand-off

`make handoff HANDOFF_RUN=build/signoff/NAME` writes the views for chip
integration into `build/handoff/`: the GDS, the abstract LEF, the netlist and
a supply-connected netlist for LVS, SPEF at maximum RC (slow) and minimum RC
(fast), a Liberty model for each mode and corner, a stand-alone SDC for each
mode, the latency and clone records, and `manifest.txt`, which lists every
file with its size, the release, the commit and the sign-off run. `doc/integration.rst`
tells the chip team how to place, supply, clock, reset and test the block and
what each view leaves out. None of the views is committed.

## Tools

The project needs the `signoff` command, which is the sign-off of this block
(`signoff/hussar_eca.toml`, with the specification's limits in
`signoff/hussar_eca.limits.toml`). Synthesis, placement and routing,
simulation and equivalence use the team's tools, whose versions and steps are
in `tools/README.rst`. OpenROAD extracts the hand-off parasitics and draws the
pictures, OpenSTA times the hand-off views, KLayout merges the GDS, Verilator
runs the testbench, and Python 3 runs the reference model and the checks.

## Documents

- `doc/plan.rst`: the design, its latency budget, clocking, floorplan and power.
- `doc/interface.rst`: the ports, beats, configuration and every formula.
- `doc/integration.rst`: what the chip team needs to integrate the block.
- `doc/verification.rst`: the testbench runs and what each covers.
- `doc/design_review.rst`: the findings of the plan's review and how each is covered.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

- 74 of the RTL comparison's 22,288 compare points, all in the product sums, rest on its random runs rather than on proof.
- The sign-off command times with the flow platform's copy of the cell Liberty (revision 0.1.3). With the kit's copy (revision 0.1.4), whose input pins carry capacitance ranges, the plain timing of the hand-off views finds 219 ps less setup slack at slow (+0.750 ns) and 28 ps less hold slack at fast (+0.071 ns), both still met. With the platform's copy the same session equals the sign-off.
- Three mutants survive. Each changes no port under any input the specification allows, and the test plan explains each one.
- The memory wrappers reload their read register after every read, so each stalled read stream keeps a copy of its word (about 440 flops, design review DR12). A wrapper that holds its read data during a stall would remove them.
- Metal density was not checked and no metal fill was added, since the sign-off configuration sets no density deck. Both are left to the chip, as `doc/integration.rst` says.
- The ECO stage on the routed database found nothing to repair, so its repair path has only run on a test with a forced hold margin.
- The IR drop is judged with each rail fed along its whole TopMetal1 straps. The drop of the chip's grid above them is the chip's share of the budget. Rail segments east of `u_mix_ram` are still fed from one side only. In 1.0 they gave the worst drop (0.197%), and in 1.1 the worst drop (0.084%) lies elsewhere.
- The release run (run 016) leaves out the kit's extra DRC rules, as the sign-off command does for a release of more than 10,000 cells. Run 015 ran all 862 rules on the same layout with no marker.
- The current-density check has no planted fault in the sign-off run, because it reads the sign-off run's own supply currents, which the copy that plants the faults lacks. `make layout-checks-fail` plants them instead.
