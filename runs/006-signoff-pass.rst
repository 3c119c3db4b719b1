Run 006: the whole sign-off target passes
=========================================

``make signoff SIGNOFF_FULL=build/signoff/run008-full SIGNOFF_FLAGS=--record``
rebuilt the layout of run 005 with the clones named ``_clone`` again, and ran
the whole sign-off run, the project's five layout checks, the scan shift
simulation and the four-state check. Every part passed::

    SIGNOFF PASS hussar_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The figures equal those of run 005 (setup +0.612 ns, hold +0.121 ns), since
only names changed, and ``runs/signoff.csv`` was recorded from this run.

What the layout checks showed
-----------------------------

The fanout check passed, but at its limit::

     Sinks  Flops  Gates Memory  Logic  Ports  Buffers  Levels  Driver
        24     20      0      0      4      0        5       3  u_back.u_highpass.out_beat[10]$_DFF_P_/Q

``out_beat[10]`` was never cloned. It is the scan predecessor of
``u_back.advanced``, and each of the 17 copies of ``advanced`` loads its scan
input in parallel with the source, so that the copies shift the same value
(18 of its 20 flop sinks are those scan inputs). The clone stage did not count those scan inputs, and neither did its
margin of four sinks. The same effect had taken ``u_back.u_highpass.shift[1]``
from 20 to 24 sinks inside the clone stage, as the predecessor of ``shift[2]``.

The clock check measured the memories 0.94 ns (slow) and 0.40 ns (fast) ahead
of the registers' mean, against a plan of 0.8 and 0.4, with 0.83 and 0.32
between the earliest register and the latest memory.

Fixes for the next run
----------------------

- The clone stage repeats until no flop is over 20 sinks, and a flop that is
  cloned keeps the scan inputs that it drives (its successor and the
  successor's copies) on itself.
- Sinks are counted through delay cells too, as the layout check counts them,
  and a buffer at a port counts as the port's sink, so it is never removed.
- The final stage stops if any flop output is over 24 sinks.
- The memory clock pins are asked to come 0.85 ns early in place of 0.9.
- The half-density square beside ``u_cal_ram`` becomes a 60 um strip up its
  east side to the middle of the spine, and Metal2 and Metal3 keep 25% of
  their tracks back in place of 30%. On the layout with the other changes, the
  square and 30% left 1 or 2 tracks over the held-back capacity after the
  repair on global routes.
