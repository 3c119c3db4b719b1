Run 042: late change 2's placement on 1.4's layout
==================================================

The edit stage (``eco/layout/eco2_edit.tcl``, ``make eco2``) took the patch of
run 041 into 1.4's final layout from the base build, on commit ``e121978``.

=========================================== =================================
Figure                                      Result
=========================================== =================================
Cells added                                 265: 263 of the patch less 11
                                            buffers that the repair took out,
                                            11 it put in, the new reset leaf
                                            and one buffer on a start net
Cells removed                               0
Start cells moved, resized                  0 and 0 of 41,717 (the rule
                                            allows 417)
Spare flops taken and renamed               6, all within 95 um of the egress
Fill taken out, put back                    5951, 5851
Largest move of a new cell from its first   83.3 um (21.0 um at the first
target                                      legalization)
=========================================== =================================

Every start cell was held while the new cells were legalized, so only fill
within 40 um of them gave way, and no start cell had to move: the legalizer
found room for all new cells in 2,240 um2 of free sites. The stage compares
every start cell's cell, place, orientation and status with 1.4's and stops
on any difference.

Timing of the new paths on placement wires, before and after the repair on
new cells only (every start cell and start net ``dont_touch``)::

    worst slack max -0.082    before the repair (result_beat[32] through the sample-type decode into out_data)
    repair_design             resized 1, inserted 2 buffers
    repair_timing             removed 10 buffers, inserted 9, resized 15 (4 up, 11 down)
    worst slack max 0.489     after, 0.3 ns past zero as asked

The first edit, before the fanout rule below, put the new loads of
``u_back.result_beat[31]`` on its own net, which then drove 9 pins, over the
kit's fanout of 8, and the repair could not buffer a start net. The patch now
gives such a net a new buffer for its new loads.

The reset pins of the gain flops. The reset tree's leaves beside the egress
drive 8 pins. A first layout put each flop on a free leaf, the driver nearest
first, and the branches ran 139 to 718 um. At fast the farthest flop's reset
arrived at 1.652 ns, 34 ps after the tree's latest sink (1.618 ns). A second
choice, the leaf whose own loads pass nearest, found only three free leaves
within 300 um and left branches up to 626 um. The gain flops therefore got a
new leaf buffer (``sg13g2_buf_4``, the tree's leaf cell) on ``reset_net_2_24``,
which drives 5 leaves and takes a sixth, held ``dont_touch`` through the
repair like the rest of the tree. On the flow's extraction
(``make eco2-paths``):

============================ ======================= =======================
Gain flops' arrivals         Slow                    Fast
============================ ======================= =======================
Clock, six flops             1.858 to 1.860 ns       0.821 to 0.824 ns
Clock tree, every sink       1.803 to 1.954 ns       0.796 to 0.863 ns
Reset, six flops             3.563 to 3.564 ns       1.545 to 1.546 ns
Reset tree, every sink       1.201 to 3.716 ns       0.502 to 1.616 ns
============================ ======================= =======================

What went unchecked here: the arrivals are on the flow's extraction, not the
sign-off's; the sign-off run 045 judges the trees.
