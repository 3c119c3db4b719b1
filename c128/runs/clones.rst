Register clones of derivative C128
==================================

The derivative's layout copies flops for their fanout exactly as release
1.3's does: the clone stage (``flow/clone.tcl``, stage ``9_clone``) copies
every flop over 20 sinks and gives each copy at most 20, nearest first, so
that no flop output drives more than the limit of 24 sinks, counted through
buffers, delay cells and inverters. A copy has the cell, clock, reset, scan
enable, scan input and data input of its source, only flops with a reset are
copied, and only the source stays in the scan chain. The release 1.3 record
of the copies explains the rules in full.

A copy takes its source's instance name with ``_clone`` and a number after it,
and its output net the source's net name with the same ending. The
equivalence target of the final netlist checks that every copy has its
source's kind of cell and the same signals on all its inputs, and then folds
the copies into their sources before the proof. ``make c128-clone-proof``
also proves the netlist after the clone stage equal to the one before it from
the reset, with the copies unfolded.

The table below is the clone stage's own report of the derivative's layout
(its ``reports/clones.rst``), as run 038 built it. In that layout 83 flops
got 228 copies, all of them flops with a reset, in four passes:
the first copied 82 flops, the second 8 of them again, and the third and the
fourth one each. The map write data ``u_front.u_reorder.fetch_beat[6:0]`` now reaches 128 map entries,
so it takes more copies than in 1.3. The slack is the worst setup slack
through the flop's outputs at the slow corner, in ns, on placed wires with
ideal clocks, before the copies and after they are placed and repaired.

