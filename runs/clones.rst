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
scan chain. Only flops with a reset are copied, so that a copy agrees with its
source from the reset on (the plan, section Registers that the layout copies),
and the stage stops on any other. Each copy also loads the scan predecessor of
its source, so a predecessor that ends up over 20 sinks is cloned in a further
pass, and keeps those scan inputs itself. The scan stitch keeps a predecessor
without a reset from getting there. Run 015 took three passes, the second with
4 flops that the first had copied already, all with a reset, and the third
with none. Copies are placed at the centre of their sinks, and sinks behind an
inverter get an inverter of their own at the copy.

A copy takes its source's instance name with ``_clone`` and a number after it
(``u_back.advanced$_DFF_PP0__clone1``), and its output net the source's net
name with the same ending (``u_back.advanced_clone1``). The equivalence target
of the final netlist first checks that every copy has its source's kind of
cell and the same signals on all its inputs, and then folds the copies into
their sources before the proof.

The slack is the worst setup slack through the flop's outputs at the slow
corner, in ns, on placed wires with ideal clocks. Before is at detailed
placement, after is once the copies are placed and repaired, copies included.
In run 015, 79 flops got 192 copies, all of them flops with a reset. The sinks
are counted after the repairs of the stage, source first, and the widest flop
output of the final netlist drives 20.

