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
without a reset from getting there. Run 018 took four passes, the second with
4 flops and the third with 1 that the first had copied already, all with a
reset, and the fourth with none. Copies are placed at the centre of their sinks, and sinks behind an
inverter get an inverter of their own at the copy.

A copy takes its source's instance name with ``_clone`` and a number after it
(``u_back.u_egress.advance$_DFF_PP0__clone1``), and its output net the
source's net name with the same ending (``u_back.u_egress.advance_clone1``). The equivalence target
of the final netlist first checks that every copy has its source's kind of
cell and the same signals on all its inputs, and then folds the copies into
their sources before the proof.

The slack is the worst setup slack through the flop's outputs at the slow
corner, in ns, on placed wires with ideal clocks. Before is at detailed
placement, after is once the copies are placed and repaired, copies included.
In run 018, 71 flops got 157 copies, all of them flops with a reset. The sinks
are counted after the repairs of the stage, source first, and the widest flop
output of the final netlist drives 20.

============================================== ====== ================================================== ====== ======
Driver                                         Copies Sinks per flop                                     Before After
============================================== ====== ================================================== ====== ======
``u_back.u_egress.advance``                    16     20/20/19/19/19/20/19/19/19/20/19/19/19/19/19/19/20 +1.711 +2.170
``u_back.u_line_buffers.pair_phase``           6      20/19/19/19/19/19/19                               +2.866 +3.468
``u_back.u_interpolation.coil_weight[7]``      6      18/18/18/18/17/18/17                               +1.512 +2.670
``u_back.u_interpolation.line_weight[7]``      5      17/17/17/16/17/16                                  +2.332 +3.409
``u_back.u_highpass.shift[1]``                 4      20/19/19/19/20                                     +3.330 +4.170
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/17                                     +2.946 +2.965
``u_back.u_interpolation.coil_weight[3]``      3      20/19/19/19                                        +1.539 +3.004
``u_back.u_interpolation.coil_weight[5]``      3      20/19/19/19                                        +1.660 +3.328
``u_back.u_interpolation.coil_weight[1]``      4      13/19/19/18/9                                      +1.646 +3.379
``u_back.u_interpolation.coil_weight[2]``      3      19/19/19/18                                        +1.413 +2.779
``u_back.u_baseline.keep[2]``                  3      19/19/18/18                                        +3.061 +3.770
``u_back.u_interpolation.coil_weight[4]``      3      19/19/18/18                                        +1.514 +3.013
``u_back.u_highpass.shift[3]``                 3      19/18/18/18                                        +2.696 +2.484
``u_back.u_interpolation.coil_weight[0]``      3      19/18/18/18                                        +1.397 +2.851
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/18                                        +2.353 +3.361
``u_front.u_mixing.use_table``                 3      18/17/17/17                                        +1.227 +1.383
``u_front.u_reorder.fetch_beat[0]``            4      13/16/16/16/8                                      +3.580 +4.402
``u_front.u_reorder.fetch_beat[1]``            3      18/16/16/16                                        +3.099 +4.224
``u_front.u_reorder.fetch_beat[2]``            3      18/16/16/16                                        +3.673 +3.781
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                        +3.028 +4.344
``u_front.u_reorder.fetch_beat[4]``            3      18/16/16/16                                        +3.143 +3.845
``u_front.u_reorder.fetch_beat[5]``            4      18/13/13/13/13                                     +3.397 +4.404
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                        +3.223 +3.931
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                        +3.197 +3.971
``u_back.u_interpolation.line_weight[0]``      3      12/18/18/9                                         +2.547 +2.491
``u_back.u_interpolation.line_weight[1]``      3      18/14/13/13                                        +2.182 +2.950
``u_back.u_interpolation.line_weight[2]``      2      19/18/18                                           +2.311 +2.712
``u_back.u_interpolation.line_weight[3]``      3      12/18/17/9                                         +2.074 +2.951
``u_back.u_interpolation.line_weight[4]``      2      19/18/17                                           +2.350 +3.228
``u_back.u_interpolation.line_weight[5]``      2      19/17/17                                           +2.651 +3.140
``u_back.u_interpolation.line_weight[6]``      3      12/17/17/9                                         +2.794 +3.334
``u_back.u_baseline.keep[0]``                  1      19/19                                              +2.687 +3.558
``u_back.u_baseline.keep[1]``                  1      19/19                                              +2.908 +3.585
``u_back.u_baseline.left``                     1      19/19                                              +2.610 +3.587
``u_back.u_baseline.right``                    2      16/12/13                                           +2.363 +3.484
``u_front.u_mixing.partner_before``            1      18/17                                              +0.862 +1.097
``u_front.u_ingress.push_beat[0]``             1      13/11                                              +4.945 +5.544
``u_front.u_ingress.push_beat[10]``            1      13/11                                              +5.198 +5.407
``u_front.u_ingress.push_beat[11]``            1      13/11                                              +5.130 +5.409
``u_front.u_ingress.push_beat[12]``            1      13/11                                              +4.904 +5.375
``u_front.u_ingress.push_beat[13]``            1      13/11                                              +4.961 +5.351
``u_front.u_ingress.push_beat[14]``            1      13/11                                              +5.124 +5.502
``u_front.u_ingress.push_beat[15]``            1      13/11                                              +5.080 +5.273
``u_front.u_ingress.push_beat[16]``            1      13/11                                              +4.614 +5.399
``u_front.u_ingress.push_beat[17]``            1      13/11                                              +4.645 +5.074
``u_front.u_ingress.push_beat[18]``            1      13/11                                              +4.407 +5.271
``u_front.u_ingress.push_beat[19]``            1      13/11                                              +4.488 +5.022
``u_front.u_ingress.push_beat[1]``             1      13/11                                              +5.058 +5.246
``u_front.u_ingress.push_beat[20]``            1      13/11                                              +4.635 +4.812
``u_front.u_ingress.push_beat[21]``            1      13/11                                              +4.728 +4.859
``u_front.u_ingress.push_beat[22]``            1      13/11                                              +4.052 +4.870
``u_front.u_ingress.push_beat[23]``            1      13/11                                              +4.788 +4.958
``u_front.u_ingress.push_beat[24]``            1      13/11                                              +4.169 +5.216
``u_front.u_ingress.push_beat[25]``            1      12/11                                              +3.943 +5.268
``u_front.u_ingress.push_beat[26]``            1      13/11                                              +4.001 +4.934
``u_front.u_ingress.push_beat[27]``            1      13/11                                              +4.957 +5.369
``u_front.u_ingress.push_beat[28]``            1      12/11                                              +4.342 +5.323
``u_front.u_ingress.push_beat[29]``            1      13/11                                              +4.576 +5.149
``u_front.u_ingress.push_beat[2]``             1      13/11                                              +4.963 +5.309
``u_front.u_ingress.push_beat[30]``            1      13/11                                              +4.574 +5.346
``u_front.u_ingress.push_beat[31]``            1      13/11                                              +4.643 +5.489
``u_front.u_ingress.push_beat[3]``             1      13/11                                              +4.904 +5.148
``u_front.u_ingress.push_beat[4]``             1      13/11                                              +4.971 +5.427
``u_front.u_ingress.push_beat[5]``             1      13/11                                              +4.973 +5.364
``u_front.u_ingress.push_beat[6]``             1      13/11                                              +5.146 +5.641
``u_front.u_ingress.push_beat[7]``             1      13/11                                              +5.253 +5.373
``u_front.u_ingress.push_beat[8]``             1      13/11                                              +5.165 +5.250
``u_front.u_ingress.push_beat[9]``             1      12/11                                              +5.065 +5.431
``u_front.u_reorder.reordered_data[5]``        1      12/11                                              +1.159 +1.669
``u_front.u_reorder.streaming``                1      11/11                                              +2.219 +2.679
``u_front.u_reorder.reordered_data[9]``        1      11/10                                              +1.053 +1.249
============================================== ====== ================================================== ====== ======
