Run 038: derivative C128 signed off, with its record rows
=========================================================

``make signoff-c128 SIGNOFF_FLAGS=--record SIGNOFF_FULL=build/signoff/run038``
ran on commit ``60fd892`` with the Metal1 blockage round the memories, the
copied output pointer under ``[[retimed]]``, the memory power setting from
run 037, the outline goals and the floorplan faults. It rebuilt the layout,
proved the final netlist equal to the RTL with its copies folded and the clone
stage from the reset, and ran the whole sign-off with all 862 DRC rules, then
the hand-off views and their plain timing and the project's layout, scan,
four-state and reset checks. The whole target took 48 minutes, 40 of them in
the DRC. It is SIGNOFF PASS with 30 checks passed, and every other part
passed too. The run wrote the derivative's 20 rows of ``runs/signoff.csv``.
``runs/signoff/run038.rst`` holds lines of the report,
``runs/power/run038.rst`` the power budget and ``runs/hussar_eca_c128.png``
the routed block.

========================================= =========================================
Target                                    Run 038
========================================= =========================================
Setup at slow / fast, func                +0.611 / +2.596 ns, TNS 0
Hold at slow / fast                       +0.362 / +0.117 ns
Hand-off views, kit's Liberty, func       setup +0.561 ns at slow, hold +0.085 ns
                                          at fast; shift +16.81 and +0.085 ns
Shift, 25 MHz                             setup +16.84 ns at slow; 8 chains of 859
                                          or 860 flops, shifted end to end
Latency, line cycles                      37 in every run; 513
Cells (ceiling 67,000)                    34,592 synthesized, 45,329 placed
Utilization                               53.00% at the start, 59.8% placed
Fanout                                    at most 20 sinks per flop output
Clock insertion, mean register, slow/fast 2.185 / 0.985 ns, skew 0.175 / 0.129 ns
Memory clock offset, slow / fast          1.034 / 0.448 ns (planned 1.00 / 0.45)
Static IR drop, VDD / VSS                 0.164% / 0.094%
Worst supply current of the LEF limit     30.8% (VSS, Metal1)
Power on the workload at typical          107.04 mW, 751 nJ per accepted line
DRC, LVS, antennas                        0 on 862 rules, clean, 0
Spares                                    169 clusters, worst reach 90.1 um (OAI)
Reset tree                                1506 sinks, 259 buffers; recovery +4.767 /
                                          +6.006 ns, removal +1.070 / +0.384 ns
Coverage, mutants                         100 / 100%; 27 of 30, 19 of 20
========================================= =========================================

Read paths
----------

The derivative's worst path is the read of the high-pass I memory into its
read register, which the RTL keeps at the macro's pins with no logic between.
``make c128-read-paths READ_RUN=build/signoff/run038`` times the worst read of
every memory at slow on the sign-off's parasitics, once with the kit's own
Liberty and once with the files the sign-off reads (its copy of the platform's
single-port Liberty and the platform's cells, and the kit's two-port Liberty,
which the platform lacks):

============== =============== ============ ================
Memory         Cell            Kit's (ns)   Sign-off's (ns)
============== =============== ============ ================
``u_hp_i_ram`` 2P 512x32       +0.593       +0.611
``u_hp_q_ram`` 2P 512x32       +0.600       +0.619
``u_lb1_ram``  1P 512x64       +0.802       +0.824
``u_lb2_ram``  1P 512x64       +0.744       +0.770
``u_lb3_ram``  1P 512x64       +0.783       +0.805
``u_cal_ram``  1P 512x64       +0.755       +0.802
``u_lb0_ram``  1P 512x64       +0.764       +0.812
``u_mix_ram``  1P 512x64       +0.747       +0.781
============== =============== ============ ================

The plan expected about 0.31 ns on the two-port reads with a 0.82 ns offset.
The tree gives 1.03 ns, and the read registers sit beside the pins, so the
reads keep about 0.6 ns. Since both revisions read the same two-port Liberty,
their 18 ps there come from the cells alone. The hand-off views' worst path
with the kit's Liberty, +0.561 ns, lies elsewhere.

Ports, with the kit's Liberty
-----------------------------

``scripts/port_slacks.tcl`` on the final database and the sign-off's
parasitics:

================= ============= ============ ============
Group             Setup, slow   Hold, slow   Hold, fast
================= ============= ============ ============
West inputs       +0.742        +0.413       +0.122
Into ``err_frame`` +1.131       +0.525       +0.173
``out_ready``     +1.199        +0.763       +0.214
Test inputs       +1.887        +0.660       +0.130
``in_ready``      +1.719        +0.888       +0.222
East outputs      +1.341        +0.626       +0.164
``err_frame``     +1.765        +0.912       +0.268
Scan outputs      +1.322        +0.624       +0.129
================= ============= ============ ============

What failed or went unchecked
-----------------------------

- The sign-off drew mutant 1 (``occupancy_next[0]`` of the egress stuck at 1)
  and found it surviving, where the function run of the same RTL had proved
  it equivalent. ``advance`` compares the occupancy with 3, and setting bit 0
  turns 2 into 3 and 4 into 5, which leaves the comparison as it is, so no
  test can kill it. A landing check ran beside this run, and the prover did
  not finish within its time. The figure, 27 of 30, is still over the 26 that
  the specification asks.
- The RTL comparison leaves 70 of 23,128 points to its random runs: the
  product sums, as in 1.3, and what the copied output pointer feeds.
- Density and fill were not checked, as for 1.3.
