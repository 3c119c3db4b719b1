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

Scan predecessors
-----------------

A copy has its source's scan input, so it also loads the flop before its
source in the chain, and the flop just before a much-copied flop can pass the
group limit through scan inputs alone. The stall register
``u_back.u_egress.advance`` drives about 335 sinks and gets 16 or 17 copies,
which leaves its predecessor room for two or three sinks of its own. In the
layout of run 038 that predecessor was the output buffer's write pointer
``u_back.u_egress.tail[1]``, whose 4 gates and the 18 scan inputs of
``advance`` and its copies made 22 sinks. The second pass split them 20/2,
and the sign-off's RTL comparison could not pair that copy, so the pointer
was listed as retimed.

The output buffer's entry enables now decode a register of their own,
``tail_copy``, with the pointer's reset and next state
(``rtl/eca_egress.sv``), and the pointer drives only its next state. After
synthesis ``tail[1]`` has 3 sinks and ``tail_copy[1]`` 4. In the rebuilt
layout ``u_back.u_egress.buffered[1]`` comes before ``advance``, with 3 gates
and 17 scan inputs, exactly 20, and no register of the output buffer is
copied. The RTL comparison then passes with no retimed register. Note that
this rests on the order of the chain, because any predecessor of ``advance``
with more sinks of its own than that room is copied again, the pointer and
its copy included.

Copies of the layout
--------------------

The table below is the clone stage's own report of the derivative's layout
(its ``reports/clones.rst``), built with the pointer's copy in the RTL. In
that layout 83 flops got 210 copies, all of them flops with a reset, in three
passes: the first copied 82 flops, the second 7 of them again and
``u_front.u_reorder.reordered_data[27]``, a scan predecessor, and the third
``fetch_beat[3]`` once more. The map write data
``u_front.u_reorder.fetch_beat[6:0]`` now reaches 128 map entries, so it
takes more copies than in 1.3. The slack is the worst setup slack through the
flop's outputs at the slow corner, in ns, on placed wires with ideal clocks,
before the copies and after they are placed and repaired.

