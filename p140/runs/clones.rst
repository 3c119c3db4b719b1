Register clones of the 140 MHz part
===================================

The part's layout copies flops for their fanout exactly as release 1.3's
does: the clone stage (``flow/clone.tcl``, stage ``9_clone``) copies every flop
over 20 sinks and gives each copy at most 20, nearest first, so that no flop
output drives more than the limit of 24 sinks, counted through buffers, delay
cells and inverters. A copy has the cell, clock, reset, scan enable, scan
input and data input of its source, only flops with a reset are copied, and
only the source stays in the scan chain. The release 1.3 record of the copies
explains the rules in full.

A copy takes its source's instance name with ``_clone`` and a number after it,
and its output net the source's net name with the same ending. The
equivalence target of the final netlist checks that every copy has its
source's kind of cell and the same signals on all its inputs, and then folds
the copies into their sources before the proof.

The table below is the clone stage's own report of the part's layout (its
``reports/clones.rst``), as runs 047 and 050 built it. In that layout 72 flops got 155
copies, all of them flops with a reset, in three passes: the second copied 5
of those flops again, and the third found none over 20. The slack is the
worst setup slack through the flop's outputs at the slow corner with the
part's 7.14 ns clock, in ns, on placed wires with ideal clocks, before the
copies and after they are placed and repaired. The widest flop output of the
final netlist drives 21 sinks.

