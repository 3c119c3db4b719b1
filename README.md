# Hussar-ECA

Hussar-ECA is the eddy-current array conditioning engine of a tube-inspection
ASIC. It takes the demodulated stream of a 64-coil, four-frequency array probe,
one line of 256 complex samples at a time, puts each line into geometric order,
calibrates it, cancels the support-plate signal, removes the axial and
circumferential baselines and interpolates the helical scan onto a regular
grid. It is one flat block (`hussar_eca`) on IHP SG13G2 with a 140 MHz core
clock, about 33,000 standard cells and eight SRAMs.

![Routed layout](runs/hussar_eca.png)

The block is signed off. `make signoff` on commit `66c661a` gave SIGNOFF
PASS in both modes at every corner, and the project's own layout, scan and
four-state checks passed, first on the working tree (run 008, which recorded
`runs/signoff.csv`) and then from a clean checkout (run 009), with the same
figures. The RTL is frozen at a window of three coils.

## Targets and results

Figures are from the sign-off run of run 008 (`runs/signoff/run010.rst`)
unless the last column says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.14 ns at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.722 ns, TNS 0 | run 008, `66c661a` |
| Hold | met at slow and fast, 0.05 ns uncertainty | +0.343 ns at slow, +0.113 ns at fast | run 008, `66c661a` |
| Shift mode | 25 MHz on eight chains | setup +13.77 ns, hold +0.113 ns; eight chains of 806 or 807 flops, each shifted end to end | run 008, `66c661a` |
| I/O | input delay 2.9 ns west, output delay 3.6 ns east | met, port skew 0.061 ns | run 008, `66c661a` |
| Throughput | one line every 257 cycles | 257 (`FIGURE line_cycles`, workload run) | run 008, `66c661a` |
| Latency | constant, at most 42 + 2W (48 at W = 3) | 37 in every run and configuration | run 008, `66c661a` |
| Window | 3 to 9 coils, nearest 32,000 cells | W = 3 | run 001, `ee428ec` |
| Size | about 32,000 cells, ceiling 64,000 | 33,072 after synthesis, 40,817 placed with buffers, clock tree and fill | run 008, `66c661a` |
| Fanout | at most 24 sinks per flop output | at most 20 after cloning (`runs/clones.rst`) | run 008, `66c661a` |
| Outline | 2:1 at 53% starting utilization, fixed at RTL freeze | core 2232.48 x 1115.10 um, die 2252.64 x 1137.78 um, 53.0% at start, 60.1% final | run 008, `66c661a` |
| SRAM clock offset | about 0.8 ns at slow, 0.4 ns at fast | 0.84 ns at slow, 0.36 ns at fast | run 008, `66c661a` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 unused | no net above Metal5, no shape on TopMetal2 | run 008, `66c661a` |
| IR drop | at most 3% per rail | 0.068% VDD, 0.069% VSS | run 008, `66c661a` |
| DC current | within the technology LEF's limits | worst 21.7% of the Metal1 limit (VSS) | run 008, `66c661a` |
| DRC, LVS, antennas | no waiver | 0, clean, 0 | run 008, `66c661a` |
| Power | | 85.3 mW on the workload at typical | run 008, `66c661a` |
| Verification | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | run 008, `66c661a` |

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
| `make synth`, `make floorplan`, `make place` | the flow stages under `build/flow/` |
| `make picture` | a picture of the placed design |

Make `build/` a link to a folder outside the checkout if you want the results
to live elsewhere.

## Tools

The project needs the `signoff` command, which is the sign-off of this block
(`signoff/hussar_eca.toml`, with the specification's limits in
`signoff/hussar_eca.limits.toml`). Synthesis, placement and routing,
simulation and equivalence use the team's tools, whose versions and steps are
in `tools/README.rst`. OpenROAD draws the pictures, Verilator runs the
testbench, and Python 3 runs the reference model and the checks.

## Documents

- `doc/plan.rst`: the design, its latency budget, clocking, floorplan and power.
- `doc/interface.rst`: the ports, beats, configuration and every formula.
- `doc/verification.rst`: the testbench runs and what each covers.
- `doc/design_review.rst`: the findings of the plan's review and how each is covered.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

- Three mutants survive. Each changes no port under any input the specification allows, and the test plan explains each one.
- The memory wrappers reload their read register after every read, so each stalled read stream keeps a copy of its word (about 440 flops, design review DR12). A wrapper that holds its read data during a stall would remove them.
- Metal density was not checked and no metal fill was added, since the sign-off configuration sets no density deck.
- The sign-off command's RTL comparison lists the recoded control registers and the product-sum units as retimed, and 59 of its 22,414 compare points rest on random cycles rather than proof. The equivalence check of the flow proves the final netlist, with the register copies folded into their sources.
- The ECO stage on the routed database found nothing to repair, so its repair path has only run on a test with a forced hold margin.
- The IR drop is judged with each rail fed along its whole TopMetal1 straps. The drop of the chip's grid above them is the chip's share of the budget.
