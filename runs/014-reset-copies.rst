Runs 014 and 015: a reset for every register that the layout copies
====================================================================

Release 1.0 failed one item of the sign-off run, the random runs of the RTL
comparison (runs 011 and 013). They started the 79 layout copies of the 54
copied registers without a reset from random values of their own, apart from
their sources, and found 495 differences. A copy and its source agree only
from the first edge at which both load, and for a register behind a clock
gate that stays closed during the reset (``stage_kind`` behind
``u_stage_gate``) that edge can come after the reset, in silicon as well. So
the item was a fault of the design and not only of the check.

We gave a reset to every register that the layout may copy (the plan, section
Registers that the layout copies). The set is every register whose
synthesized sinks, with its scan successor and one more, pass 20, which the
flow now writes at synthesis (``reports/reset_set.rst``, 79 registers) and
holds: 99 registers got the asynchronous reset, the others in the set had
one. Copies also load their source's scan predecessor, so the scan stitch now
keeps that predecessor either reset or within 20, and in both runs it moved
one flop (``u_back.advanced``, 111 um along its chain). The clone stage copies
only flops with a reset and stops otherwise. All three stages were seen to
stop on a planted register without a reset (faults of the sign-off
configuration). Run 015 then made three clone passes, the second with 4 flops
that the first had copied already, all with a reset.

Two things surfaced on the way, and a third check came with them. The floorplan derived the core width from the
cell area, and 1.1's larger netlist moved each margin by one site, which the
new ``[frozen]`` check against release 1.0 reported
(``core (was 13.44 11.34 2254.56 1122.66, is 12.96 11.34 2255.04 1122.66)``).
The margins are now fixed in sites, and the netlist fills the unchanged core
to 53.02%. That wider core had also left one gcell edge under the calibration
memory one track over (24 of 23); with the old core global routing had no
overflow. And the first version of the clone stage's reset test read a
flop's ``RESET_B`` driver directly, which after the repairs is a buffer on the
tie-off too, so it would have taken every flop for a reset one. It now traces
the driver through buffers and inverters. The floorplan now also stops when
the cells fill the fixed core to more than 0.05 points off 53%, and with the
margins set to 40 sites it stopped as planned
(``outline: 53.30% used at the start, not 53%``).

Run 014 (``make signoff`` on ``c66a9da`` with the changes of ``eafe463``
on top) passed every check but ``record``, whose figures had moved, and had
only 14 faults because it started before the three new ones were configured.
Its layout figures equal run 015's. Run 015 (``make signoff`` with
``--record`` on ``e13860d``) passed everything and wrote the figures to
``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 83 s
    PASS  rtl          7 of 7 items passed, 353 s
    PASS  faults       17 of 17 items passed, 138 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_eca: 31 passed; not applicable: rebuilt, levels, record
    layout checks: 5 passed, 0 failed
    SCAN PASS
    PASS xcheck netlist: framing: 1500 cycles, 1034 beats in, 859 beats out, no unknown control output

The RTL comparison's items in run 015::

    registers 6595 of 6669 registers' next states proved equal to the RTL
    macros 2308 of 2308 macro inputs proved equal to the RTL
    random 0 differences from the RTL in 64 random runs of 20000 cycles

74 of 22,288 compare points (the product sums) rest on the random runs, and
no register is left without a partner. ``signoff/pending`` has no row.

Before and after
----------------

Release 1.0 is run 012 (the same layout as runs 011 and 013), release 1.1 is
run 015. Slack is in ns. The reset figures come from ``make reset-net`` on
each final layout (1.0 rebuilt by ``make frozen-start``), and the plain-sta
figures from ``make handoff-timing``.

========================================= ================= =================
Figure                                    1.0 (run 012)     1.1 (run 015)
========================================= ================= =================
Cells after synthesis                     33,052            33,075
Cells placed, with buffers, tree and fill 40,589            40,666
Registers in the RTL                      6450              6450
Flops with a reset, copies included       757 of 6646       931 of 6642
Register copies                           196 of 82 flops   192 of 79 flops
Copies of flops without a reset           79 of 54 flops    0
Reset net sinks                           755               929
Reset net buffers                         177               216
Setup, func, slow / fast                  +0.708 / +2.663   +0.970 / +2.669
Hold, func, slow / fast                   +0.327 / +0.105   +0.304 / +0.099
Setup, shift, slow / fast                 +14.080 / +17.674 +14.480 / +17.901
Hold, shift, slow / fast                  +0.327 / +0.105   +0.304 / +0.099
Recovery, func, slow / fast               +0.884 / +3.283   +1.277 / +3.290
Removal, func, slow / fast                +0.782 / +0.280   +1.032 / +0.372
Setup / hold, plain sta, kit Liberty      +0.588 / +0.063   +0.750 / +0.071
Clock skew at the registers, slow         0.117             0.164
Port registers off the mean, slow         0.052             0.082
Global route overflow                     0                 0
Widest flop output, through buffers       20                20
IR drop, VDD / VSS                        0.103% / 0.197%   0.081% / 0.084%
Worst supply current of its limit         36.7% (Metal1)    23.4% (Metal1)
DRC, LVS, antennas                        0, clean, 0       0, clean, 0
Power on the workload, typical            85.07 mW          86.46 mW
Latency, cycles a line                    37, 257           37, 257
Coverage, lines and branches              100%, 100%        100%, 100%
Mutants caught, all / control             28 of 30, 19/20   28 of 30, 19/20
RTL comparison, random runs               495 differences   0 differences
Sign-off verdict                          OPEN (tool row)   PASS
========================================= ================= =================

Recovery at fast is in both runs the path from ``rst_n`` to the
synchronizer, and removal at fast is the tightest reset figure. The 174 more
reset sinks made the reset tree deeper, which gives removal more room. The
348 more excepted endpoints are those pins twice over, since in mode
``shift`` the bound on ``rst_n`` and its cut hold check reach every reset pin. The worst supply drop moved away from the
rails east of ``u_mix_ram``, which are still fed from one side only.

The plain-sta session with the kit's cell Liberty, whose input pins carry
capacitance ranges, reads 219 ps less setup at slow than the sign-off run,
against 120 ps for 1.0, on a different worst path. Run again with the flow
platform's copy of the Liberty, which the sign-off reads, the same session
gives +0.9699 / +0.3043 at slow, equal to the sign-off, so the whole
difference is the Liberty's.

Not checked: the mutant draw was not widened for the 99 new resets, and
their lost-reset mutants are only in the draw where it picked them.
