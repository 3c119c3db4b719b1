Register clones of derivative C128
==================================

The derivative's layout copies flops for their fanout by release 1.3's rules:
the clone stage (``flow/clone.tcl``, stage ``9_clone``) copies every flop over
20 sinks and gives each copy at most 20, nearest first, so that no flop
output drives more than the limit of 24 sinks, counted through buffers, delay
cells and inverters. A copy has the cell, clock, reset, scan enable, scan
input and data input of its source, only flops with a reset are copied, and
only the source stays in the scan chain. The last flop of a chain also keeps
the buffer of its ``scan_out`` port, as it keeps any port. Chain 0 ends on
``u_front.u_reorder.reordered_data[3]``, which has two copies. The release 1.3
record of the copies explains the rules in full.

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
``u_back.u_egress.advance`` drives 332 sinks and gets 16 copies, so its
predecessor carries 17 scan inputs and has room for 3 sinks of its own. The
scan stitch keeps a predecessor without a reset one sink further under the
limit.

In the layouts of runs 048 and 050 the scan stitch moves ``advance`` behind the spare
flop ``spare_c094_flop1``, 16 um away, so that no flop without a reset is
copied. The spare's data input is tied low and nothing else loads its output,
so its 17 sinks are the scan inputs of ``advance`` and its copies, and it is
not copied. No register of the output buffer is copied either. The buffer's
entry enables decode a register of their own, ``tail_copy``, with the write
pointer's reset and next state (``rtl/eca_egress.sv``), and the pointer drives
only its next state. In the layout ``tail[1]`` drives 3 gates and
``tail_copy[1]`` 4, besides their scan successors, and the clone stage copies
no flop of the egress but ``advance``. The RTL comparison of runs 048 and 050 passes with no
retimed register listed. Note that this rests on the order of the chain,
because a predecessor of ``advance`` with a reset and more than 3 sinks of its
own, such as ``tail_copy[1]``, is copied in a further pass.

Copies of the layout
--------------------

The table below is the clone stage's own report of the derivative's layout
(its ``reports/clones.rst``), as runs 048 and 050 built it. In that layout 81 flops got
207 copies, all of them flops with a reset, in three passes: the second copied
4 of those flops again, and the third found none over 20. The map write data
``u_front.u_reorder.fetch_beat[6:0]`` reaches 128 map entries, 130 sinks for
each bit against 66 in the 64-coil parts, so it takes more copies than in
1.3. The slack is the worst setup slack through the flop's outputs at the
slow corner, in ns, on placed wires with ideal clocks, before the copies and
after they are placed and repaired. The widest flop output of the final
netlist drives 20 sinks.

