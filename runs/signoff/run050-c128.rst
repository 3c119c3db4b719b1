Sign-off report, run 050, derivative C128
=========================================

Lines from the report of ``make signoff-c128 SIGNOFF_FULL=build/signoff/run050
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` on commit ``bb234b9``, the layout of release 1.8
in its configuration ``hussar_eca_c128`` (the run that wrote its rows of ``runs/signoff.csv``).
The whole report stays in ``build/c128/build/signoff/run050``.

Verdict::

    SIGNOFF PASS hussar_eca_c128: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst paths::

    setup/func/slow_1p08V_125C      0.53914 ns, u_back.u_line_buffers.u_lb3_ram.u_macro/A_DOUT[35] to
                                    u_back.u_line_buffers.u_lb3_ram.read_data[35]$_DFF_P_/D
    hold/func/fast_1p32V_m40C       0.10085 ns, spare_c026_flop1/Q to
                                    u_front.u_mixing.u_quadrature.product_a_sum[9]$_DFF_P_/SCD
    recovery/func/slow              2.0376 ns
    removal/func/fast               0.44284 ns
    setup/func/fast_1p32V_m40C      2.6780 ns
    hold/func/slow_1p08V_125C       0.3476 ns
    setup/shift/slow_1p08V_125C     16.754 ns (scan_en timed, not held)
    clocks                          skew 0.175 ns, port skew 0.092 ns, mean arrival 2.207 ns at slow

Logic::

    equiv       6929 of 6929 registers' next states proved equal to the synthesised netlist
    rtl         6869 of 6932 registers' next states proved equal to the RTL
                not a full proof: 63 of 23077 compare points rest on 20000 random cycles
    coverage    781 of 781 lines, 305 of 305 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      13 of 13

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         opens 0, shorts 0
    routing     0 of 44083 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    ir          VDD 0.11342 %, VSS 0.12633 %
    power       107.2 mW on the workload at typical
