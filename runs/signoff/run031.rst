Sign-off report, run 031
========================

Lines from the report of ``make signoff-g166 SIGNOFF_FULL=build/signoff/run031-full
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``9ab943a``, speed grade
166 in its configuration ``hussar_eca_166`` (the run that wrote its rows of
``runs/signoff.csv``). The whole report stays in the grade's build folder.

Verdict::

    SIGNOFF PASS hussar_eca_166: 31 passed; not applicable: rebuilt, levels, record

Frozen against release 1.0's start view, and the goals::

    ports, pins, pin_order, outline     0 changes
    layer/TopMetal1                     0 changes
    bench_line_cycles                   257 (at most 257)
    latency_over_bound                  -8 (at most 0)
    latency_spread                      0 (at most 0)
    die, core width and height          2268.0 x 1134.0 um, 2241.12 x 1111.32 um

Worst paths, mode ``func``::

    setup/func/slow_1p08V_125C      0.43713 ns, u_front.u_calibration.u_cal_ram.read_data[9]$_DFF_P_/Q
                                    to u_front.u_calibration.u_quadrature.product_a_sum[20]$_DFF_P_/D
    output_setup/func/slow          0.8682 ns, u_front.u_ingress.err_frame$_DFFE_PP0P_/Q to err_frame
    hold/func/fast_1p32V_m40C       0.11025 ns
    port_skew/func/slow/clk         0.083973 ns (at most 0.5), mean 1.946; 0 of 168 port registers over

Logic::

    equiv       6731 of 6731 registers' next states, 37 of 37 outputs and 2308 of 2308 macro inputs
                proved equal to the synthesised netlist
    rtl         6726 of 6759 registers' next states proved, 0 differences in 64 random runs of 20000 cycles
    gatesim     12 runs on the synthesised and the final netlist pass from three random starts and all ones
    coverage    774 of 774 lines, 296 of 296 branches
    mutants     28 of 30 caught, 19 of 20 in control logic
    faults      9 of 9 caught

Decks and layout::

    drc deck        ran 862 KLayout rules, no marker
    lvs top         compared 116735 instances, 45502 nets and 95 ports; 0 opens, 0 shorts
    routing rules   0 violations; 0 of 44015 signal nets open
    antenna nets    0 nets break an antenna rule
    ir drop         VDD 0.1566 % (1.88 mV), VSS 0.1237 % (1.48 mV), at most 3
    power           111.7 mW on the workload run, mode func, typical corner