============================================== ====== ===================================================== ====== ======
Driver                                         Copies Sinks per flop                                        Before After
============================================== ====== ===================================================== ====== ======
``u_back.advanced``                            17     20/20/20/20/20/19/20/20/19/20/20/20/19/20/19/20/20/19 +0.990 +0.671
``u_back.u_egress.advance``                    16     20/20/20/20/19/20/19/20/19/20/19/20/19/20/20/20/19    +1.643 +2.041
``u_back.u_line_buffers.pair_phase``           6      20/19/19/20/19/19/19                                  +3.045 +3.248
``u_back.u_interpolation.coil_weight[7]``      6      19/18/18/17/18/18/17                                  +2.692 +3.179
``u_back.u_interpolation.line_weight[7]``      5      17/17/17/16/17/16                                     +2.079 +3.466
``u_back.u_highpass.shift[1]``                 5      17/16/17/16/16/16                                     +3.178 +3.669
``u_back.u_highpass.shift[2]``                 5      13/17/17/17/17/8                                      +2.888 +3.191
``u_back.u_interpolation.coil_weight[2]``      5      19/13/13/13/13/12                                     +2.394 +2.678
``u_back.u_interpolation.coil_weight[5]``      3      20/19/19/19                                           +2.369 +2.749
``u_back.u_interpolation.coil_weight[3]``      5      19/13/13/12/13/12                                     +2.355 +3.177
``u_back.u_highpass.shift[3]``                 3      20/19/18/18                                           +2.594 +3.367
``u_back.u_interpolation.coil_weight[0]``      5      18/12/13/12/13/12                                     +2.371 +2.160
``u_back.u_baseline.keep[2]``                  3      19/19/18/18                                           +2.075 +3.654
``u_back.u_interpolation.coil_weight[4]``      3      19/19/18/18                                           +2.250 +3.271
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/18                                           +2.136 +3.534
``u_back.u_interpolation.coil_weight[1]``      4      20/14/14/15/14                                        +2.569 +1.944
``u_front.u_reorder.fetch_beat[0]``            3      18/16/16/16                                           +3.294 +4.004
``u_front.u_reorder.fetch_beat[1]``            4      13/16/16/16/8                                         +3.815 +4.532
``u_front.u_reorder.fetch_beat[2]``            3      18/16/16/16                                           +3.230 +4.760
``u_front.u_reorder.fetch_beat[3]``            4      13/16/16/16/8                                         +3.279 +3.801
``u_front.u_reorder.fetch_beat[4]``            3      18/16/16/16                                           +2.139 +3.911
``u_front.u_reorder.fetch_beat[5]``            3      18/16/16/16                                           +3.238 +3.952
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                           +2.905 +3.446
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                           +3.230 +3.497
``u_back.u_interpolation.line_weight[0]``      2      19/19/18                                              +1.919 +2.805
``u_back.u_interpolation.line_weight[1]``      2      19/18/18                                              +2.140 +2.878
``u_back.u_interpolation.line_weight[5]``      3      16/14/14/13                                           +2.030 +2.802
``u_back.u_interpolation.line_weight[2]``      2      19/18/17                                              +2.092 +2.464
``u_back.u_interpolation.line_weight[3]``      2      19/18/17                                              +2.065 +2.884
``u_back.u_interpolation.line_weight[4]``      2      19/18/17                                              +2.438 +2.975
``u_front.u_reorder.reordered_data[9]``        2      19/18/17                                              +1.278 +1.620
``u_front.u_reorder.reordered_data[11]``       2      18/18/17                                              +1.745 +1.662
``u_front.u_reorder.reordered_data[5]``        2      18/18/17                                              +1.637 +1.408
``u_back.u_interpolation.line_weight[6]``      2      18/17/17                                              +2.397 +2.999
``u_front.u_reorder.reordered_data[7]``        2      18/17/16                                              +1.502 +1.421
``u_front.u_reorder.reordered_data[13]``       2      16/15/15                                              +1.535 +1.614
``u_front.u_reorder.reordered_data[3]``        2      16/15/15                                              +1.547 +1.832
``u_front.u_reorder.reordered_data[15]``       2      15/14/13                                              +1.601 +1.756
``u_back.u_baseline.keep[0]``                  2      12/18/9                                               +1.937 +3.826
``u_back.u_baseline.keep[1]``                  2      15/13/12                                              +2.109 +3.554
``u_back.u_baseline.left``                     1      20/18                                                 +2.307 +3.524
``u_back.u_baseline.right``                    1      20/18                                                 +2.223 +3.264
``u_front.u_mixing.partner_before``            1      18/17                                                 +1.223 +0.879
``u_front.u_reorder.reordered_data[25]``       1      15/12                                                 +1.667 +1.937
``u_front.u_ingress.push_beat[0]``             1      13/11                                                 +5.028 +5.140
``u_front.u_ingress.push_beat[10]``            1      13/11                                                 +4.704 +5.538
``u_front.u_ingress.push_beat[11]``            1      13/11                                                 +4.233 +5.066
``u_front.u_ingress.push_beat[12]``            1      13/11                                                 +5.041 +5.012
``u_front.u_ingress.push_beat[13]``            1      13/11                                                 +5.189 +5.320
``u_front.u_ingress.push_beat[14]``            1      13/11                                                 +4.884 +5.362
``u_front.u_ingress.push_beat[15]``            1      13/11                                                 +5.107 +5.388
``u_front.u_ingress.push_beat[16]``            1      13/11                                                 +4.338 +5.108
``u_front.u_ingress.push_beat[17]``            1      13/11                                                 +4.311 +5.435
``u_front.u_ingress.push_beat[18]``            1      13/11                                                 +4.520 +5.352
``u_front.u_ingress.push_beat[19]``            1      13/11                                                 +4.429 +5.139
``u_front.u_ingress.push_beat[1]``             1      13/11                                                 +4.407 +5.254
``u_front.u_ingress.push_beat[20]``            1      13/11                                                 +4.665 +4.887
``u_front.u_ingress.push_beat[21]``            1      13/11                                                 +4.811 +4.832
``u_front.u_ingress.push_beat[22]``            1      13/11                                                 +4.507 +5.262
``u_front.u_ingress.push_beat[23]``            1      13/11                                                 +4.586 +5.325
``u_front.u_ingress.push_beat[24]``            1      12/11                                                 +4.668 +5.380
``u_front.u_ingress.push_beat[25]``            1      13/11                                                 +4.494 +5.243
``u_front.u_ingress.push_beat[26]``            1      13/11                                                 +4.234 +5.021
``u_front.u_ingress.push_beat[27]``            1      13/11                                                 +4.345 +4.953
``u_front.u_ingress.push_beat[28]``            1      13/11                                                 +4.649 +5.485
``u_front.u_ingress.push_beat[29]``            1      13/11                                                 +4.501 +5.458
``u_front.u_ingress.push_beat[2]``             1      13/11                                                 +5.166 +5.328
``u_front.u_ingress.push_beat[30]``            1      13/11                                                 +4.544 +5.116
``u_front.u_ingress.push_beat[31]``            1      12/11                                                 +4.360 +5.381
``u_front.u_ingress.push_beat[3]``             1      13/11                                                 +4.952 +5.356
``u_front.u_ingress.push_beat[4]``             1      13/11                                                 +5.186 +5.306
``u_front.u_ingress.push_beat[5]``             1      13/11                                                 +5.030 +5.321
``u_front.u_ingress.push_beat[6]``             1      13/11                                                 +5.202 +5.479
``u_front.u_ingress.push_beat[7]``             1      12/11                                                 +5.025 +5.200
``u_front.u_ingress.push_beat[8]``             1      13/11                                                 +5.240 +5.242
``u_front.u_ingress.push_beat[9]``             1      13/11                                                 +4.948 +5.243
``u_front.u_reorder.reordered_data[19]``       1      12/11                                                 +1.589 +1.788
``u_front.u_reorder.reordered_data[21]``       1      12/11                                                 +1.497 +1.490
``u_front.u_reorder.streaming``                1      12/10                                                 +1.911 +1.783
============================================== ====== ===================================================== ====== ======
