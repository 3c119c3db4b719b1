Register clones
===============

The stall, the coefficient words, the stage enables and the line-boundary
controls are single flops whose outputs reach registers and gates along the
whole west-to-east datapath. The limit is 24 sinks for each flop output,
counted through buffers, delay cells and inverters, and the flow's clone stage
(``flow/clone.tcl``, stage ``9_clone``) meets it by copying the driving flop
and giving each copy the sinks nearest to it.

Every flop over 20 sinks is cloned, and each copy gets at most 20. A copy has
the cell, clock, reset, scan enable, scan input and data input of its source,
so it stores the same value in both modes, and only the source stays in the
scan chain. Each copy also loads the scan predecessor of its source, so a
predecessor that ends up over 20 sinks is cloned in a further pass, and keeps
those scan inputs itself. The last run took three passes, the second with 7
such predecessors. Copies are placed at the centre of their sinks, and sinks
behind an inverter get an inverter of their own at the copy.

A copy takes its source's instance name with ``_clone`` and a number after it
(``u_back.advanced$_DFF_PP0__clone1``), and its output net the source's net
name with the same ending (``u_back.advanced_clone1``). The equivalence target
of the final netlist first checks that every copy has its source's kind of
cell and the same signals on all its inputs, and then folds the copies into
their sources before the proof.

The slack is the worst setup slack through the flop's outputs at the slow
corner, in ns, on placed wires with ideal clocks. Before is at detailed
placement, after is once the copies are placed and repaired, copies
included. 81 flops got 200 copies. The sinks are counted after the repairs of
the stage, source first, and the widest flop output of the final netlist
drives 20.