============================================== ====== ================================================== ====== ======
Driver                                         Copies Sinks per flop                                     Before After
============================================== ====== ================================================== ====== ======
``u_back.u_egress.advance``                    16     20/20/19/20/19/20/20/19/20/19/20/19/20/19/19/20/19 +0.821 +2.715
``u_back.u_line_buffers.pair_phase``           6      20/19/19/20/19/19/19                               +1.900 +3.302
``u_front.u_reorder.fetch_beat[0]``            7      20/18/18/19/18/19/18/9                             +2.252 +2.583
``u_front.u_reorder.fetch_beat[1]``            6      20/18/18/19/18/19/18                               +2.856 +3.855
``u_front.u_reorder.fetch_beat[2]``            6      20/18/18/19/18/19/18                               +2.696 +3.506
``u_front.u_reorder.fetch_beat[3]``            9      20/13/13/13/13/13/13/13/13/12                      +2.597 +3.324
``u_front.u_reorder.fetch_beat[4]``            6      20/18/18/19/18/19/18                               +2.196 +3.408
``u_front.u_reorder.fetch_beat[5]``            6      20/18/18/19/18/19/18                               +3.461 +3.494
``u_front.u_reorder.fetch_beat[6]``            6      20/18/18/19/18/19/18                               +2.456 +3.802
``u_back.u_interpolation.coil_weight[7]``      5      19/18/18/18/18/17                                  +1.693 +3.364
``u_back.u_interpolation.line_weight[7]``      5      18/17/17/16/17/16                                  +2.493 +3.001
``u_back.u_highpass.shift[1]``                 4      20/19/19/19/20                                     +3.099 +2.751
``u_back.u_highpass.shift[2]``                 4      18/17/17/17/17                                     +1.848 +1.690
``u_back.u_interpolation.coil_weight[2]``      4      17/16/16/17/16                                     +2.307 +3.035
``u_back.u_interpolation.coil_weight[3]``      4      14/19/19/19/9                                      +1.899 +2.904
``u_back.u_interpolation.coil_weight[5]``      3      20/19/19/19                                        +2.253 +3.064
``u_back.u_highpass.shift[3]``                 4      20/15/15/15/14                                     +1.847 +2.431
``u_front.u_reorder.reordered_data[13]``       3      20/18/19/18                                        +1.182 +1.444
``u_back.u_baseline.keep[2]``                  3      20/18/18/18                                        +1.812 +3.881
``u_back.u_interpolation.coil_weight[4]``      4      19/15/14/15/14                                     +2.107 +2.961
``u_back.u_interpolation.coil_weight[0]``      3      19/18/18/17                                        +2.090 +2.352
``u_back.u_interpolation.coil_weight[1]``      3      19/18/18/17                                        +2.019 +2.710
``u_back.u_interpolation.coil_weight[6]``      3      19/18/18/17                                        +2.390 +3.278
``u_front.u_mixing.use_table``                 3      18/17/17/16                                        +0.898 +1.383
``u_back.u_line_buffers.write_base_from_data`` 3      17/16/16/16                                        +3.271 +3.927
``u_back.u_line_buffers.write_high_from_data`` 3      17/16/16/16                                        +2.731 +3.634
``u_back.u_interpolation.line_weight[2]``      2      20/19/19                                           +1.710 +2.092
``u_back.u_interpolation.line_weight[3]``      2      20/19/18                                           +2.403 +2.510
``u_back.u_interpolation.line_weight[5]``      3      12/18/18/10                                        +2.190 +2.805
``u_back.u_interpolation.line_weight[0]``      2      19/18/18                                           +1.768 +2.053
``u_back.u_interpolation.line_weight[1]``      3      16/14/13/13                                        +2.109 +2.088
``u_back.u_interpolation.line_weight[4]``      3      19/14/13/13                                        +1.659 +2.394
``u_front.u_reorder.reordered_data[9]``        3      13/18/17/9                                         +1.319 +1.804
``u_back.u_interpolation.line_weight[6]``      2      18/17/17                                           +1.702 +2.721
``u_front.u_reorder.reordered_data[7]``        2      18/17/17                                           +1.191 +0.916
``u_front.u_reorder.reordered_data[21]``       3      17/12/13/12                                        +1.177 +1.171
``u_front.u_reorder.reordered_data[25]``       2      20/17/16                                           +1.516 +1.375
``u_front.u_reorder.reordered_data[5]``        2      19/16/16                                           +1.474 +1.889
``u_front.u_reorder.reordered_data[19]``       2      18/16/15                                           +1.360 +1.402
``u_front.u_reorder.reordered_data[23]``       2      19/16/15                                           +1.359 +0.971
``u_front.u_reorder.reordered_data[3]``        2      17/15/15                                           +1.326 +1.066
``u_front.u_reorder.reordered_data[17]``       2      17/14/14                                           +1.106 +1.034
``u_front.u_reorder.reordered_data[1]``        2      16/13/13                                           +1.158 +1.443
``u_back.u_baseline.keep[0]``                  1      20/18                                              +1.372 +3.357
``u_back.u_baseline.keep[1]``                  1      20/18                                              +1.471 +3.321
``u_back.u_baseline.left``                     2      14/13/12                                           +1.118 +2.969
``u_back.u_baseline.right``                    1      20/18                                              +1.164 +3.421
``u_front.u_mixing.partner_before``            1      18/18                                              +0.556 +0.649
``u_front.u_reorder.streaming``                1      13/12                                              +1.889 +2.366
``u_front.u_ingress.push_beat[0]``             1      13/11                                              +4.663 +5.173
``u_front.u_ingress.push_beat[10]``            1      13/11                                              +4.691 +5.263
``u_front.u_ingress.push_beat[11]``            1      13/11                                              +4.824 +5.380
``u_front.u_ingress.push_beat[12]``            1      13/11                                              +4.641 +5.254
``u_front.u_ingress.push_beat[13]``            1      13/11                                              +4.475 +5.172
``u_front.u_ingress.push_beat[14]``            1      13/11                                              +5.134 +5.593
``u_front.u_ingress.push_beat[15]``            1      13/11                                              +4.376 +5.193
``u_front.u_ingress.push_beat[16]``            1      13/11                                              +4.605 +5.264
``u_front.u_ingress.push_beat[17]``            1      13/11                                              +4.408 +5.386
``u_front.u_ingress.push_beat[18]``            1      13/11                                              +4.355 +5.270
``u_front.u_ingress.push_beat[19]``            1      13/11                                              +4.526 +5.046
``u_front.u_ingress.push_beat[1]``             1      13/11                                              +4.811 +5.125
``u_front.u_ingress.push_beat[20]``            1      13/11                                              +4.414 +4.978
``u_front.u_ingress.push_beat[21]``            1      13/11                                              +4.354 +4.898
``u_front.u_ingress.push_beat[22]``            1      13/11                                              +4.404 +4.818
``u_front.u_ingress.push_beat[23]``            1      13/11                                              +4.444 +4.895
``u_front.u_ingress.push_beat[24]``            1      13/11                                              +4.446 +4.829
``u_front.u_ingress.push_beat[25]``            1      13/11                                              +4.649 +4.886
``u_front.u_ingress.push_beat[26]``            1      13/11                                              +4.302 +4.791
``u_front.u_ingress.push_beat[27]``            1      13/11                                              +4.970 +5.054
``u_front.u_ingress.push_beat[28]``            1      12/11                                              +4.351 +5.390
``u_front.u_ingress.push_beat[29]``            1      13/11                                              +4.109 +5.151
``u_front.u_ingress.push_beat[2]``             1      13/11                                              +4.604 +5.143
``u_front.u_ingress.push_beat[30]``            1      12/11                                              +4.117 +5.111
``u_front.u_ingress.push_beat[31]``            1      13/11                                              +4.489 +5.396
``u_front.u_ingress.push_beat[3]``             1      12/11                                              +4.599 +5.439
``u_front.u_ingress.push_beat[4]``             1      13/11                                              +4.798 +5.317
``u_front.u_ingress.push_beat[5]``             1      13/11                                              +4.840 +5.087
``u_front.u_ingress.push_beat[6]``             1      13/11                                              +4.740 +5.607
``u_front.u_ingress.push_beat[7]``             1      13/11                                              +4.724 +5.282
``u_front.u_ingress.push_beat[8]``             1      13/11                                              +4.603 +5.192
``u_front.u_ingress.push_beat[9]``             1      12/11                                              +4.581 +5.447
============================================== ====== ================================================== ====== ======
