Sign-off report, run 048, derivative C128
=========================================

Lines from the report of ``make signoff-c128 SIGNOFF_FULL=build/signoff/run048
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on commit ``bbbc2b4``, the derivative's
new layout in its configuration ``hussar_eca_c128`` (the run that wrote its rows
of ``runs/signoff.csv``). The whole report stays in ``build/c128/build/signoff/run048``.

Verdict::

    SIGNOFF PASS hussar_eca_c128: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst paths::

    setup/func/slow_1p08V_125C      0.56195 ns, u_back.u_line_buffers.u_lb3_ram.u_macro/A_DOUT[32] to
                                    u_back.u_line_buffers.u_lb3_ram.read_data[32]$_DFF_P_/D
    setup/func/fast_1p32V_m40C      2.6377 ns
    hold/func/slow_1p08V_125C       0.32531 ns
    hold/func/fast_1p32V_m40C       0.10419 ns, u_back.u_line_buffers.base_prev_high[3]$_DFF_P_/Q to
                                    u_back.u_line_buffers.base_hold[6]$_DFF_P_/SCD
    setup/shift/slow_1p08V_125C     16.688 ns (scan_en timed, not held)
    recovery/func/slow              2.024 ns, rst_n to u_reset_sync.stages[1]$_DFF_PN0_/RESET_B
    removal/func/fast               0.43684 ns
    clocks                          skew 0.185 ns, port skew 0.078 ns at slow (at most 0.5), mean arrival 2.126 ns

Logic::

    rtl         6856 of 6932 registers' next states proved, 0 differences in 64 random runs of
                20000 cycles; no [[retimed]] entry
    coverage    781 of 781 lines, 305 of 305 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      13 of 13, backlog_short (latency 38 at output line 4, earlier lines had 37) and
                table_enable_async among them

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         11 of 11 items passed, 0 opens, 0 shorts
    routing     0 of 44010 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    electrical  fanout worst 8 (at most 8)
    ir          VDD 0.0936 % (1.12 mV), VSS 0.1263 % (1.52 mV)
    power       107.08 mW on the workload at typical
