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
without a reset from getting there. Run 022 took three passes, the second with
5 flops that the first had copied already, all with a reset, and the third
with none. Copies are placed at the centre of their sinks, and sinks behind an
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
In run 022, 71 flops got 160 copies, all of them flops with a reset. The sinks
are counted after the repairs of the stage, source first, and the widest flop
output of the final netlist drives 20.

============================================== ====== ================================================== ====== ======
Driver                                         Copies Sinks per flop                                     Before After
============================================== ====== ================================================== ====== ======
``u_back.u_egress.advance``                    16     20/20/19/19/19/20/19/19/19/20/19/19/19/19/19/20/19 +1.898 +2.721
``u_back.u_line_buffers.pair_phase``           6      20/19/19/19/19/19/19                               +3.113 +2.819
``u_back.u_interpolation.coil_weight[7]``      6      18/18/18/18/17/18/17                               +1.582 +3.445
``u_back.u_interpolation.line_weight[7]``      4      20/20/20/20/20                                     +1.238 +1.388
``u_back.u_highpass.shift[1]``                 6      13/16/16/16/16/16/8                                +3.857 +4.004
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/17                                     +2.708 +2.581
``u_back.u_interpolation.coil_weight[3]``      3      20/19/19/19                                        +2.300 +2.976
``u_back.u_interpolation.coil_weight[5]``      4      13/19/19/19/10                                     +2.151 +2.903
``u_back.u_interpolation.coil_weight[1]``      4      20/15/15/15/14                                     +2.517 +2.582
``u_back.u_interpolation.coil_weight[2]``      3      20/18/19/18                                        +2.291 +2.950
``u_back.u_baseline.keep[2]``                  3      19/19/18/18                                        +1.804 +3.584
``u_back.u_interpolation.coil_weight[4]``      4      13/19/18/18/9                                      +2.437 +3.057
``u_back.u_highpass.shift[3]``                 5      19/12/12/12/12/12                                  +2.742 +2.735
``u_back.u_interpolation.coil_weight[0]``      3      19/18/18/18                                        +2.008 +2.698
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/18                                        +2.406 +3.440
``u_front.u_mixing.use_table``                 3      18/17/17/17                                        +1.184 +1.264
``u_front.u_reorder.fetch_beat[0]``            4      14/16/16/16/8                                      +3.098 +4.246
``u_front.u_reorder.fetch_beat[1]``            3      18/16/16/16                                        +2.659 +3.833
``u_front.u_reorder.fetch_beat[2]``            4      17/13/13/13/13                                     +2.910 +3.821
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                        +2.984 +3.872
``u_front.u_reorder.fetch_beat[4]``            3      18/16/16/16                                        +3.491 +3.930
``u_front.u_reorder.fetch_beat[5]``            4      17/13/13/13/13                                     +3.213 +3.738
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                        +2.913 +3.977
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                        +3.253 +3.864
``u_back.u_interpolation.line_weight[0]``      3      12/18/18/9                                         +1.738 +2.585
``u_back.u_interpolation.line_weight[1]``      2      19/18/18                                           +2.184 +2.756
``u_back.u_interpolation.line_weight[2]``      2      19/18/18                                           +2.376 +2.600
``u_back.u_interpolation.line_weight[3]``      2      19/18/17                                           +2.114 +2.459
``u_back.u_interpolation.line_weight[4]``      2      19/18/17                                           +2.331 +3.061
``u_back.u_interpolation.line_weight[5]``      2      20/18/17                                           +2.562 +2.416
``u_back.u_interpolation.line_weight[6]``      3      18/13/13/12                                        +2.319 +2.633
``u_back.u_baseline.keep[0]``                  1      20/18                                              +2.164 +3.176
``u_back.u_baseline.keep[1]``                  1      20/18                                              +2.618 +3.608
``u_back.u_baseline.left``                     1      20/18                                              +2.167 +3.567
``u_back.u_baseline.right``                    1      20/18                                              +2.071 +3.698
``u_front.u_mixing.partner_before``            1      18/17                                              +1.023 +1.171
``u_front.u_ingress.push_beat[0]``             1      13/11                                              +5.192 +5.544
``u_front.u_ingress.push_beat[10]``            1      13/11                                              +4.936 +5.142
``u_front.u_ingress.push_beat[11]``            1      13/11                                              +5.286 +5.221
``u_front.u_ingress.push_beat[12]``            1      13/11                                              +4.958 +5.066
``u_front.u_ingress.push_beat[13]``            1      13/11                                              +4.697 +5.290
``u_front.u_ingress.push_beat[14]``            1      12/11                                              +5.230 +5.412
``u_front.u_ingress.push_beat[15]``            1      12/11                                              +5.054 +5.468
``u_front.u_ingress.push_beat[16]``            1      13/11                                              +5.081 +5.399
``u_front.u_ingress.push_beat[17]``            1      12/11                                              +4.773 +5.397
``u_front.u_ingress.push_beat[18]``            1      13/11                                              +4.729 +4.926
``u_front.u_ingress.push_beat[19]``            1      13/11                                              +4.324 +5.194
``u_front.u_ingress.push_beat[1]``             1      13/11                                              +5.251 +5.168
``u_front.u_ingress.push_beat[20]``            1      13/11                                              +4.191 +4.972
``u_front.u_ingress.push_beat[21]``            1      12/11                                              +4.711 +4.972
``u_front.u_ingress.push_beat[22]``            1      13/11                                              +3.997 +4.756
``u_front.u_ingress.push_beat[23]``            1      13/11                                              +4.779 +5.255
``u_front.u_ingress.push_beat[24]``            1      13/11                                              +4.089 +5.177
``u_front.u_ingress.push_beat[25]``            1      13/11                                              +3.862 +5.237
``u_front.u_ingress.push_beat[26]``            1      13/11                                              +4.125 +5.254
``u_front.u_ingress.push_beat[27]``            1      13/11                                              +4.776 +5.399
``u_front.u_ingress.push_beat[28]``            1      13/11                                              +4.600 +5.395
``u_front.u_ingress.push_beat[29]``            1      13/11                                              +4.401 +5.146
``u_front.u_ingress.push_beat[2]``             1      13/11                                              +4.433 +5.316
``u_front.u_ingress.push_beat[30]``            1      13/11                                              +4.151 +5.144
``u_front.u_ingress.push_beat[31]``            1      12/11                                              +4.308 +5.303
``u_front.u_ingress.push_beat[3]``             1      13/11                                              +4.634 +5.369
``u_front.u_ingress.push_beat[4]``             1      13/11                                              +5.170 +5.185
``u_front.u_ingress.push_beat[5]``             1      13/11                                              +5.224 +5.414
``u_front.u_ingress.push_beat[6]``             1      13/11                                              +5.044 +5.522
``u_front.u_ingress.push_beat[7]``             1      13/11                                              +5.221 +5.247
``u_front.u_ingress.push_beat[8]``             1      13/11                                              +4.955 +5.093
``u_front.u_ingress.push_beat[9]``             1      13/11                                              +4.836 +5.481
``u_front.u_reorder.reordered_data[5]``        1      12/11                                              +1.764 +2.028
``u_front.u_reorder.streaming``                1      11/11                                              +2.676 +2.596
``u_front.u_reorder.reordered_data[9]``        1      11/10                                              +1.743 +1.899
============================================== ====== ================================================== ====== ======