============================================== ====== ===================================================== ====== ======
Driver                                         Copies Sinks per flop                                        Before After
============================================== ====== ===================================================== ====== ======
``u_back.u_egress.advance``                    17     19/19/18/19/18/19/18/19/19/18/19/18/19/18/19/18/19/18 +1.998 +3.418
``u_back.u_line_buffers.pair_phase``           6      20/19/19/20/19/19/19                                  +2.773 +3.394
``u_front.u_reorder.fetch_beat[0]``            6      19/19/18/19/18/19/18                                  +2.774 +4.289
``u_front.u_reorder.fetch_beat[1]``            7      18/18/18/19/18/19/18/9                                +2.635 +3.864
``u_front.u_reorder.fetch_beat[2]``            7      20/18/19/18/18/19/18/9                                +2.327 +3.195
``u_front.u_reorder.fetch_beat[3]``            10     15/13/13/13/13/13/13/13/13/12/6                       +3.388 +3.311
``u_front.u_reorder.fetch_beat[4]``            6      19/19/18/19/18/19/18                                  +2.563 +3.936
``u_front.u_reorder.fetch_beat[5]``            13     16/10/10/10/10/10/10/10/10/10/10/10/9/5               +2.611 +3.638
``u_front.u_reorder.fetch_beat[6]``            9      20/13/13/13/13/13/13/13/13/12                         +2.434 +3.371
``u_back.u_interpolation.coil_weight[7]``      5      20/19/19/18/18/18                                     +1.631 +3.431
``u_back.u_interpolation.line_weight[7]``      4      20/20/20/20/20                                        +2.063 +3.008
``u_back.u_highpass.shift[1]``                 6      13/16/16/16/16/16/8                                   +3.702 +4.728
``u_back.u_interpolation.coil_weight[2]``      4      18/18/18/18/17                                        +1.706 +3.349
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/17                                        +2.798 +3.592
``u_back.u_interpolation.coil_weight[3]``      4      17/16/15/16/15                                        +2.514 +3.131
``u_front.u_reorder.reordered_data[13]``       4      19/15/15/16/15                                        +1.088 +1.144
``u_back.u_interpolation.coil_weight[6]``      4      14/19/18/18/10                                        +2.320 +3.172
``u_back.u_baseline.keep[2]``                  4      13/18/18/18/9                                         +1.069 +3.702
``u_back.u_interpolation.coil_weight[0]``      3      19/19/18/18                                           +1.478 +3.026
``u_back.u_interpolation.coil_weight[1]``      3      19/19/18/18                                           +1.680 +3.397
``u_back.u_interpolation.coil_weight[4]``      3      19/19/18/18                                           +1.812 +3.242
``u_back.u_interpolation.coil_weight[5]``      4      20/15/14/15/14                                        +2.375 +2.975
``u_back.u_highpass.shift[3]``                 5      19/12/12/12/12/11                                     +3.402 +3.377
``u_back.u_interpolation.line_weight[2]``      3      20/17/17/16                                           +2.247 +2.981
``u_front.u_mixing.use_table``                 3      18/16/16/16                                           +1.057 +1.283
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                           +2.991 +3.963
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                           +3.321 +3.979
``u_back.u_interpolation.line_weight[0]``      3      17/16/15/15                                           +1.937 +1.447
``u_back.u_interpolation.line_weight[5]``      3      15/15/14/15                                           +1.302 +3.078
``u_back.u_interpolation.line_weight[3]``      3      13/19/19/9                                            +2.013 +1.524
``u_back.u_interpolation.line_weight[4]``      3      18/14/13/13                                           +1.638 +2.382
``u_back.u_interpolation.line_weight[1]``      2      18/18/17                                              +2.011 +2.349
``u_back.u_interpolation.line_weight[6]``      2      18/17/18                                              +2.125 +3.135
``u_front.u_reorder.reordered_data[21]``       2      19/17/16                                              +1.292 +1.544
``u_front.u_reorder.reordered_data[3]``        2      17/17/16                                              +1.098 +1.382
``u_front.u_reorder.reordered_data[5]``        2      17/17/16                                              +1.272 +1.958
``u_front.u_reorder.reordered_data[23]``       2      17/16/16                                              +1.395 +0.900
``u_front.u_reorder.reordered_data[25]``       2      19/16/16                                              +1.526 +1.731
``u_front.u_reorder.reordered_data[7]``        2      17/16/16                                              +0.962 +1.569
``u_front.u_reorder.reordered_data[19]``       2      19/16/15                                              +1.181 +1.549
``u_front.u_reorder.reordered_data[9]``        2      18/16/15                                              +1.129 +1.748
``u_front.u_reorder.reordered_data[17]``       2      17/14/14                                              +1.600 +1.748
``u_front.u_reorder.reordered_data[1]``        2      15/14/14                                              +1.104 +1.210
``u_back.u_baseline.keep[0]``                  2      13/18/9                                               +1.399 +3.261
``u_back.u_baseline.keep[1]``                  1      20/18                                                 +1.532 +3.500
``u_back.u_baseline.left``                     1      20/18                                                 +1.407 +3.321
``u_back.u_baseline.right``                    2      14/13/12                                              +1.050 +3.308
``u_front.u_mixing.partner_before``            1      18/16                                                 +0.589 +0.846
``u_front.u_reorder.streaming``                1      13/13                                                 +2.362 +2.034
``u_front.u_ingress.push_beat[0]``             1      12/11                                                 +4.597 +5.168
``u_front.u_ingress.push_beat[10]``            1      13/11                                                 +4.293 +5.311
``u_front.u_ingress.push_beat[11]``            1      13/11                                                 +4.478 +5.211
``u_front.u_ingress.push_beat[12]``            1      13/11                                                 +5.076 +5.570
``u_front.u_ingress.push_beat[13]``            1      13/11                                                 +5.051 +5.174
``u_front.u_ingress.push_beat[14]``            1      13/11                                                 +4.629 +4.890
``u_front.u_ingress.push_beat[15]``            1      13/11                                                 +4.289 +5.324
``u_front.u_ingress.push_beat[16]``            1      13/11                                                 +4.583 +5.308
``u_front.u_ingress.push_beat[17]``            1      13/11                                                 +4.422 +5.057
``u_front.u_ingress.push_beat[18]``            1      13/11                                                 +4.629 +5.278
``u_front.u_ingress.push_beat[19]``            1      13/11                                                 +4.816 +4.911
``u_front.u_ingress.push_beat[1]``             1      13/11                                                 +4.561 +5.118
``u_front.u_ingress.push_beat[20]``            1      13/11                                                 +4.120 +4.920
``u_front.u_ingress.push_beat[21]``            1      13/11                                                 +4.314 +4.857
``u_front.u_ingress.push_beat[22]``            1      13/11                                                 +4.252 +4.912
``u_front.u_ingress.push_beat[23]``            1      13/11                                                 +4.235 +4.938
``u_front.u_ingress.push_beat[24]``            1      13/11                                                 +4.359 +4.966
``u_front.u_ingress.push_beat[25]``            1      13/11                                                 +4.205 +4.939
``u_front.u_ingress.push_beat[26]``            1      13/11                                                 +4.235 +5.057
``u_front.u_ingress.push_beat[27]``            1      13/11                                                 +4.255 +5.243
``u_front.u_ingress.push_beat[28]``            1      12/11                                                 +5.126 +5.617
``u_front.u_ingress.push_beat[29]``            1      12/11                                                 +4.473 +5.385
``u_front.u_ingress.push_beat[2]``             1      13/11                                                 +4.508 +5.086
``u_front.u_ingress.push_beat[30]``            1      13/11                                                 +4.345 +5.087
``u_front.u_ingress.push_beat[31]``            1      13/11                                                 +4.142 +5.071
``u_front.u_ingress.push_beat[3]``             1      13/11                                                 +4.592 +5.246
``u_front.u_ingress.push_beat[4]``             1      12/11                                                 +4.424 +5.066
``u_front.u_ingress.push_beat[5]``             1      13/11                                                 +4.545 +5.186
``u_front.u_ingress.push_beat[6]``             1      13/11                                                 +4.674 +5.437
``u_front.u_ingress.push_beat[7]``             1      13/11                                                 +4.887 +5.381
``u_front.u_ingress.push_beat[8]``             1      12/11                                                 +5.063 +5.518
``u_front.u_ingress.push_beat[9]``             1      13/11                                                 +4.597 +5.197
``u_front.u_reorder.reordered_data[11]``       1      11/10                                                 +1.587 +1.435
``u_back.u_egress.tail[1]``                    1      20/2                                                  +3.782 +4.891
============================================== ====== ===================================================== ====== ======
