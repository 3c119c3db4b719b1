Sign-off report, run 040
========================

Lines from the report of ``make signoff-c128 SIGNOFF_FULL=build/signoff/run040
SIGNOFF_FLAGS=--record`` on commit ``3ca2c43``, derivative C128 in its
configuration ``hussar_eca_c128`` with the RTL copy of the output buffer's
write pointer (the run that wrote its rows of ``runs/signoff.csv``). The whole
report stays in the derivative's build folder.

Verdict::

    SIGNOFF PASS hussar_eca_c128: 30 passed; not applicable: frozen, rebuilt, levels, record

Goals::

    bench_line_cycles                   513 (at most 513)
    latency_over_bound                  -11 (at most 0)
    latency_spread                      0 (at most 0)
    die_area_um2                        3.4608e+06 (3.4e+06 to 3.65e+06)

Worst paths, mode ``func``::

    setup/func/slow_1p08V_125C      0.4184 ns, u_front.u_calibration.u_cal_ram.read_data[6]$_DFF_P_/Q
                                    to u_front.u_calibration.u_in_phase.product_a_sum[21]$_DFF_P_/D
    output_setup/func/slow          1.7384 ns, u_front.u_reorder.lookup_beat[16]$_DFF_P_/Q to scan_out[0]
    hold/func/slow_1p08V_125C       0.3081 ns
    hold/func/fast_1p32V_m40C       0.072802 ns, u_front.u_ingress.line_ready[2]$_DFFE_PP0P_/Q
                                    to u_front.u_ingress.line_ready[3]$_DFFE_PP0P_/SCD
    recovery/func/slow              2.0408 ns, rst_n to u_reset_sync.stages[1]$_DFF_PN0_/RESET_B
    removal/func/fast               0.39697 ns
    port_skew/func/slow/clk         0.07221 ns (at most 0.5), mean 2.082; 0 of 171 port registers over

Logic::

    equiv       6929 of 6929 registers' next states and 37 of 37 outputs proved equal to the synthesised netlist
    rtl         6856 of 6934 registers' next states proved, 78 of 23083 points on 20000 random cycles,
                no [[retimed]] entry
    coverage    768 of 768 lines, 297 of 297 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      11 of 11

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         11 of 11 items passed
    routing     0 of 44146 signal nets open, 0 violations
    antenna     0 nets break an antenna rule
    ir          VDD 0.15483 % (1.86 mV), VSS 0.13283 %
    power       107.1 mW on the workload run at typ_1p20V_25C
    electrical  fanout worst 8 (at most 8); slew and capacitance within the kit's limits
