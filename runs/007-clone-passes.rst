Run 007: clone passes, memory offset and routing margin
=======================================================

This whole run (``make signoff SIGNOFF_FULL=build/signoff/run009-full
SIGNOFF_FLAGS=--record``) carried the fixes listed at the end of run 006, from
synthesis on.

Cause and fix
-------------

The copies of a register load its scan predecessor, which the clone stage had
not counted. The stage now repeats: after the first pass 7 scan predecessors
were over 20 sinks, and the second pass cloned them while keeping their scan
inputs on the source, so the third found none::

    clone: pass 1, 80 flops drive more than 20 sinks
    clone: pass 2, 7 flops drive more than 20 sinks
    clone: pass 3, 0 flops drive more than 20 sinks
    fanout: the widest flop drives 20 sinks, within 24

Sinks are counted through delay cells as the project's fanout check counts
them, and a buffer at a port counts as the port's sink, so it is never taken
out. That mattered once delay cells were counted, because the tree of one flop
then reached a port, whose net went with its buffer. The final stage
checks the limit again.

Asked for 0.85 ns in place of 0.9, the tree clocks the memories 0.76 to 0.82 ns
ahead of the registers at slow and 0.34 to 0.35 ns at fast, against the plan's
0.8 and 0.4.

On this layout the half-density square and 30% on Metal2 and Metal3 left 1 or
2 tracks over after the repair on global routes. A 60 um strip up the east
side of ``u_cal_ram`` at half density and 25% on Metal2 and Metal3 route with
no edge over, and the tightest gcell is at 104%.

The sign-off command passed every check (29 passed, ``runs/signoff.csv``
recorded), the five layout checks passed, the scan check shifted 256 bits
through each chain, and the four-state check found no unknown control output
on the netlist.

The routed database now passes a repair stage on extracted wires
(``13_eco``), which found nothing to repair (setup +0.680 ns, hold +0.079 ns by
the flow's own extraction) and passed the layout through unchanged.

Results
-------

=============================== ================ ================
Figure                          Run 006          Run 007
=============================== ================ ================
verdict of the sign-off command PASS             PASS
setup slack, func slow (ns)     +0.612           +0.722
hold slack, func fast (ns)      +0.121           +0.113
widest flop output (sinks)      24               20
register copies                 187              200
memory offset, slow (ns)        0.88 to 0.93     0.76 to 0.82
memory offset, fast (ns)        0.36 to 0.41     0.34 to 0.35
global route overflow (tracks)  0                0
DRC markers, LVS faults         0, 0             0, 0
power (mW), IR drop             85.4, 0.10%      85.3, 0.07%
placed cells, cell area (um2)   40,455, 742,073  40,817, 744,887
=============================== ================ ================

The memory clock offset and the hold slack at the memory inputs, at slow and
fast on the flow's extracted wires (``build/flow/reports/memory_clocks_final.txt``
has every pin):

===================== ============ ============ ========= ========= ====
Memory                Offset slow  Offset fast  Hold slow Hold fast Pins
===================== ============ ============ ========= ========= ====
``u_cal_ram``         0.799        0.352        +0.746    +0.302    139
``u_mix_ram``         0.809        0.347        +0.743    +0.307    139
``u_lb0_ram``         0.799        0.351        +0.852    +0.360    75
``u_lb1_ram``         0.763        0.340        +0.678    +0.286    75
``u_lb2_ram``         0.819        0.349        +0.760    +0.306    75
``u_lb3_ram``         0.818        0.349        +0.824    +0.334    74
``u_hp_i_ram`` (A, B) 0.822, 0.821 0.352, 0.352 +0.768    +0.310    42
``u_hp_q_ram`` (A, B) 0.782, 0.782 0.344, 0.344 +0.554    +0.228    42
===================== ============ ============ ========= ========= ====

No memory input needed a hold cell. The worst setup path is now in the
baseline's carry-save tree (``g_part[0].u_tree.sum[4]`` to
``g_part[0].total[21]``, +0.722 ns), and the worst hold is the read register of
``u_lb3_ram`` (``read_data[5]``, +0.113 ns at fast). ``scan_en`` reaches its
6,650 flops and 64 clock gates through a tree of 1,387 buffers and inverters,
17 levels deep, with at most 8 loads on a net.

Run 008 (``build/signoff/run010-full``) repeated this run with the final
tree, where the repair stage on extracted wires stands between detailed
routing and the final stage. It found nothing to repair, the final DEF was the same byte for byte,
and every part of ``make signoff`` passed again, so ``runs/signoff.csv`` and
``runs/signoff/run008.rst`` are from that run.