============================================== ====== ======================================================== ====== ======
Driver                                         Copies Sinks per flop                                           Before After
============================================== ====== ======================================================== ====== ======
``u_back.advanced``                            18     20/19/19/19/18/18/19/19/18/19/18/19/19/18/19/18/19/19/18 +1.010 +1.042
``u_back.u_egress.advance``                    16     20/20/19/20/19/20/19/20/19/20/19/20/19/20/19/20/20       +1.695 +2.800
``u_back.u_line_buffers.pair_phase``           6      20/19/19/20/19/19/19                                     +2.609 +3.974
``u_back.u_interpolation.coil_weight[7]``      6      19/18/18/17/18/18/17                                     +2.086 +3.231
``u_back.u_interpolation.line_weight[7]``      5      17/17/17/16/17/16                                        +2.429 +3.456
``u_back.u_highpass.shift[1]``                 5      14/20/19/19/20/10                                        +2.478 +3.003
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/17                                           +2.710 +2.505
``u_back.u_interpolation.coil_weight[5]``      4      18/17/17/17/16                                           +2.759 +2.803
``u_back.u_interpolation.coil_weight[3]``      5      19/14/14/14/14/13                                        +2.653 +2.733
``u_back.u_interpolation.coil_weight[2]``      5      19/13/14/13/13/13                                        +1.791 +2.768
``u_back.u_highpass.shift[3]``                 4      20/15/15/15/15                                           +2.320 +3.096
``u_back.u_interpolation.coil_weight[0]``      4      13/19/19/18/9                                            +2.306 +2.602
``u_back.u_baseline.keep[2]``                  3      20/18/18/18                                              +1.905 +3.759
``u_back.u_interpolation.coil_weight[4]``      5      18/12/13/12/12/12                                        +2.174 +3.025
``u_back.u_interpolation.coil_weight[6]``      4      13/19/18/18/9                                            +1.922 +3.159
``u_back.u_interpolation.coil_weight[1]``      3      19/18/18/17                                              +2.181 +2.665
``u_front.u_reorder.fetch_beat[0]``            3      18/16/16/16                                              +3.004 +3.802
``u_front.u_reorder.fetch_beat[1]``            4      13/16/16/16/8                                            +2.351 +3.800
``u_front.u_reorder.fetch_beat[2]``            4      14/16/16/16/8                                            +2.801 +4.299
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                              +3.515 +4.112
``u_front.u_reorder.fetch_beat[4]``            4      18/13/13/13/13                                           +3.346 +3.693
``u_front.u_reorder.fetch_beat[5]``            3      18/16/16/16                                              +2.969 +3.759
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                              +2.982 +3.751
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                              +2.714 +3.681
``u_back.u_interpolation.line_weight[0]``      2      20/19/19                                                 +1.989 +2.707
``u_back.u_interpolation.line_weight[2]``      2      19/19/18                                                 +2.235 +2.819
``u_back.u_interpolation.line_weight[5]``      2      19/19/18                                                 +2.578 +3.087
``u_back.u_interpolation.line_weight[1]``      3      16/14/14/13                                              +1.788 +2.736
``u_back.u_interpolation.line_weight[3]``      3      19/14/14/13                                              +2.073 +2.660
``u_back.u_interpolation.line_weight[4]``      3      16/14/13/13                                              +2.069 +2.704
``u_front.u_reorder.reordered_data[5]``        2      18/18/17                                                 +1.463 +2.097
``u_back.u_interpolation.line_weight[6]``      2      18/17/17                                                 +1.445 +3.070
``u_front.u_reorder.reordered_data[11]``       2      19/17/17                                                 +1.683 +2.026
``u_front.u_reorder.reordered_data[7]``        2      18/17/17                                                 +1.575 +1.520
``u_front.u_reorder.reordered_data[9]``        2      18/17/17                                                 +1.597 +1.549
``u_front.u_reorder.reordered_data[13]``       2      18/16/16                                                 +1.424 +1.654
``u_front.u_reorder.reordered_data[3]``        2      16/15/15                                                 +1.744 +1.848
``u_front.u_reorder.reordered_data[15]``       2      14/13/13                                                 +1.545 +2.684
``u_back.u_baseline.keep[0]``                  2      12/18/9                                                  +1.906 +3.836
``u_back.u_baseline.keep[1]``                  1      20/18                                                    +1.740 +3.319
``u_back.u_baseline.left``                     1      20/18                                                    +1.875 +3.617
``u_back.u_baseline.right``                    1      20/18                                                    +1.839 +3.641
``u_front.u_mixing.partner_before``            1      18/17                                                    +1.274 +1.348
``u_front.u_reorder.reordered_data[23]``       1      13/11                                                    +1.575 +1.488
``u_front.u_ingress.beat[0]``                  1      13/11                                                    +4.421 +5.169
``u_front.u_ingress.beat[10]``                 1      13/11                                                    +4.666 +5.203
``u_front.u_ingress.beat[11]``                 1      13/11                                                    +4.477 +5.169
``u_front.u_ingress.beat[12]``                 1      13/11                                                    +4.594 +5.293
``u_front.u_ingress.beat[13]``                 1      13/11                                                    +4.366 +5.059
``u_front.u_ingress.beat[14]``                 1      13/11                                                    +4.665 +5.192
``u_front.u_ingress.beat[15]``                 1      13/11                                                    +4.424 +5.233
``u_front.u_ingress.beat[16]``                 1      13/11                                                    +4.383 +5.290
``u_front.u_ingress.beat[17]``                 1      13/11                                                    +4.417 +5.165
``u_front.u_ingress.beat[18]``                 1      13/11                                                    +4.205 +5.135
``u_front.u_ingress.beat[19]``                 1      13/11                                                    +4.411 +5.033
``u_front.u_ingress.beat[1]``                  1      13/11                                                    +4.605 +5.283
``u_front.u_ingress.beat[20]``                 1      13/11                                                    +4.684 +5.145
``u_front.u_ingress.beat[21]``                 1      13/11                                                    +4.096 +5.199
``u_front.u_ingress.beat[22]``                 1      13/11                                                    +3.958 +4.956
``u_front.u_ingress.beat[23]``                 1      11/12                                                    +1.682 +1.822
``u_front.u_ingress.beat[24]``                 1      13/11                                                    +3.993 +5.113
``u_front.u_ingress.beat[25]``                 1      13/11                                                    +4.577 +5.106
``u_front.u_ingress.beat[26]``                 1      13/11                                                    +4.169 +5.175
``u_front.u_ingress.beat[27]``                 1      12/11                                                    +4.112 +5.386
``u_front.u_ingress.beat[28]``                 1      13/11                                                    +4.305 +5.036
``u_front.u_ingress.beat[29]``                 1      13/11                                                    +4.305 +5.238
``u_front.u_ingress.beat[2]``                  1      13/11                                                    +4.641 +5.255
``u_front.u_ingress.beat[30]``                 1      13/11                                                    +4.253 +5.225
``u_front.u_ingress.beat[31]``                 1      13/11                                                    +4.218 +5.214
``u_front.u_ingress.beat[3]``                  1      13/11                                                    +4.554 +5.260
``u_front.u_ingress.beat[4]``                  1      13/11                                                    +4.558 +5.166
``u_front.u_ingress.beat[5]``                  1      13/11                                                    +4.410 +5.181
``u_front.u_ingress.beat[6]``                  1      13/11                                                    +4.665 +5.279
``u_front.u_ingress.beat[7]``                  1      13/11                                                    +4.647 +5.257
``u_front.u_ingress.beat[8]``                  1      12/11                                                    +4.394 +5.374
``u_front.u_ingress.beat[9]``                  1      13/11                                                    +4.371 +5.368
``u_front.u_reorder.reordered_data[25]``       1      12/10                                                    +1.573 +1.640
``u_front.u_reorder.reordered_data[21]``       1      13/10                                                    +1.869 +1.736
``u_front.u_reorder.reordered_data[27]``       1      11/10                                                    +1.458 +1.814
``u_front.u_reorder.streaming``                1      11/10                                                    +2.938 +2.906
``u_back.u_highpass.step[0][21]``              2      20/1/1                                                   +3.212 +4.373
============================================== ====== ======================================================== ====== ======
