Sign-off report, run 050, speed grade 166
=========================================

Lines from the report of ``make signoff-g166 SIGNOFF_FULL=build/signoff/run050
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` on commit ``bb234b9``, the layout of release 1.8
in its configuration ``hussar_eca_166`` (the run that wrote its rows of ``runs/signoff.csv``).
The whole report stays in ``build/g166/build/signoff/run050``.

Verdict::

    SIGNOFF PASS hussar_eca_166: 31 passed; not applicable: rebuilt, levels, record

Worst paths::

    setup/func/slow_1p08V_125C      0.39364 ns, u_front.u_calibration.u_cal_ram.read_data[14]$_DFF_P_/Q to
                                    u_front.u_calibration.u_in_phase.product_a_sum[20]$_DFF_P_/D
    hold/func/fast_1p32V_m40C       0.10793 ns, spare_c042_flop1/Q to
                                    u_front.u_queue.g_entry[7].stored_beat[4]$_DFF_P_/SCD
    recovery/func/slow              2.4204 ns
    removal/func/fast               0.47682 ns
    setup/func/fast_1p32V_m40C      1.7027 ns
    hold/func/slow_1p08V_125C       0.3579 ns
    setup/shift/slow_1p08V_125C     17.119 ns (scan_en timed, not held)
    clocks                          skew 0.148 ns, port skew 0.091 ns, mean arrival 1.895 ns at slow

Logic::

    equiv       6737 of 6737 registers' next states proved equal to the synthesised netlist
    rtl         6730 of 6763 registers' next states proved equal to the RTL
                not a full proof: 33 of 22548 compare points rest on 20000 random cycles
    coverage    787 of 787 lines, 304 of 304 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      11 of 11

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         opens 0, shorts 0
    routing     0 of 43934 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    ir          VDD 0.096167 %, VSS 0.1925 %
    power       111.4 mW on the workload at typical
