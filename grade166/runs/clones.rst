Register clones of speed grade 166
==================================

The grade's layout copies flops for their fanout exactly as release 1.3's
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

The table below is the clone stage's own report of the grade's layout (its
``reports/clones.rst``), as runs 047 and 050 built it. In that layout 73 flops got 163
copies, all of them flops with a reset, in three passes: the second copied 4
of those flops again, and the third found none over 20. The slack is the
worst setup slack through the flop's outputs at the slow corner with the
grade's 6.0 ns clock, in ns, on placed wires with ideal clocks, before the
copies and after they are placed and repaired. The widest flop output of the
final netlist drives 21 sinks.

============================================== ====== ===================================================== ====== ======
Driver                                         Copies Sinks per flop                                        Before After
============================================== ====== ===================================================== ====== ======
``u_back.u_egress.advance``                    17     19/19/18/18/18/18/18/18/19/18/19/18/18/18/18/18/19/18 +1.012 +0.950
``u_back.u_line_buffers.pair_phase``           6      20/19/19/19/19/19/19                                  +1.432 +2.237
``u_back.u_interpolation.coil_weight[7]``      6      19/18/18/18/18/18/17                                  +0.652 +1.696
``u_back.u_interpolation.line_weight[7]``      5      17/17/17/16/17/16                                     +1.349 +1.880
``u_back.u_highpass.shift[1]``                 4      20/20/19/19/20                                        +2.163 +2.994
``u_back.u_highpass.shift[2]``                 4      18/18/17/18/18                                        +1.938 +1.630
``u_back.u_interpolation.coil_weight[2]``      5      20/13/14/13/14/13                                     +1.266 +1.925
``u_back.u_interpolation.coil_weight[3]``      3      20/20/20/19                                           +1.234 +1.935
``u_back.u_interpolation.coil_weight[0]``      3      20/20/19/19                                           +0.967 +1.857
``u_back.u_baseline.keep[2]``                  3      19/19/18/18                                           +1.455 +2.244
``u_back.u_interpolation.coil_weight[1]``      3      19/19/18/18                                           +0.858 +2.036
``u_back.u_interpolation.coil_weight[4]``      3      19/19/18/18                                           +1.521 +2.291
``u_back.u_interpolation.coil_weight[5]``      4      13/19/18/18/9                                         +1.248 +2.153
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/18                                           +1.446 +2.133
``u_back.u_highpass.shift[3]``                 3      19/18/18/17                                           +0.836 +1.617
``u_front.u_mixing.use_table``                 3      18/16/17/16                                           +0.504 +0.608
``u_front.u_reorder.fetch_beat[0]``            3      18/16/16/16                                           +2.372 +2.687
``u_front.u_reorder.fetch_beat[1]``            4      14/16/16/16/8                                         +2.625 +2.728
``u_front.u_reorder.fetch_beat[2]``            4      13/16/16/16/8                                         +1.749 +3.119
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                           +1.874 +3.197
``u_front.u_reorder.fetch_beat[4]``            4      14/16/16/16/8                                         +2.142 +2.803
``u_front.u_reorder.fetch_beat[5]``            4      18/13/13/13/13                                        +2.022 +2.932
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                           +1.424 +2.549
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                           +1.839 +2.474
``u_back.u_interpolation.line_weight[0]``      2      20/19/19                                              +1.243 +1.389
``u_back.u_interpolation.line_weight[3]``      2      20/19/18                                              +1.050 +1.453
``u_back.u_interpolation.line_weight[2]``      2      19/19/18                                              +1.042 +1.288
``u_back.u_interpolation.line_weight[1]``      3      16/14/14/13                                           +1.070 +1.828
``u_back.u_interpolation.line_weight[4]``      2      19/18/17                                              +1.005 +1.690
``u_back.u_interpolation.line_weight[5]``      3      17/14/13/13                                           +1.054 +1.748
``u_back.u_interpolation.line_weight[6]``      3      17/13/13/12                                           +1.750 +2.160
``u_back.u_baseline.keep[1]``                  2      17/13/12                                              +1.351 +2.368
``u_back.u_baseline.keep[0]``                  1      19/19                                                 +1.332 +2.045
``u_back.u_baseline.left``                     1      19/19                                                 +1.069 +2.094
``u_back.u_baseline.right``                    1      19/19                                                 +1.677 +2.395
``u_front.u_mixing.partner_before``            1      19/19                                                 +0.299 +0.367
``u_front.u_reorder.reordered_data[5]``        1      13/12                                                 +0.541 +0.455
``u_front.u_ingress.push_beat[0]``             1      13/11                                                 +3.647 +4.306
``u_front.u_ingress.push_beat[10]``            1      13/11                                                 +3.428 +4.474
``u_front.u_ingress.push_beat[11]``            1      13/11                                                 +3.281 +4.209
``u_front.u_ingress.push_beat[12]``            1      12/11                                                 +3.936 +4.168
``u_front.u_ingress.push_beat[13]``            1      13/11                                                 +3.378 +4.067
``u_front.u_ingress.push_beat[14]``            1      13/11                                                 +3.747 +4.019
``u_front.u_ingress.push_beat[15]``            1      12/11                                                 +3.481 +4.490
``u_front.u_ingress.push_beat[16]``            1      13/11                                                 +3.422 +4.034
``u_front.u_ingress.push_beat[17]``            1      13/11                                                 +3.286 +4.247
``u_front.u_ingress.push_beat[18]``            1      13/11                                                 +3.292 +4.240
``u_front.u_ingress.push_beat[19]``            1      13/11                                                 +3.395 +4.157
``u_front.u_ingress.push_beat[1]``             1      13/11                                                 +3.560 +4.236
``u_front.u_ingress.push_beat[20]``            1      13/11                                                 +3.324 +4.035
``u_front.u_ingress.push_beat[21]``            1      13/11                                                 +3.945 +3.878
``u_front.u_ingress.push_beat[22]``            1      13/11                                                 +3.152 +4.012
``u_front.u_ingress.push_beat[23]``            1      13/11                                                 +3.157 +3.870
``u_front.u_ingress.push_beat[24]``            1      13/11                                                 +3.523 +3.961
``u_front.u_ingress.push_beat[25]``            1      13/11                                                 +3.242 +4.299
``u_front.u_ingress.push_beat[26]``            1      13/11                                                 +3.300 +4.009
``u_front.u_ingress.push_beat[27]``            1      12/11                                                 +3.252 +4.050
``u_front.u_ingress.push_beat[28]``            1      12/11                                                 +3.100 +4.289
``u_front.u_ingress.push_beat[29]``            1      13/11                                                 +3.401 +3.860
``u_front.u_ingress.push_beat[2]``             1      13/11                                                 +3.291 +4.060
``u_front.u_ingress.push_beat[30]``            1      12/11                                                 +3.202 +4.256
``u_front.u_ingress.push_beat[31]``            1      13/11                                                 +3.263 +4.089
``u_front.u_ingress.push_beat[3]``             1      13/11                                                 +3.478 +4.244
``u_front.u_ingress.push_beat[4]``             1      13/11                                                 +4.011 +4.075
``u_front.u_ingress.push_beat[5]``             1      13/11                                                 +3.899 +4.239
``u_front.u_ingress.push_beat[6]``             1      13/11                                                 +3.139 +4.273
``u_front.u_ingress.push_beat[7]``             1      13/11                                                 +4.259 +4.330
``u_front.u_ingress.push_beat[8]``             1      13/11                                                 +3.576 +4.362
``u_front.u_ingress.push_beat[9]``             1      13/11                                                 +3.848 +4.473
``u_front.u_reorder.reordered_data[11]``       1      12/10                                                 +0.815 +0.717
``u_front.u_reorder.reordered_data[21]``       1      12/10                                                 +0.572 +0.571
``u_front.u_reorder.streaming``                1      12/11                                                 +1.278 +1.222
``u_front.u_reorder.reordered_data[25]``       1      11/10                                                 +1.026 +0.750
============================================== ====== ===================================================== ====== ======
