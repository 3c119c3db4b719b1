Sign-off report, run 008
========================

Lines from the report of ``make signoff SIGNOFF_FULL=build/signoff/run010-full
SIGNOFF_FLAGS=--record`` on commit ``66c661a`` (the run that wrote
``runs/signoff.csv``). The whole report stays in the build folder.

Verdict::

    SIGNOFF PASS hussar_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, mode ``func``::

    setup/func/slow_1p08V_125C     0.72236 ns, u_back.u_baseline.g_part[0].u_tree.sum[4]$_DFF_P_/Q
                                   to u_back.u_baseline.g_part[0].total[21]$_DFF_P_/D
    recovery/func/slow_1p08V_125C  0.72438 ns, u_reset_sync.stages[1]$_DFF_PN0_/Q
                                   to u_back.advanced$_DFF_PP0__clone1/RESET_B
    output_setup/func/slow         1.5096 ns, u_back.u_interpolation.line_fraction[5]$_DFFE_PP_/Q to scan_out[2]
    hold/func/fast_1p32V_m40C      0.11316 ns, u_back.u_interpolation.coil_on$_DFFE_PP0P_/Q
                                   to u_back.u_line_buffers.u_lb3_ram.read_data[5]$_DFF_P_/SCD
    output_hold/func/fast          0.18272 ns, u_back.u_egress.out_data[32]$_DFF_P_/Q to out_data[32]

Mode ``shift`` keeps 13.77 ns of setup at slow and 0.113 ns of hold at fast.

Decks and layout::

    drc deck        ran 862 KLayout rules, no marker
    lvs top         compared 116043 instances, 41377 nets and 95 ports; 0 opens, 0 shorts
    routing rules   0 violations; 0 of 41375 signal nets open
    antenna nets    0 nets break an antenna rule
    ir drop/VDD     0.067667 % (at most 3), 0.812 mV
    ir drop/VSS     0.0685 % (at most 3), 0.822 mV
    power total     85.28 mW on the run test=workload, mode func, corner typ_1p20V_25C

Other figures: 40,817 placed cells (31,831 logic cells), 60.1% utilization,
clock latency 1.86 ns with 0.141 ns of skew at slow, 2.49 m of signal wire,
coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20 caught.
The IR drop is small because the sign-off command feeds each rail along the
whole length of its TopMetal1 straps, which are the block's supply pins. The
drop inside the chip's own grid down to those straps is not part of this
figure.
