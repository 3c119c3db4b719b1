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
``reports/clones.rst``), as run 031 and the release run built it. In that
layout 72 flops got 160 copies, all of them flops with a reset, in four
passes: the second copied 4 flops again and the third 1, and the fourth
found none over 20. The slack is the worst setup slack through the flop's
outputs at the slow corner with the grade's 6.0 ns clock, in ns, on placed
wires with ideal clocks, before the copies and after they are placed and
repaired. The widest flop output of the final netlist drives 21 sinks.

============================================== ====== ================================================== ====== ======
Driver                                         Copies Sinks per flop                                     Before After
============================================== ====== ================================================== ====== ======
``u_back.u_egress.advance``                    16     20/19/19/19/19/19/19/19/19/19/19/19/19/19/19/19/20 +0.863 +1.405
``u_back.u_line_buffers.pair_phase``           6      20/20/19/20/19/19/19                               +1.210 +2.836
``u_back.u_interpolation.coil_weight[7]``      7      14/18/17/18/17/18/17/9                             +1.238 +1.110
``u_back.u_interpolation.line_weight[7]``      8      14/12/13/12/13/12/12/12/7                          +1.213 +2.282
``u_back.u_highpass.shift[1]``                 4      20/20/19/19/20                                     +1.580 +2.715
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/18                                     +1.185 +0.358
``u_back.u_interpolation.coil_weight[2]``      4      20/16/16/16/15                                     +1.003 +1.410
``u_back.u_interpolation.coil_weight[3]``      4      13/20/19/19/9                                      +0.891 +1.559
``u_back.u_interpolation.coil_weight[5]``      3      20/19/19/18                                        +1.014 +1.547
``u_back.u_baseline.keep[2]``                  3      20/19/18/18                                        +1.277 +2.186
``u_back.u_interpolation.coil_weight[0]``      3      20/18/19/18                                        +1.030 +1.380
``u_back.u_interpolation.coil_weight[4]``      4      20/14/15/15/14                                     +0.979 +1.069
``u_back.u_highpass.shift[3]``                 3      19/18/18/18                                        +1.054 +0.479
``u_back.u_interpolation.coil_weight[1]``      4      14/18/18/18/9                                      +1.201 +1.926
``u_back.u_interpolation.coil_weight[6]``      4      20/14/14/15/14                                     +1.070 +1.383
``u_front.u_mixing.use_table``                 3      18/16/17/16                                        +0.648 +0.599
``u_front.u_reorder.fetch_beat[0]``            4      13/16/16/16/8                                      +1.954 +2.411
``u_front.u_reorder.fetch_beat[1]``            3      18/16/16/16                                        +2.323 +2.655
``u_front.u_reorder.fetch_beat[2]``            3      18/16/16/16                                        +2.428 +2.532
``u_front.u_reorder.fetch_beat[3]``            3      18/16/16/16                                        +2.451 +3.452
``u_front.u_reorder.fetch_beat[4]``            3      18/16/16/16                                        +2.486 +2.871
``u_front.u_reorder.fetch_beat[5]``            3      18/16/16/16                                        +1.679 +2.617
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                        +2.104 +2.312
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                        +2.224 +2.728
``u_back.u_interpolation.line_weight[0]``      2      20/19/19                                           +1.050 +1.721
``u_back.u_interpolation.line_weight[2]``      2      19/19/18                                           +1.148 +1.794
``u_back.u_interpolation.line_weight[1]``      2      19/18/18                                           +1.257 +1.819
``u_back.u_interpolation.line_weight[3]``      2      19/18/18                                           +1.079 +1.799
``u_back.u_interpolation.line_weight[4]``      2      19/18/17                                           +1.057 +2.078
``u_back.u_interpolation.line_weight[5]``      2      19/18/17                                           +1.131 +1.866
``u_back.u_interpolation.line_weight[6]``      2      18/17/17                                           +1.028 +2.005
``u_back.u_baseline.keep[0]``                  1      20/19                                              +1.190 +2.216
``u_back.u_baseline.keep[1]``                  1      19/19                                              +1.075 +2.528
``u_back.u_baseline.left``                     1      19/19                                              +1.158 +2.157
``u_back.u_baseline.right``                    1      20/19                                              +1.445 +2.165
``u_front.u_mixing.partner_before``            1      18/16                                              +0.552 +0.153
``u_front.u_ingress.push_beat[0]``             1      13/11                                              +3.642 +4.049
``u_front.u_ingress.push_beat[10]``            1      13/11                                              +3.854 +4.033
``u_front.u_ingress.push_beat[11]``            1      12/11                                              +3.257 +4.104
``u_front.u_ingress.push_beat[12]``            1      13/11                                              +3.363 +4.174
``u_front.u_ingress.push_beat[13]``            1      13/11                                              +3.816 +3.885
``u_front.u_ingress.push_beat[14]``            1      13/11                                              +3.073 +4.004
``u_front.u_ingress.push_beat[15]``            1      13/11                                              +3.368 +4.066
``u_front.u_ingress.push_beat[16]``            1      13/11                                              +3.387 +4.096
``u_front.u_ingress.push_beat[17]``            1      13/11                                              +3.278 +4.189
``u_front.u_ingress.push_beat[18]``            1      13/11                                              +3.313 +4.050
``u_front.u_ingress.push_beat[19]``            1      12/11                                              +3.193 +4.198
``u_front.u_ingress.push_beat[1]``             1      13/11                                              +3.544 +4.074
``u_front.u_ingress.push_beat[20]``            1      13/11                                              +3.062 +3.964
``u_front.u_ingress.push_beat[21]``            1      13/11                                              +2.977 +3.910
``u_front.u_ingress.push_beat[22]``            1      13/11                                              +2.991 +3.939
``u_front.u_ingress.push_beat[23]``            1      13/11                                              +2.918 +3.947
``u_front.u_ingress.push_beat[24]``            1      13/11                                              +2.957 +3.944
``u_front.u_ingress.push_beat[25]``            1      13/11                                              +3.045 +3.981
``u_front.u_ingress.push_beat[26]``            1      13/11                                              +2.964 +3.875
``u_front.u_ingress.push_beat[27]``            1      12/11                                              +3.361 +4.013
``u_front.u_ingress.push_beat[28]``            1      12/11                                              +3.133 +4.321
``u_front.u_ingress.push_beat[29]``            1      13/11                                              +3.102 +3.851
``u_front.u_ingress.push_beat[2]``             1      13/11                                              +3.527 +4.042
``u_front.u_ingress.push_beat[30]``            1      13/11                                              +3.137 +4.057
``u_front.u_ingress.push_beat[31]``            1      13/11                                              +3.032 +4.142
``u_front.u_ingress.push_beat[3]``             1      13/11                                              +3.429 +3.873
``u_front.u_ingress.push_beat[4]``             1      13/11                                              +3.635 +3.972
``u_front.u_ingress.push_beat[5]``             1      13/11                                              +3.546 +4.050
``u_front.u_ingress.push_beat[6]``             1      13/11                                              +3.612 +4.178
``u_front.u_ingress.push_beat[7]``             1      13/11                                              +3.549 +4.187
``u_front.u_ingress.push_beat[8]``             1      13/11                                              +3.416 +3.849
``u_front.u_ingress.push_beat[9]``             1      13/11                                              +3.498 +4.110
``u_front.u_reorder.reordered_data[5]``        1      12/11                                              +0.789 +0.663
``u_front.u_reorder.reordered_data[7]``        1      12/11                                              +0.730 +0.527
``u_front.u_reorder.streaming``                1      11/11                                              +1.936 +1.790
``u_front.u_reorder.reordered_data[9]``        1      11/10                                              +0.713 +0.687
============================================== ====== ================================================== ====== ======
