Sign-off report, run 047, speed grade 166
=========================================

Lines from the report of ``make signoff-g166 SIGNOFF_FULL=build/signoff/run047
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` on commit ``977a404``, the grade's new
layout in its configuration ``hussar_eca_166`` (the run that wrote its rows of
``runs/signoff.csv``). The whole report stays in ``build/g166/build/signoff/run047``.

Verdict::

    SIGNOFF PASS hussar_eca_166: 31 passed; not applicable: rebuilt, levels, record

Frozen and goals::

    frozen      ports, pins, pin_order, outline, layer/TopMetal1: 0 changes against release 1.0
    goals       15 of 15; latency 8 under the bound, spread 0

Worst paths::

    setup/func/slow_1p08V_125C      0.49863 ns, u_front.u_reorder.reordered_kind[0]$_DFF_P_/Q to
                                    u_front.u_calibration.u_quadrature.product_a_sum[21]$_DFF_P_/D
    setup/func/fast_1p32V_m40C      1.7421 ns
    hold/func/slow_1p08V_125C       0.37113 ns
    hold/func/fast_1p32V_m40C       0.10336 ns, spare_c044_flop1/Q to u_front.u_ingress.record_valid[2]$_DFFE_PP0P_/SCD
    setup/shift/slow_1p08V_125C     17.104 ns (scan_en timed, not held)
    recovery/func/slow              2.4231 ns, rst_n to u_reset_sync.stages[1]$_DFF_PN0_/RESET_B
    removal/func/fast               0.42288 ns
    clocks                          skew 0.128 ns, port skew 0.048 ns at slow (at most 0.5), mean arrival 2.002 ns

Logic::

    equiv       6737 of 6737 registers' next states, 37 of 37 outputs and 2308 of 2308 macro inputs
                proved equal to the synthesised netlist
    rtl         6730 of 6763 registers' next states proved; 33 of 22548 compare points rest on
                20000 random cycles
    coverage    787 of 787 lines, 304 of 304 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      11 of 11, backlog_short (latency 41 at output line 4, earlier lines had 40) and
                table_enable_async among them

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         11 of 11 items passed, 0 opens, 0 shorts
    routing     0 of 44301 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    electrical  fanout worst 8 (at most 8)
    ir          VDD 0.1128 % (1.35 mV), VSS 0.1166 % (1.40 mV)
    power       111.89 mW on the workload at typical
