Sign-off report, run 025
========================

Lines from the report of ``make signoff-eco1 SIGNOFF_FULL=build/signoff/run025-full
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``c0dfb05``, the ECO of
release 1.4 in its configuration ``hussar_eca_eco1`` (the run that wrote its
rows of ``runs/signoff.csv``). The whole report stays in the build folder.

Verdict::

    SIGNOFF PASS hussar_eca_eco1: 31 passed; not applicable: rebuilt, levels, record

Frozen against 1.3's final layout, and the ECO's goals::

    ports, pins, pin_order, outline     0 changes
    clock_tree, base_layers             0 changes
    layer/TopMetal1, TopVia1, Metal5    0 changes
    layer/Via4, Metal4, Via3            0 changes
    cells_added, cells_removed          0, 0 (at most 0)
    cells_moved, cells_resized          0, 0 (at most 0)
    nets_rerouted                       16 (at most 20)

Worst paths, mode ``func``::

    setup/func/slow_1p08V_125C      0.93353 ns, u_front.u_mixing.partner_after$_DFF_P_/Q
                                    to u_front.u_mixing.u_in_phase.product_b_sum[18]$_DFF_P_/D
    output_setup/func/slow          1.4098 ns, u_back.u_line_buffers.g_cache[1].base_copy[50]$_DFF_P_/Q to scan_out[5]
    hold/func/fast_1p32V_m40C       0.096375 ns, spare_c066_flop1/Q
                                    to u_front.u_calibration.u_in_phase.result[13]$_DFF_P_/SCD
    removal/func/fast_1p32V_m40C    0.44084 ns, u_reset_sync.stages[1]$_DFF_PN0_/Q
                                    to u_front.u_reorder.fetch_beat[5]$_DFF_PP0__clone2/RESET_B

The setup report at slow also lists the worst path through the patch,
``in_valid`` through ``_52613_``, ``spare_c025_nand2``, ``spare_c025_nor2``,
``spare_c027_aoi1``, ``_52801_`` and ``_52802_`` to the ``err_frame`` register,
at +1.0264 ns.

Logic::

    equiv       6313 of 6313 registers' next states, 37 of 37 outputs and 2308 of 2308 macro inputs
                proved equal to the synthesised netlist
    structure   0 unlisted latches, loops, constant outputs, unread inputs, undriven nets, fighting drivers
    gatesim     12 runs on the synthesised and the final netlist pass from three random starts and all ones

Decks and layout::

    drc deck        ran 862 KLayout rules, no marker
    lvs top         compared 115804 instances, 42270 nets and 95 ports; 0 opens, 0 shorts
    routing rules   0 violations; 0 of 40789 signal nets open
    antenna nets    0 nets break an antenna rule
    ir drop         VDD 0.0875 % (1.05 mV), VSS 0.1075 % (1.29 mV), at most 3
    power           89.61 mW on the workload run, mode func, typical corner
