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
those scan inputs itself. Run 011 took three passes, the second with 7 such
predecessors and the third with one. Copies are placed at the centre of their
sinks, and sinks behind an inverter get an inverter of their own at the copy.

A copy takes its source's instance name with ``_clone`` and a number after it
(``u_back.advanced$_DFF_PP0__clone1``), and its output net the source's net
name with the same ending (``u_back.advanced_clone1``). The equivalence target
of the final netlist first checks that every copy has its source's kind of
cell and the same signals on all its inputs, and then folds the copies into
their sources before the proof.

The slack is the worst setup slack through the flop's outputs at the slow
corner, in ns, on placed wires with ideal clocks. Before is at detailed
placement, after is once the copies are placed and repaired, copies
included. In run 011, 82 flops got 196 copies. The sinks are counted after
the repairs of the stage, source first, and the widest flop output of the
final netlist drives 20.

============================================== ====== ======================================================== ====== ======
Driver                                         Copies Sinks per flop                                           Before After
============================================== ====== ======================================================== ====== ======
``u_back.advanced``                            18     20/19/19/19/18/19/18/19/19/18/19/18/19/18/19/18/19/19/18 +0.748 +0.653
``u_back.u_egress.advance``                    16     20/20/19/20/19/20/19/19/19/20/19/20/19/20/19/19/20       +1.687 +2.130
``u_back.u_line_buffers.pair_phase``           6      20/19/19/19/19/19/19                                     +2.194 +3.411
``u_back.u_interpolation.coil_weight[7]``      7      13/18/18/18/18/18/17/9                                   +2.487 +2.965
``u_back.u_interpolation.line_weight[7]``      5      17/17/17/17/17/16                                        +1.878 +2.148
``u_back.u_highpass.shift[1]``                 5      17/16/17/16/16/16                                        +2.211 +4.081
``u_back.u_highpass.shift[2]``                 5      12/18/17/17/18/9                                         +1.823 +1.830
``u_back.u_interpolation.coil_weight[2]``      4      17/16/16/16/16                                           +1.108 +1.494
``u_back.u_highpass.shift[3]``                 3      20/20/20/20                                              +2.620 +2.985
``u_back.u_interpolation.coil_weight[3]``      3      19/19/19/18                                              +1.316 +2.401
``u_back.u_baseline.keep[2]``                  3      19/19/18/18                                              +2.983 +3.879
``u_back.u_interpolation.coil_weight[0]``      4      13/19/18/18/9                                            +1.343 +2.318
``u_back.u_interpolation.coil_weight[4]``      4      18/15/15/15/14                                           +1.357 +1.838
``u_back.u_interpolation.coil_weight[1]``      3      19/18/18/18                                              +1.314 +2.412
``u_back.u_interpolation.coil_weight[5]``      3      19/18/18/18                                              +1.613 +2.363
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/18                                              +1.638 +3.029
``u_front.u_reorder.fetch_beat[0]``            3      18/16/16/16                                              +1.732 +4.311
``u_front.u_reorder.fetch_beat[1]``            3      18/16/16/16                                              +3.239 +3.964
``u_front.u_reorder.fetch_beat[2]``            3      18/16/16/16                                              +2.697 +4.492
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                              +2.805 +3.916
``u_front.u_reorder.fetch_beat[4]``            3      18/16/16/16                                              +3.827 +3.862
``u_front.u_reorder.fetch_beat[5]``            3      18/16/16/16                                              +3.808 +4.390
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                              +2.486 +3.589
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                              +2.315 +3.526
``u_back.u_interpolation.line_weight[0]``      3      18/15/14/14                                              +1.267 +1.755
``u_back.u_interpolation.line_weight[3]``      3      18/15/14/14                                              +1.999 +1.753
``u_back.u_interpolation.line_weight[2]``      2      20/19/18                                                 +1.199 +1.683
``u_back.u_interpolation.line_weight[1]``      2      19/18/18                                                 +1.216 +1.896
``u_back.u_interpolation.line_weight[5]``      2      19/18/18                                                 +1.673 +1.823
``u_back.u_interpolation.line_weight[4]``      3      12/18/17/9                                               +1.971 +1.945
``u_front.u_reorder.reordered_data[5]``        2      18/18/17                                                 +1.309 +1.003
``u_back.u_interpolation.line_weight[6]``      2      18/17/17                                                 +1.626 +2.183
``u_front.u_reorder.reordered_data[7]``        2      18/17/17                                                 +1.410 +1.495
``u_front.u_reorder.reordered_data[3]``        2      18/17/16                                                 +1.080 +1.910
``u_front.u_reorder.reordered_data[9]``        2      18/17/16                                                 +1.352 +1.744
``u_front.u_reorder.reordered_data[11]``       2      17/16/15                                                 +1.508 +1.898
``u_front.u_reorder.reordered_data[13]``       2      16/15/14                                                 +1.404 +2.050
``u_front.u_reorder.reordered_data[15]``       2      14/13/13                                                 +1.545 +1.537
``u_back.u_baseline.keep[0]``                  2      11/18/10                                                 +2.716 +3.090
``u_back.u_baseline.keep[1]``                  2      15/13/12                                                 +2.762 +2.781
``u_back.u_baseline.left``                     2      15/13/12                                                 +2.456 +3.212
``u_back.u_baseline.right``                    1      20/18                                                    +2.185 +3.331
``u_front.u_mixing.partner_before``            1      18/18                                                    +0.883 +0.821
``u_front.u_reorder.reordered_data[25]``       1      15/11                                                    +1.209 +1.646
``u_front.u_ingress.push_beat[0]``             1      13/11                                                    +5.223 +5.291
``u_front.u_ingress.push_beat[10]``            1      13/11                                                    +4.542 +4.874
``u_front.u_ingress.push_beat[11]``            1      13/11                                                    +5.146 +5.526
``u_front.u_ingress.push_beat[12]``            1      13/11                                                    +4.725 +5.522
``u_front.u_ingress.push_beat[13]``            1      13/11                                                    +5.064 +5.036
``u_front.u_ingress.push_beat[14]``            1      13/11                                                    +5.149 +5.460
``u_front.u_ingress.push_beat[15]``            1      13/11                                                    +4.587 +5.473
``u_front.u_ingress.push_beat[16]``            1      13/11                                                    +4.935 +5.367
``u_front.u_ingress.push_beat[17]``            1      13/11                                                    +4.661 +4.935
``u_front.u_ingress.push_beat[18]``            1      13/11                                                    +4.209 +5.014
``u_front.u_ingress.push_beat[19]``            1      13/11                                                    +4.630 +5.296
``u_front.u_ingress.push_beat[1]``             1      13/11                                                    +4.800 +5.332
``u_front.u_ingress.push_beat[20]``            1      13/11                                                    +4.611 +4.971
``u_front.u_ingress.push_beat[21]``            1      13/11                                                    +4.665 +4.817
``u_front.u_ingress.push_beat[22]``            1      13/11                                                    +4.557 +5.318
``u_front.u_ingress.push_beat[23]``            1      13/11                                                    +4.467 +4.896
``u_front.u_ingress.push_beat[24]``            1      12/11                                                    +4.456 +5.066
``u_front.u_ingress.push_beat[25]``            1      13/11                                                    +4.545 +4.995
``u_front.u_ingress.push_beat[26]``            1      13/11                                                    +4.116 +5.040
``u_front.u_ingress.push_beat[27]``            1      13/11                                                    +3.944 +4.985
``u_front.u_ingress.push_beat[28]``            1      13/11                                                    +4.351 +5.206
``u_front.u_ingress.push_beat[29]``            1      12/11                                                    +4.551 +5.358
``u_front.u_ingress.push_beat[2]``             1      13/11                                                    +4.733 +5.333
``u_front.u_ingress.push_beat[30]``            1      13/11                                                    +4.558 +5.244
``u_front.u_ingress.push_beat[31]``            1      13/11                                                    +4.557 +4.976
``u_front.u_ingress.push_beat[3]``             1      13/11                                                    +4.900 +5.420
``u_front.u_ingress.push_beat[4]``             1      13/11                                                    +5.016 +5.465
``u_front.u_ingress.push_beat[5]``             1      13/11                                                    +5.034 +5.550
``u_front.u_ingress.push_beat[6]``             1      13/11                                                    +4.444 +5.317
``u_front.u_ingress.push_beat[7]``             1      13/11                                                    +5.067 +5.365
``u_front.u_ingress.push_beat[8]``             1      13/11                                                    +5.088 +5.382
``u_front.u_ingress.push_beat[9]``             1      12/11                                                    +4.576 +5.410
``u_front.u_reorder.reordered_data[19]``       1      12/11                                                    +1.380 +1.547
``u_front.u_reorder.reordered_data[23]``       1      12/11                                                    +1.221 +1.301
``u_front.u_reorder.streaming``                1      11/10                                                    +3.048 +2.707
``u_back.stage_kind[21]``                      3      20/1/1/1                                                 +2.189 +4.138
``u_front.u_reorder.reordered_data[21]``       1      12/9                                                     +0.825 +1.071
``u_front.u_reorder.reordered_data[27]``       1      12/9                                                     +1.340 +1.393
============================================== ====== ======================================================== ====== ======
