Runs 047 and 048: release 1.8, a new layout of every part
=========================================================

Three faults needed changes to the RTL or the constraints of every part: the
ingress's count of what reorder still owes wrapped after three lines cut short
with configuration beats behind them, so the next full line left one edge late
for each beat; a reset falling between clock edges dropped the table memories'
enables at once, inside the memories' setup and hold window; and mode
``shift`` held ``scan_en`` at 1, so its change between shift and capture was
never timed. The count was sized from the most that reorder can owe, the
table enables were taken from registers that take the reset at a clock edge,
and ``scan_en`` was left free in mode ``shift``. Each part was then laid out
anew from synthesis, the 140 MHz part in a tree of its own with late changes 1
and 2 in its RTL, where releases 1.4 and 1.7 were ECOs.

A first layout of the 140 MHz part on release 1.7's RTL, before the repairs
(``build/p140-trial``), timed ``scan_en`` in mode ``shift`` with no miss:
setup +0.493 ns and hold +0.118 ns over both modes, since the flow already
repairs hold with ``scan_en`` free. The constraint change therefore needed no
change of the flow.

Run 047 (commit ``977a404``) ran the three parts' whole sign-off with
``--record`` side by side, five threads each, in about 30 minutes: SIGNOFF PASS
in all three, with all 862 DRC rules. The project's scan check then failed on
C128::

    SCAN FAIL: chain 0: forks after 859 flops, into u_front.u_reorder.reordered_data[3]$_DFF_PP0_,
    u_front.u_reorder.reordered_data[3]$_DFF_PP0__clone1, u_front.u_reorder.reordered_data[3]$_DFF_PP0__clone2

``reordered_data[3]`` ends chain 0 and drives 22 sinks, so the clone stage
copied it. The stage keeps scan inputs and ports on the flop it copies, but
the sinks behind a flop stop at a port's own buffer, so ``scan_out[0]``'s
buffer counted as an ordinary sink and went to the nearer copy, and the chain
ended on ``reordered_data[3]_clone1``. Shifting still worked, since a copy
loads its source's scan input, but the copy was on the chain, which the check
refuses. The clone stage now treats a port's buffer as the port (commit
``bbbc2b4``). The 140 MHz part's and the grade's layouts came out byte for
byte as run 047 signed them off, so their run stands; C128's chain 0 ends on
the original, and run 048 signed off its new layout.

=============================== ================= ================= =================
Figure                          140 MHz (047)     Grade (047)       C128 (048)
=============================== ================= ================= =================
Verdict, checks                 PASS, 31          PASS, 31          PASS, 30
Setup slow, hold fast (ns)      +0.764, +0.097    +0.499, +0.103    +0.562, +0.104
Kit's Liberty, hand-off (ns)    +0.568, +0.068    +0.274, +0.081    +0.541, +0.074
From ``scan_en``, shift (ns)    +20.70, +0.091    +21.35, +0.153    +20.76, +0.138
Cells, synthesis and placed     32,655, 42,443    32,918, 45,228    34,716, 45,310
Flops copied, copies            72, 155           73, 163           81, 207
Power at typical                89.44 mW          111.89 mW         107.08 mW
IR drop VDD, VSS                0.079%, 0.094%    0.113%, 0.117%    0.094%, 0.126%
Faults                          28 of 28          11 of 11          13 of 13
Mutants                         28/30, 19/20      28/30, 19/20      28/30, 19/20
=============================== ================= ================= =================

Against the last layouts of each part, the 140 MHz part gained setup (+0.764
against release 1.7's +0.288 ns, whose worst path was the ECO's new shifter
path) and the grade kept its margin (+0.499 against +0.437 ns in run 031).
The worst paths now run from reorder's item kind into the calibration's
product sums in the 140 MHz part and the grade, and from the line buffer
memory's read into its read register in C128. The 140 MHz part's mean clock
arrival at slow is 2.215 ns, against 1.883 ns in release 1.3's layout. The
hand-off views, their plain timing, the paths from ``scan_en``, the layout,
spare, scan, four-state and reset checks passed on each part's final build;
``make table-reset-parts`` passed on the three trees, and ``make ci`` passed
in a clean clone (7 of 7, 6.6 minutes beside run 048).

Unchecked: density and fill, as for every part. The release run of commit
``aed6ac2`` is run 049, and run 050 signed the three parts off again after a
change of the reset tree (``runs/050-reset-root.rst``).