============================================== ====== ================================================== ====== ======
Driver                                         Copies Sinks per flop                                     Before After
============================================== ====== ================================================== ====== ======
``u_back.u_egress.advance``                    16     20/19/19/19/19/19/19/19/18/19/19/19/18/19/19/19/18 +1.420 +2.502
``u_back.u_line_buffers.pair_phase``           6      20/19/19/20/19/19/19                               +2.355 +3.387
``u_back.u_interpolation.coil_weight[7]``      6      19/18/18/18/18/18/17                               +2.270 +3.512
``u_back.u_interpolation.line_weight[7]``      5      17/17/17/16/17/16                                  +2.442 +3.487
``u_back.u_highpass.shift[1]``                 5      14/19/19/19/20/10                                  +3.426 +4.418
``u_back.u_highpass.shift[2]``                 4      17/17/16/17/17                                     +2.294 +2.665
``u_back.u_interpolation.coil_weight[3]``      3      20/19/19/19                                        +2.094 +3.211
``u_back.u_interpolation.coil_weight[5]``      4      14/19/19/18/9                                      +2.936 +3.062
``u_back.u_interpolation.coil_weight[0]``      3      20/18/19/18                                        +2.292 +2.510
``u_back.u_interpolation.coil_weight[2]``      4      13/18/19/18/10                                     +2.498 +2.560
``u_back.u_baseline.keep[2]``                  3      20/18/18/18                                        +2.262 +3.574
``u_back.u_interpolation.coil_weight[1]``      3      19/19/18/18                                        +2.665 +3.176
``u_back.u_interpolation.coil_weight[4]``      3      19/19/18/18                                        +2.848 +3.468
``u_back.u_highpass.shift[3]``                 3      18/18/18/18                                        +2.846 +2.718
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/17                                        +2.693 +3.102
``u_front.u_mixing.use_table``                 3      19/17/17/17                                        +1.357 +1.320
``u_front.u_reorder.fetch_beat[0]``            3      18/16/16/16                                        +3.485 +3.793
``u_front.u_reorder.fetch_beat[1]``            3      18/16/16/16                                        +3.737 +3.840
``u_front.u_reorder.fetch_beat[2]``            3      18/16/16/16                                        +3.004 +4.028
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                        +3.035 +3.433
``u_front.u_reorder.fetch_beat[4]``            3      18/16/16/16                                        +2.603 +3.463
``u_front.u_reorder.fetch_beat[5]``            3      18/16/16/16                                        +3.181 +3.575
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                        +2.785 +4.190
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                        +2.817 +3.964
``u_back.u_interpolation.line_weight[0]``      2      19/18/18                                           +1.773 +2.597
``u_back.u_interpolation.line_weight[1]``      2      19/18/18                                           +2.359 +2.483
``u_back.u_interpolation.line_weight[2]``      2      19/18/17                                           +1.712 +2.787
``u_back.u_interpolation.line_weight[3]``      2      19/18/17                                           +2.117 +2.926
``u_back.u_interpolation.line_weight[4]``      2      19/18/17                                           +2.309 +3.231
``u_back.u_interpolation.line_weight[5]``      2      19/18/17                                           +2.164 +2.899
``u_back.u_interpolation.line_weight[6]``      2      18/17/17                                           +1.768 +2.995
``u_back.u_baseline.keep[0]``                  2      13/18/9                                            +1.571 +3.408
``u_back.u_baseline.keep[1]``                  2      12/18/9                                            +1.629 +3.415
``u_back.u_baseline.left``                     1      20/18                                              +1.446 +3.440
``u_back.u_baseline.right``                    1      20/18                                              +1.883 +3.462
``u_front.u_mixing.partner_before``            1      17/17                                              +0.975 +1.321
``u_front.u_reorder.reordered_data[9]``        1      13/11                                              +1.225 +1.340
``u_front.u_ingress.push_beat[0]``             1      12/11                                              +4.441 +5.718
``u_front.u_ingress.push_beat[10]``            1      13/11                                              +4.830 +5.238
``u_front.u_ingress.push_beat[11]``            1      13/11                                              +4.853 +5.167
``u_front.u_ingress.push_beat[12]``            1      13/11                                              +4.535 +5.221
``u_front.u_ingress.push_beat[13]``            1      13/11                                              +4.370 +5.020
``u_front.u_ingress.push_beat[14]``            1      13/11                                              +4.740 +5.420
``u_front.u_ingress.push_beat[15]``            1      13/11                                              +4.475 +5.198
``u_front.u_ingress.push_beat[16]``            1      13/11                                              +4.342 +5.195
``u_front.u_ingress.push_beat[17]``            1      13/11                                              +4.436 +5.206
``u_front.u_ingress.push_beat[18]``            1      13/11                                              +4.351 +5.236
``u_front.u_ingress.push_beat[19]``            1      13/11                                              +4.935 +5.175
``u_front.u_ingress.push_beat[1]``             1      13/11                                              +4.474 +5.159
``u_front.u_ingress.push_beat[20]``            1      13/11                                              +4.393 +5.360
``u_front.u_ingress.push_beat[21]``            1      12/11                                              +4.517 +5.370
``u_front.u_ingress.push_beat[22]``            1      13/11                                              +4.322 +5.401
``u_front.u_ingress.push_beat[23]``            1      13/11                                              +4.407 +5.098
``u_front.u_ingress.push_beat[24]``            1      13/11                                              +4.441 +5.482
``u_front.u_ingress.push_beat[25]``            1      13/11                                              +4.410 +5.415
``u_front.u_ingress.push_beat[26]``            1      13/11                                              +4.154 +5.503
``u_front.u_ingress.push_beat[27]``            1      12/11                                              +4.393 +5.499
``u_front.u_ingress.push_beat[28]``            1      13/11                                              +4.088 +5.244
``u_front.u_ingress.push_beat[29]``            1      12/11                                              +4.353 +5.452
``u_front.u_ingress.push_beat[2]``             1      13/11                                              +4.473 +5.413
``u_front.u_ingress.push_beat[30]``            1      12/11                                              +4.325 +5.490
``u_front.u_ingress.push_beat[31]``            1      13/11                                              +4.356 +5.436
``u_front.u_ingress.push_beat[3]``             1      13/11                                              +4.588 +5.504
``u_front.u_ingress.push_beat[4]``             1      13/11                                              +4.553 +5.430
``u_front.u_ingress.push_beat[5]``             1      13/11                                              +4.315 +5.070
``u_front.u_ingress.push_beat[6]``             1      13/11                                              +4.594 +5.422
``u_front.u_ingress.push_beat[7]``             1      13/11                                              +4.912 +5.485
``u_front.u_ingress.push_beat[8]``             1      12/11                                              +4.407 +5.653
``u_front.u_ingress.push_beat[9]``             1      13/11                                              +4.660 +5.184
``u_front.u_reorder.reordered_data[27]``       1      12/10                                              +1.350 +1.282
``u_front.u_reorder.reordered_data[5]``        1      11/9                                               +1.527 +1.782
``u_front.u_reorder.streaming``                1      11/11                                              +2.154 +1.907
============================================== ====== ================================================== ====== ======