============================================== ====== ================================================== ====== ======
Driver                                         Copies Sinks per flop                                     Before After
============================================== ====== ================================================== ====== ======
``u_back.u_egress.advance``                    16     20/20/20/20/19/20/19/20/19/20/20/20/19/20/19/20/20 +1.470 +2.317
``u_back.u_line_buffers.pair_phase``           6      20/19/19/20/19/19/19                               +2.676 +3.976
``u_front.u_reorder.fetch_beat[0]``            6      20/18/18/19/18/19/18                               +1.617 +4.027
``u_front.u_reorder.fetch_beat[1]``            6      20/18/18/19/18/19/18                               +1.646 +3.846
``u_front.u_reorder.fetch_beat[2]``            7      17/18/18/19/18/19/18/9                             +2.505 +3.854
``u_front.u_reorder.fetch_beat[3]``            10     15/13/13/13/13/13/13/13/13/12/6                    +2.466 +3.869
``u_front.u_reorder.fetch_beat[4]``            6      20/18/18/19/18/19/18                               +2.936 +3.154
``u_front.u_reorder.fetch_beat[5]``            6      20/18/18/19/18/19/18                               +2.615 +4.003
``u_front.u_reorder.fetch_beat[6]``            6      20/18/18/19/18/19/18                               +2.223 +3.040
``u_back.u_interpolation.coil_weight[7]``      5      19/18/19/18/18/18                                  +2.158 +2.911
``u_back.u_interpolation.line_weight[7]``      4      20/20/20/20/20                                     +2.223 +2.995
``u_back.u_highpass.shift[1]``                 5      14/20/19/19/20/10                                  +3.441 +2.708
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/17                                     +2.360 +1.593
``u_back.u_interpolation.coil_weight[2]``      4      13/20/20/20/10                                     +2.251 +3.295
``u_back.u_interpolation.coil_weight[3]``      3      20/20/19/20                                        +2.440 +2.420
``u_back.u_baseline.keep[2]``                  4      12/18/18/18/9                                      +1.935 +3.299
``u_back.u_highpass.shift[3]``                 4      20/15/14/15/15                                     +2.601 +1.643
``u_back.u_interpolation.coil_weight[4]``      3      19/19/18/18                                        +2.400 +3.040
``u_front.u_reorder.reordered_data[13]``       3      20/18/18/18                                        +1.698 +2.058
``u_back.u_interpolation.coil_weight[0]``      3      19/18/18/18                                        +2.121 +2.098
``u_back.u_interpolation.coil_weight[5]``      3      18/18/18/18                                        +1.969 +3.072
``u_back.u_interpolation.coil_weight[1]``      4      18/14/14/14/14                                     +2.413 +2.168
``u_back.u_interpolation.coil_weight[6]``      3      18/18/17/18                                        +2.526 +3.306
``u_front.u_mixing.use_table``                 3      18/18/17/17                                        +1.014 +1.051
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                        +2.804 +3.679
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                        +2.868 +3.557
``u_back.u_interpolation.line_weight[2]``      3      19/16/15/15                                        +1.731 +2.749
``u_back.u_interpolation.line_weight[3]``      2      20/19/20                                           +2.011 +2.937
``u_back.u_interpolation.line_weight[0]``      3      13/19/19/9                                         +0.908 +2.791
``u_back.u_interpolation.line_weight[4]``      3      12/18/19/9                                         +1.662 +3.436
``u_back.u_interpolation.line_weight[5]``      2      19/18/19                                           +1.656 +2.812
``u_back.u_interpolation.line_weight[1]``      3      17/14/13/13                                        +2.513 +2.866
``u_back.u_interpolation.line_weight[6]``      2      18/17/18                                           +1.766 +2.889
``u_front.u_reorder.reordered_data[9]``        2      18/18/17                                           +1.193 +1.572
``u_front.u_reorder.reordered_data[5]``        2      18/17/16                                           +1.547 +1.240
``u_front.u_reorder.reordered_data[7]``        2      18/17/16                                           +1.808 +1.431
``u_front.u_reorder.reordered_data[23]``       2      17/16/16                                           +1.717 +1.311
``u_front.u_reorder.reordered_data[3]``        2      17/16/16                                           +1.792 +1.536
``u_front.u_reorder.reordered_data[19]``       2      17/16/15                                           +1.001 +1.238
``u_front.u_reorder.reordered_data[1]``        2      17/15/14                                           +1.501 +1.284
``u_front.u_reorder.reordered_data[25]``       2      15/14/14                                           +1.128 +1.997
``u_front.u_reorder.reordered_data[17]``       2      17/14/13                                           +1.508 +1.224
``u_front.u_reorder.reordered_data[21]``       2      16/14/13                                           +1.544 +1.825
``u_back.u_baseline.keep[0]``                  2      12/18/9                                            +1.726 +3.183
``u_back.u_baseline.keep[1]``                  1      20/18                                              +1.433 +3.446
``u_back.u_baseline.left``                     1      20/18                                              +1.252 +3.062
``u_back.u_baseline.right``                    2      17/13/12                                           +1.516 +3.012
``u_front.u_mixing.partner_before``            1      20/17                                              +0.819 +0.881
``u_front.u_reorder.streaming``                1      13/12                                              +2.518 +1.966
``u_front.u_ingress.push_beat[0]``             1      12/11                                              +4.644 +5.150
``u_front.u_ingress.push_beat[10]``            1      13/11                                              +4.559 +5.130
``u_front.u_ingress.push_beat[11]``            1      13/11                                              +4.874 +5.362
``u_front.u_ingress.push_beat[12]``            1      13/11                                              +4.977 +5.242
``u_front.u_ingress.push_beat[13]``            1      13/11                                              +5.017 +5.452
``u_front.u_ingress.push_beat[14]``            1      13/11                                              +4.542 +5.120
``u_front.u_ingress.push_beat[15]``            1      13/11                                              +4.998 +5.016
``u_front.u_ingress.push_beat[16]``            1      13/11                                              +4.696 +5.302
``u_front.u_ingress.push_beat[17]``            1      13/11                                              +5.196 +4.913
``u_front.u_ingress.push_beat[18]``            1      13/11                                              +5.107 +4.876
``u_front.u_ingress.push_beat[19]``            1      13/11                                              +4.633 +4.845
``u_front.u_ingress.push_beat[1]``             1      13/11                                              +5.037 +5.128
``u_front.u_ingress.push_beat[20]``            1      13/11                                              +4.723 +4.889
``u_front.u_ingress.push_beat[21]``            1      13/11                                              +4.662 +5.063
``u_front.u_ingress.push_beat[22]``            1      13/11                                              +4.356 +4.901
``u_front.u_ingress.push_beat[23]``            1      13/11                                              +4.603 +5.003
``u_front.u_ingress.push_beat[24]``            1      13/11                                              +4.675 +4.892
``u_front.u_ingress.push_beat[25]``            1      13/11                                              +4.410 +4.939
``u_front.u_ingress.push_beat[26]``            1      12/11                                              +4.430 +4.951
``u_front.u_ingress.push_beat[27]``            1      13/11                                              +4.817 +5.075
``u_front.u_ingress.push_beat[28]``            1      12/11                                              +5.066 +5.459
``u_front.u_ingress.push_beat[29]``            1      12/11                                              +4.668 +5.515
``u_front.u_ingress.push_beat[2]``             1      13/11                                              +4.772 +5.126
``u_front.u_ingress.push_beat[30]``            1      13/11                                              +4.723 +5.157
``u_front.u_ingress.push_beat[31]``            1      12/11                                              +4.478 +5.112
``u_front.u_ingress.push_beat[3]``             1      13/11                                              +4.753 +5.316
``u_front.u_ingress.push_beat[4]``             1      13/11                                              +4.624 +5.229
``u_front.u_ingress.push_beat[5]``             1      13/11                                              +4.824 +5.061
``u_front.u_ingress.push_beat[6]``             1      13/11                                              +4.752 +5.256
``u_front.u_ingress.push_beat[7]``             1      12/11                                              +5.138 +5.349
``u_front.u_ingress.push_beat[8]``             1      12/11                                              +4.809 +5.361
``u_front.u_ingress.push_beat[9]``             1      13/11                                              +4.846 +5.301
``u_front.u_reorder.reordered_data[11]``       1      13/10                                              +1.644 +1.464
``u_front.u_reorder.reordered_data[27]``       1      13/8                                               +0.865 +1.822
============================================== ====== ================================================== ====== ======
