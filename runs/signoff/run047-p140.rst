Sign-off report, run 047, the 140 MHz part
==========================================

Lines from the report of ``make signoff-p140 SIGNOFF_FULL=build/signoff/run047
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` on commit ``977a404``, the 140 MHz part's
new layout in its configuration ``hussar_eca`` (the run that wrote its rows of
``runs/signoff.csv``). The whole report stays in ``build/p140/build/signoff/run047``.

Verdict::

    SIGNOFF PASS hussar_eca: 31 passed; not applicable: rebuilt, levels, record

Frozen and goals::

    frozen      ports, pins, pin_order, outline, layer/TopMetal1: 0 changes against release 1.0
    goals       die and core 2268.0 x 1134.0 um, 2241.12 x 1111.32 um; latency 11 under the bound, spread 0

Worst paths::

    setup/func/slow_1p08V_125C      0.76366 ns, u_front.u_reorder.reordered_kind[1]$_DFF_P_/Q to
                                    u_front.u_calibration.u_in_phase.product_a_sum[22]$_DFF_P_/D
    setup/func/fast_1p32V_m40C      2.6962 ns
    hold/func/slow_1p08V_125C       0.28154 ns
    hold/func/fast_1p32V_m40C       0.096786 ns, spare_c021_flop1/Q to
                                    u_back.u_interpolation.g_part[1].previous_blend[6]$_DFF_P_/SCD
    setup/shift/slow_1p08V_125C     16.823 ns (scan_en timed, not held)
    hold/shift/fast_1p32V_m40C      0.096786 ns
    recovery/func/slow              1.8872 ns, rst_n to u_reset_sync.stages[0]$_DFF_PN0_/RESET_B
    removal/func/fast               0.56662 ns
    clocks                          skew 0.157 ns, port skew 0.068 ns at slow (at most 0.5), mean arrival 2.215 ns

Logic::

    equiv       6317 of 6317 registers' next states, 37 of 37 outputs and 2308 of 2308 macro inputs
                proved equal to the synthesised netlist
    rtl         6268 of 6342 registers' next states proved; 74 of 21287 compare points rest on
                20000 random cycles, all in the product sums
    crossings   0 unlisted in either mode; reset/rst_n 2, other/rst_n 899
    coverage    788 of 788 lines, 310 of 310 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      28 of 28, backlog_short by the clear run (latency 38 at output line 4, earlier lines had 37)
                and table_enable_async by the table memory testbench among them

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         11 of 11 items passed, 0 opens, 0 shorts
    routing     0 of 41516 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    electrical  fanout worst 8 (at most 8)
    ir          VDD 0.0788 % (0.945 mV), VSS 0.0944 % (1.13 mV)
    power       89.44 mW on the workload at typical, 17.80 mW of it the memories' counted clock power
