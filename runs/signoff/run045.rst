Sign-off report, run 045
========================

Lines from the report of ``make signoff-eco2 SIGNOFF_FULL=build/signoff/run045
SIGNOFF_FLAGS=--record`` on commit ``571f70e``, late change 2 in its
configuration ``hussar_eca_eco2`` (the run that wrote its rows of
``runs/signoff.csv``). The whole report stays in ``build/signoff/run045-eco2``.

Verdict::

    SIGNOFF PASS hussar_eca_eco2: 31 passed; not applicable: rebuilt, levels, record

Frozen and goals::

    frozen      ports, pins, pin_order, outline, layer/TopMetal1, layer/TopVia1: 0 changes
    cells_added      271 (at most 300)      cells_removed    6 (at most 6), the renamed spare flops
    cells_moved      0 (at most 417)        cells_resized    0 (at most 0)
    nets_rerouted    466 (at most 600)
    die, core width and height              2268.0 x 1134.0 um, 2241.12 x 1111.32 um

Worst paths, mode ``func``::

    setup/func/slow_1p08V_125C      0.28824 ns, u_back.result_beat[32]$_DFF_P_/Q to u_back.u_egress.out_data[13]$_DFF_P_/D
    setup/func/fast_1p32V_m40C      2.656 ns
    output_setup/func/slow          1.4085 ns, u_back.u_line_buffers.g_cache[1].base_copy[50]$_DFF_P_/Q to scan_out[5]
    hold/func/slow_1p08V_125C       0.33772 ns
    hold/func/fast_1p32V_m40C       0.097027 ns, spare_c066_flop1/Q to u_front.u_calibration.u_in_phase.result[13]$_DFF_P_/SCD
    recovery/func/slow              2.0362 ns, rst_n to u_reset_sync.stages[1]$_DFF_PN0_/RESET_B
    removal/func/fast               0.44149 ns
    clocks                          skew 0.159 ns, port skew 0.062 ns (at most 0.5)

Logic::

    equiv       6319 of 6319 registers' next states, 37 of 37 outputs and 2308 of 2308 macro inputs
                proved equal to the synthesised netlist
    rtl         6265 of 6346 registers' next states proved, 0 differences in 64 random runs of 20000 cycles,
                the renamed spare flops paired by name
    coverage    775 of 775 lines, 302 of 302 branches
    mutants     28 of 30 caught (1 others proved equivalent), 19 of 20 in control logic
    faults      12 of 12: eight of the gain caught by clear or clear_stalls, and the comparison, record
                and spare faults of the ECO's own steps

Layout::

    drc         ran 862 KLayout rules, 0 markers
    lvs         11 of 11 items passed, 0 opens, 0 shorts
    routing     0 of 41054 signal nets open, 0 violations, 0 nets above Metal5
    antenna     0 nets break an antenna rule
    electrical  fanout worst 8 (at most 8)
    ir          VDD 0.0875 % (1.05 mV), VSS 0.1075 % (1.29 mV)
    power       89.76 mW on the workload run at typ_1p20V_25C
