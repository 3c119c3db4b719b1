Sign-off report, run 050, the 140 MHz part
==========================================

Lines from the report of ``make signoff-p140 SIGNOFF_FULL=build/signoff/run050
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` on commit ``bb234b9``, the layout of release 1.8
in its configuration ``hussar_eca`` (the run that wrote its rows of ``runs/signoff.csv``).
The whole report stays in ``build/p140/build/signoff/run050``.

Verdict::

    SIGNOFF PASS hussar_eca: 31 passed; not applicable: rebuilt, levels, record

Worst paths::

    setup/func/slow_1p08V_125C      0.66686 ns, u_front.u_reorder.reordered_kind[1]$_DFF_P_/Q to
                                    u_front.u_calibration.u_in_phase.product_a_sum[23]$_DFF_P_/D
    hold/func/fast_1p32V_m40C       0.10173 ns, spare_c103_flop1/Q to
                                    u_back.u_egress.g_entry[1].held[27]$_DFF_P_/SCD
    recovery/func/slow              1.8762 ns
    removal/func/fast               0.49631 ns
    setup/func/fast_1p32V_m40C      2.6691 ns
    hold/func/slow_1p08V_125C       0.3489 ns
    setup/shift/slow_1p08V_125C     16.786 ns (scan_en timed, not held)
    clocks                          skew 0.176 ns, port skew 0.104 ns, mean arrival 2.331 ns at slow

Logic::

    equiv       6317 of 6317 registers' next states proved equal to the synthesised netlist
    rtl         6270 of 6342 registers' next states proved equal to the RTL
                not a full proof: 72 of 21287 compare points rest on 20000 random cycles
    coverage    788 of 788 lines, 310 of 310 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      28 of 28

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         opens 0, shorts 0
    routing     0 of 41791 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    ir          VDD 0.0895 %, VSS 0.10192 %
    power       93.85 mW on the workload at typical
