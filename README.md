# Hussar-ECA

Hussar-ECA is the eddy-current array conditioning engine of a tube-inspection
ASIC. It takes the demodulated stream of a 64-coil, four-frequency array probe,
one line of 256 complex samples at a time, puts each line into geometric order,
calibrates it, cancels the support-plate signal, removes the axial and
circumferential baselines and interpolates the helical scan onto a regular
grid. It is one flat block (`hussar_eca`) on IHP SG13G2 with a 140 MHz core
clock, about 33,000 standard cells and eight SRAMs.

![Placed layout](runs/hussar_eca.png)

The block is **not signed off**. The RTL, testbench and flow through detailed
placement are complete and pass, and the clock tree, routing and the whole
sign-off run are the open work listed below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.14 ns at slow, 1.08 V, 125 C, 5% OCV | placed, ideal clock: worst slack +0.965 ns, TNS 0 | run 002, `3949c66` |
| Hold | met at slow and fast | +0.101 ns before the clock tree | run 002, `3949c66` |
| Shift mode | 40 ns, eight chains | +14.056 ns setup; eight chains of 806 or 807 flops | run 002, `3949c66` |
| Throughput | one line every 257 cycles | 257 (`FIGURE line_cycles`, workload run) | bench, `3949c66` |
| Latency | constant, at most 42 + 2W (48 at W = 3) | 37 in every run and configuration | bench, `3949c66` |
| Window | 3 to 9 coils, nearest 32,000 cells | W = 3 | run 001, `ee428ec` |
| Size | about 32,000 cells, ceiling 64,000 | 33,063 after synthesis | run 001, `ee428ec` |
| Fanout | at most 24 sinks per flop output | not measured yet | open |
| Outline | 2:1 at 53% starting utilization | core 2232.48 x 1115.10 um, die 2252.64 x 1137.78 um, 53.0% | run 002, `3949c66` |
| Pins | inputs west, outputs east, clock, reset and scan north | as planned, held by the floorplan check in CI | run 002, `3949c66` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as planned; routing not done yet | run 002, `3949c66` |
| IR drop | at most 3% per rail, within the LEF's DC limits | not measured yet | open |
| Equivalence | placed netlist equal to the RTL | proved, `scan_en` and `test_mode` at 0 | run 002, `3949c66` |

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

- The clock tree with the SRAM clock offset, routing, GDS and the whole sign-off run.
- Cloning of the stall, coefficient and line-boundary controls from placed timing, with its record.
- The scan shift simulation, the four-state check after reset and the project's own layout checks.
- Five mutants survive the testbench (listed by the sign-off run) and need better tests.
- RTL freeze, with coverage in CI from then on.
