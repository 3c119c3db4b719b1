Sign-off report, run 038
========================

Lines from the report of ``make signoff-c128 SIGNOFF_FULL=build/signoff/run038
SIGNOFF_FLAGS=--record`` on commit ``60fd892``, derivative C128 in its
configuration ``hussar_eca_c128`` (the run that wrote its rows of
``runs/signoff.csv``). The whole report stays in the derivative's build
folder.

Verdict::

    SIGNOFF PASS hussar_eca_c128: 30 passed; not applicable: frozen, rebuilt, levels, record

Goals::

    bench_line_cycles                   513 (at most 513)
    latency_over_bound                  -11 (at most 0)
    latency_spread                      0 (at most 0)
    die_area_um2                        3.4608e+06 (3.4e+06 to 3.65e+06)
    die_aspect                          2 (1.999 to 2.001)
    die, core width and height          2630.88 x 1315.44 um, 2619.36 x 1292.76 um

Worst paths, mode ``func``::

    setup/func/slow_1p08V_125C      0.61101 ns, u_back.u_highpass.u_hp_i_ram.u_macro/A_DOUT[9]
                                    to u_back.u_highpass.u_hp_i_ram.read_data[9]$_DFF_P_/D
    output_setup/func/slow          1.3959 ns, u_back.u_baseline.g_part[1].u_tree.carry_high[10]$_DFF_P_/Q to scan_out[6]
    hold/func/fast_1p32V_m40C       0.11742 ns
    recovery/func/slow              1.8767 ns, rst_n to u_reset_sync.stages[1]$_DFF_PN0_/RESET_B
    removal/func/fast               0.41835 ns
    port_skew/func/slow/clk         0.066024 ns (at most 0.5), mean 2.188; 0 of 171 port registers over

Logic::

    equiv       6945 of 6945 registers' next states, 37 of 37 outputs and 2328 of 2328 macro inputs
                proved equal to the synthesised netlist
    rtl         6879 of 6949 registers' next states proved, 0 differences in 64 random runs of 20000 cycles
    gatesim     12 runs on the synthesised and the final netlist pass from three random starts and all ones
    coverage    765 of 765 lines, 297 of 297 branches
    mutants     27 of 30 caught, 19 of 20 in control logic
    faults      11 of 11 caught

Decks and layout::

    drc deck        ran 862 KLayout rules; no marker
    lvs top         compared 146372 instances, 45884 nets and 95 ports; 0 opens, 0 shorts
    routing rules   0 violations; 0 of 44023 signal nets open
    antenna nets    0 nets break an antenna rule
    ir drop         VDD 0.1635 % (1.96 mV), VSS 0.0943 % (1.13 mV), at most 3
    power           107 mW on the workload run, mode func, typical corner
