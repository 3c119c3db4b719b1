Hussar-ECA integration
======================

Hussar-ECA (``hussar_eca``) is delivered as one flat hard block on IHP SG13G2,
with one clock, ``clk``, at 140 MHz (7.14 ns), eight SRAMs inside and eight
scan chains. The demodulator front end abuts its west edge and sends it the
input stream, and the output stream crosses a routing channel on the east to
the acquisition buffer. Signals inside the block use Metal1 to Metal5, its
power grid uses Metal1 rails with Metal5 and TopMetal1 straps, and TopMetal2
is left to the chip.

This is release 1.8. It repairs three faults and lays out all three parts
anew from synthesis (see Release 1.8): the 140 MHz part with release 1.7's
function, speed grade 166 (see Speed grade 166) and derivative C128 for
128-coil probes (see Derivative C128). The outline, pins, pin order and
TopMetal1 straps of the 64-coil parts are exactly those of releases 1.0 to
1.7, so a chip floorplan made for them needs no change. The tables below give
the figures of the runs that they name, most of them release 1.3's run 022,
each with the report that it was read from. The figures of release 1.8's
layouts are in the README.

What changed for the chip from release 1.2 to 1.3 is the contents of the views, not
their shape. The abstract LEF has the same 95 pins with the same shapes and
layers and the same obstructions, and only the antenna figures of 74 pins
differ (see Checks left to the chip). The block now carries spare cells for
a change in metal only (see Spare cells) and a buffer tree for its reset (see
Reset). The power figure for supply planning is 89.60 mW (see Supply), the
clock insertion delay is 0.136 ns shorter at slow (see Clock), and the scan
chains are 784 or 785 flops long instead of 767 or 768.

Release 1.4
-----------

Release 1.4 lets the host clear ``err_frame`` without a reset: a
configuration beat of target 10 with value bit 0 high clears it at the edge
that accepts it (interface, section Framing and ``err_frame``). The change was
made as a metal-only ECO on release 1.3's routed layout with six of its spare
gates. It tapped the nets behind the input buffers of ``in_data[0]`` and
``in_data[31:28]``, and an existing net of the ``err_frame`` logic. No cell was
added, removed, moved or resized, and 16 nets were routed again, 6 of them
new. The hand-off view ``eco1_record.txt`` lists them, with the used spares and
the masks.

The chip must do the following for 1.4.

- Make the masks Metal1, Via1, Metal2, Via2 and Metal3 again. Via3, Metal4,
  Via4, Metal5, TopVia1 and TopMetal1, and every base layer, are exactly
  1.3's, and TopMetal2 stays empty.
- Time the west interface again with the 1.4 Liberty models.
  ``in_data[0]`` and ``in_data[31:28]`` now reach the ``err_frame`` register,
  so their setup constraints grew by up to 1.37 ns at slow (``in_data[0]``,
  from -0.79 to +0.58 ns) and their hold constraints fell. ``in_data[33]`` and
  ``in_valid``, which already reached it, moved by up to 0.45 ns and 0.05 ns,
  and ``in_data[25:27]`` and ``in_data[32]`` by 6 ps at most, through the
  coupling of the new wires. The budgets of the interface still hold with
  room: the new paths have +1.03 ns of setup at slow and +0.30 ns of hold at
  fast, counted from the port under its budget.
- Time the east output ``err_frame`` again too. Its register now also drives
  the patch, and its clock-to-output grew by 0.07 to 0.16 ns at slow.
- Run the chip's antenna check again on the merged layout. The new loads hang
  behind the ports' input buffers, so the LEF's antenna figures of all 95
  pins, ``in_data`` among them, are exactly 1.3's, and the check should find
  what it found before. The block's own antenna check of its new wiring
  passed.
- Take the new spare list. It marks the six spares now in use, which are no
  longer free for a later change.

============================== ================= ================= ===============================
Figure                         1.3 (run 022)     1.4 (run 025)     Source
============================== ================= ================= ===============================
Worst setup slack, func        +0.934 ns slow    +0.934 ns slow    sign-off report
Worst hold slack, func         +0.096 ns fast    +0.096 ns fast    sign-off report
New paths through the patch    none              +1.03 ns setup at ``make eco1-paths`` and the
                                                 slow, +0.30 ns    sign-off's setup report
                                                 hold at fast
Power, macros counted          89.60 mW          89.61 mW          sign-off report
Static IR drop, worst rail     0.108%            0.108%            sign-off report
Nets routed again, new nets    none              16, 6             sign-off report, ECO record
Pin shapes, antenna figures    shapes as in 1.2  both as in 1.3    LEF compared by
                                                                   ``scripts/compare_views.py``
============================== ================= ================= ===============================

Release 1.7
-----------

Release 1.7 adds an output gain: a configuration beat of target 11 sets the
shift ``s`` (value bits 2:0), and every output sample leaves as
``sat16(I * 2^s)`` and ``sat16(Q * 2^s)`` from output line ``k-1`` on for a
write of line ``k`` (interface, section Output gain). A host that wrote target
11 to no effect on 1.4 now sets the gain, so it must write target 11 with
value bits 2:0 at 0, or not at all, where it wants 1.4's output. Reset gives
``s`` = 0, and with ``s`` = 0 the output is 1.4's bit for bit.

The change was made on release 1.4's routed layout with new cells in free
sites: 265 cells were added, none removed, and no start cell moved or was
resized. Six spare flops hold the gain, renamed after their register, with a
new leaf of the reset tree. 470 nets were routed again on Metal1 to Metal5,
13 clock nets among them. The hand-off view ``eco2_record.txt`` lists the
cells, the used spares, the nets by kind and the masks.

The chip must do the following for 1.7.

- Make every mask from Metal1 to Metal5 again, and the base layers where the
  new cells sit. TopVia1 and TopMetal1 are exactly 1.4's, and TopMetal2 stays
  empty.
- Take the 1.7 Liberty models and netlist. No pin and no timing arc was added
  or removed, and every pin's capacitance and every table are 1.4's within 1 ps,
  but for these: the clock's minimum period (the new path sets it), the
  clock-to-output of ``out_data[10]``, whose wire was routed again round the
  new cells (up to 0.22 ns more at slow), and 7 ps or less on the other
  outputs and on ``out_ready``.
- Run the chip's antenna and DRC checks again on the merged layout. The pins'
  shapes, layers and antenna figures in the LEF are 1.4's
  (compared by ``scripts/compare_views.py``), so the chip's checks should find
  what they found before.
- Take the new spare list. Six spare flops are now in use, beside 1.4's six
  spare gates.

============================== ================= ================= ===============================
Figure                         1.4 (run 025)     1.7 (run 045)     Source
============================== ================= ================= ===============================
Worst setup slack, func        +0.934 ns slow    +0.288 ns slow,   sign-off report
                                                 the new path
Worst hold slack, func         +0.096 ns fast    +0.097 ns fast    sign-off report
Kit's Liberty, func            +0.717 ns setup   +0.078 ns setup   ``make handoff-timing``
                               slow, +0.059 ns   slow, +0.052 ns
                               hold fast         hold fast
East outputs, kit's Liberty    +2.262 ns max     +2.254 ns max     ``scripts/port_slacks.tcl``
                               slow, +0.117 ns   slow, +0.120 ns
                               min fast          min fast
``out_ready``, kit's Liberty   +1.369 ns max     +1.364 ns max     ``scripts/port_slacks.tcl``
                               slow              slow
West inputs, kit's Liberty     +0.913 / +0.081   +0.913 / +0.081   ``scripts/port_slacks.tcl``
                               ns                ns
Power, macros counted          89.61 mW          89.76 mW          sign-off report
Static IR drop, worst rail     0.108%            0.108%            sign-off report
Cells added, nets routed again none, 16          265, 470          ECO record
Pin shapes, antenna figures    both as in 1.3    both as in 1.4    LEF compared by
                                                                   ``scripts/compare_views.py``
============================== ================= ================= ===============================

Release 1.8
-----------

Release 1.8 repairs three faults in every part and lays out the 140 MHz part
(release 1.7's function), speed grade 166 and derivative C128 anew, each from
its own synthesis. It adds no function.

- Latency after short lines. After three lines cut short by their next
  header with configuration beats behind the last of them, the following
  full lines left one cycle late for each beat, for example 49 cycles instead
  of 37 with twelve beats. In 1.8 the latency holds after short lines too,
  at 37 cycles on the 140 MHz part and C128 and 40 on the grade.
- Table memories through reset. A reset that fell between clock edges during
  table traffic could leave one calibration or mixing word undefined. In 1.8
  the tables keep every word through any reset (see Reset), as the interface
  gives, and a host need not write them again after a reset.
- Scan enable. ``scan_en`` is timed in mode ``shift`` (see Scan), so its
  change between shift and capture is held to setup and hold inside the block.

The chip must do the following for 1.8.

- Make every mask again for each part it uses, base layers included. The
  layouts are new from synthesis, so no mask of an earlier release carries
  over. The outline, the 95 pins with their edges, layers, positions and
  order, and the TopMetal1 straps of the 64-coil parts are release 1.0's as
  before, so the chip's floorplan, supply grid and pin routing need no
  change. The derivative keeps its outline of release 1.6.
- Take the new views of each part: the GDS, the netlists, the LEF, the
  Liberty models, the SPEF, the spare list and the record of register
  copies. No spare is in use in the new layouts. The 140 MHz part's views
  are no ECO's, so they come without an ECO record. Each manifest names its
  release (``1.8``, ``1.8/hussar_eca_166`` or ``1.8/hussar_eca_c128``), its
  commit and its sign-off run.
- Time both interfaces and the scan ports again with the new Liberty models,
  and balance each part at the mean insertion delay of its new clock tree.
  The shift-mode models carry setup and hold arcs on ``scan_en``, since it is
  timed, and the chip's scan control must meet them (see Scan).
- Run the chip's DRC, antenna and LVS checks again on the merged layout, with
  the antenna figures of the new LEFs.

The latency is the same constant as before in each part, so the host needs no
change. The slack, power, IR drop, clock insertion and scan chains of the new
layouts are given in the README.

Speed grade 166 (release 1.5)
-----------------------------

Release 1.5 adds a second part, speed grade 166: release 1.4's function
hardened anew at a 6.0 ns clock (166.7 MHz) with its own views. Release 1.4
stays the 140 MHz part. The chip takes either part in the same hole: the
outline, the 95 pins with their edges, layers, positions and order, and the
TopMetal1 supply straps are release 1.0's in both, so the floorplan, the
supply grid and the pin routing need no change. The grade's tables below come
from its run 031, and the rest of this document, from section Outline on,
holds for the grade as it is written, with these differences.

======================================= ================ ================ ====================
Figure                                  1.4 (run 025)    Grade (run 031)  Source
======================================= ================ ================ ====================
Clock ``clk`` in mode ``func``          7.14 ns          6.0 ns           constraints
Insertion delay, mean at the registers  1.883 / 0.836    1.946 / 0.871    clock check
at slow / fast, ns
Register skew at slow / fast, ns        0.133 / 0.080    0.179 / 0.108    clock check
SRAM clock offset at slow / fast, ns    0.824 / 0.352    0.806 / 0.351    clock check
Latency, cycles                         37               40               testbench, hand-off
                                                                          ``latency.txt``
Worst setup slack, func, slow           +0.934 ns        +0.437 ns        sign-off report
Worst hold slack, func, fast            +0.096 ns        +0.110 ns        sign-off report
Power on the workload at typical,       89.61 mW         111.72 mW        sign-off report
memories counted
Energy per accepted line                339 nJ           355 nJ           power budget
Static IR drop, VDD / VSS               0.088% / 0.108%  0.157% / 0.124%  sign-off report
Worst supply current of the LEF limit   24.5%            28.4%            current check
Scan chains                             784 or 785       837 flops each   scan check
                                        flops
======================================= ================ ================ ====================

The chip must do the following to take the grade.

- Clock the block at 6.0 ns and balance it as a sink with the grade's mean
  insertion (1.946 ns at slow, 0.871 ns at fast). It is within 0.1 ns of
  1.4's at both corners, so a tree built for 1.4 serves with the difference
  taken from the port budgets, 0.063 ns at slow.
- Time both interfaces again with the grade's Liberty models. The budgets
  stay 2.9 ns at the inputs and 3.6 ns at the outputs from the mean arrival,
  and the block meets them with the kit's Liberty: +0.495 ns into the west
  input registers, +0.551 ns from ``out_ready``, +1.129 ns to the east
  outputs and +0.823 ns to ``err_frame`` at slow. The setup constraints of
  ``in_data`` reach 0.84 ns at slow, and the clock to output of the outputs
  moved by -1.02 to +0.13 ns against 1.4.
- Allow for a latency of 40 cycles in place of 37. The output header of a
  line leaves three cycles later than in 1.4, in every configuration, while
  the rate stays one line every 257 cycles.
- Plan the supply for 111.7 mW on the workload at typical, 25% more than 1.4,
  with the block's own static drop at 0.157% of the 3% budget.
- Run the antenna check of the merged layout again. The grade's LEF has the
  same pins and obstructions as 1.4's, but other antenna figures on 78 pins.
- Take the grade's own spare list and record of register copies, which
  differ from 1.4's, and its scan chains of 837 flops. Each chain ends on the
  flop nearest its ``scan_out`` pin, seven of them on spare flops.

The grade's hand-off views are its own set, named as 1.4's: a GDS, LEF,
netlists, SPEF, Liberty models of both modes and corners at 6.0 ns, the SDCs,
the latency record, the spare list and the copies record, with a manifest
that names release ``1.5/hussar_eca_166``, its commit and its sign-off run.

Derivative C128 (release 1.6)
-----------------------------

Release 1.6 adds a third part, derivative C128, for chips that serve
128-coil, four-frequency array probes: release 1.4's function on lines of
512 channels, on 512-word memories, at the same 140 MHz clock. It is not a
drop-in for the 64-coil parts. It needs a hole of its own, its views are its
own, and a host must follow the index rule below. Releases 1.4 and 1.5 stay
as they were released. The derivative's tables below come from its run 038,
and the rest of this document, from section Outline on, holds for it as it is
written where this section does not say otherwise.

The hole
~~~~~~~~

============== ============================================ ================
Item           C128                                         64-coil parts
============== ============================================ ================
Die            2630.88 x 1315.44 um, 3,460,765 um2, 87 grid 2268.00 x 1134.00
               units of 63 sites by 4 rows                  um
Core margins   5.76 um (12 sites) west and east, 11.34 um   13.44 um, 11.34
               (3 rows) south and north                     um
Die grid       5481 sites of 0.48 um by 348 rows of 3.78 um 4725 by 300
Memories       8, 1.20 mm2, 1.3's four rows                 8, 0.75 mm2
============== ============================================ ================

The block has 1.3's 95 pins, names, edges, layers and order. The input bus
(``in_data``, ``in_valid``, ``in_ready``) lies on the west edge on Metal3 at
3.36 um pitch, from y = 256.2 to 373.8 um, in the logic band between the
south memory row and the spine. The output bus (``out_data``, ``out_valid``,
``out_ready``, ``err_frame``) lies on the east edge on Metal3, from y = 939.5
to 1060.5 um, in the north band. Clock, reset, test and scan pins lie on the
north edge on Metal2 at 4.8 um pitch from x = 40.32 to 131.52 um. The supply
grid is 1.3's: Metal1 rails, Metal5 straps at 90.72 um pitch and TopMetal1
straps at 98.4 um pitch that carry the supply pins, with TopMetal2 left to
the chip. The pin table of the derivative is its LEF; positions differ from
the 64-coil parts', since the bands moved with the larger memories.

Host rule for bit 19
~~~~~~~~~~~~~~~~~~~~

A configuration beat's index has nine bits: beat bits 27:20 carry index bits
7:0 and beat bit 19 carries index bit 8 (interface, section Configuration).
The 64-coil parts ignored bits 19:16. A host written for them must send 0 in
bit 19, or its table writes land 256 channels higher and its coil map writes
change nothing. Bits 18:16 stay ignored. Channels 256 to 511 are written with
bit 19 high, and the coil map has 128 entries, of which a write with index 128
or more changes none.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ================ ================ ====================
Figure                                  1.4 (run 025)    C128 (run 038)   Source
======================================= ================ ================ ====================
Line, samples and cycles                256, 257         512, 513         interface, testbench
Die, um                                 2268.00 x        2630.88 x        sign-off report
                                        1134.00          1315.44
Insertion delay, mean at the registers  1.883 / 0.836    2.185 / 0.985    clock check
at slow / fast, ns
Register skew at slow / fast, ns        0.133 / 0.080    0.175 / 0.129    clock check
SRAM clock offset at slow / fast, ns    0.824 / 0.352    1.034 / 0.448    clock check
Latency, cycles                         37               37               testbench, hand-off
                                                                          ``latency.txt``
Worst setup slack, func, slow           +0.934 ns        +0.611 ns        sign-off report
Worst hold slack, func, fast            +0.096 ns        +0.117 ns        sign-off report
Power on the workload at typical,       89.61 mW         107.04 mW        sign-off report
memories counted
Energy per accepted line                339 nJ           751 nJ           power budget
Static IR drop, VDD / VSS               0.088% / 0.108%  0.164% / 0.094%  sign-off report
Worst supply current of the LEF limit   24.5%            30.8%            current check
Scan chains                             784 or 785       859 or 860       scan check
                                        flops            flops
======================================= ================ ================ ====================

The chip must do the following to take the derivative.

- Make a hole of the derivative's outline, with the input bus on the west and
  the output bus on the east at the positions above, and clock, reset and
  scan on the north edge.
- Clock the block at 7.14 ns and balance it as a sink with its own mean
  insertion, 2.185 ns at slow and 0.985 ns at fast, 0.30 ns and 0.15 ns
  later than the 64-coil parts'. Inside the block the memories are clocked
  1.034 ns ahead of the registers at slow, so that their slower reads fit,
  which the chip sees only through the Liberty models.
- Time both interfaces with the derivative's Liberty models. The budgets are
  1.3's, 2.9 ns in and 3.6 ns out from the mean arrival, and the block meets
  them with the kit's Liberty: +0.742 ns into the west input registers,
  +1.199 ns from ``out_ready``, +1.341 ns to the east outputs and +1.765 ns
  to ``err_frame`` at slow.
- Send lines of 512 samples and expect one line every 513 cycles. The
  latency is 37 cycles, the same as 1.4's.
- Plan the supply for 107.0 mW on the derivative's workload at typical,
  with the block's own static drop at 0.164% of the 3% budget.
- Take the derivative's own spare list (169 clusters), record of
  register copies (83 flops, 228 copies) and scan chains of 859 or 860 flops.

The derivative's hand-off views are its own set, named after its top
``hussar_eca_c128``: a GDS, LEF, netlists, SPEF, Liberty models of both modes
and corners, the SDCs, the latency record, the spare list and the copies
record, with a manifest that names release ``1.6/hussar_eca_c128``, its
commit and its sign-off run.

Outline
-------

The block is placed as delivered, in R0 (DEF orientation N), with its origin
at the lower left corner of the die. The pin table, the abutment on the west
and the row grid below all assume R0, so the block must be neither rotated
nor mirrored.

============ ============================================= =================
Item         Value                                         Source (run 022)
============ ============================================= =================
Die          2268.00 x 1134.00 um, 2,571,912 um2           sign-off report
Core         2241.12 x 1111.32 um, 2,490,601 um2           sign-off report
Core margins 13.44 um west and east, 11.34 um south and    final DEF
             north
Die grid     4725 sites of 0.48 um by 300 rows of 3.78 um  final DEF
Utilization  52.3% of the core at the start (53.5% with    floorplan, spare
             the spares), 60.3% placed                     stage, sign-off
                                                           report
============ ============================================= =================

The die is a whole number of sites and rows, so a block whose origin is placed
on a multiple of 0.48 um in x and 3.78 um in y keeps its rows and its routing
tracks (0.48 um in x and 0.42 um in y from the die's corner) in step with the
chip's. Every signal pin lies on one of these tracks.

Pins
----

The input stream (``in_data``, ``in_valid``, ``in_ready``) is on the west edge
and the output stream (``out_data``, ``out_valid``, ``out_ready``,
``err_frame``) on the east edge, both on Metal3. Clock, reset and the test
pins are in one row on the north edge, on Metal2, near its west end. The south
edge has no pins. Each signal pin is a 0.20 um wide shape that reaches 0.72 um
into the die from its edge. The ports and their protocol are described in the
interface specification, section Ports.

The tables below are generated from the final DEF by ``make pin-table``.
Positions are the centre of each pin along its edge, and the order counts from
1 going south to north on the west and east edges and west to east on the
north edge.

.. include:: integration_pins.rst

Supply
------

VDD and VSS enter the block only through its TopMetal1 straps, which are the
supply pins in the last table above. The straps run north to south over the
whole core, 4.00 um wide, with 98.40 um between two straps of the same net, so
VDD and VSS alternate every 49.20 um. The chip's grid is expected to run on
TopMetal2 across them and to drop TopVia2 onto every strap at every crossing.
TopMetal2 is reserved for the chip, and the block has no shape on it (TopMetal2
check of run 022).

On the workload test at the typical corner (1.2 V, 25 C) the block draws
89.60 mW (run 022), which is the figure for supply planning: about 74.7 mA
flows in through VDD and out through VSS. The sign-off's own macro power
weighs each clock edge of a macro by the share of all cycles in which its
enables are high, which undercounts SRAMs whose clocks are gated by their
accesses. From release 1.3 the sign-off configuration adds the difference,
counted from each SRAM's reads, writes and idle edges with the energies of
its Liberty (``runs/power/run022.rst``), so the report's figure and its IR
analysis carry the SRAMs' 30.80 mW. Release 1.2 drew 87.71 mW counted the
same way. The 1.89 mW more are mostly the spare flops, which are clocked
every cycle (0.87 mW), and the clock branches to them. The static drop is
given below. It was computed with each rail held at its supply along the
whole length of every strap, so it covers only the grid inside the block.

================================== ================= ================= ========================
Figure                             VDD               VSS               Source (run 022)
================================== ================= ================= ========================
Static drop inside the block       1.05 mV (0.088%)  1.29 mV (0.108%)  sign-off report
Limit from the supply to any cell  36 mV (3%)        36 mV (3%)        the plan, section Power
Left to the chip's grid            34.95 mV (2.91%)  34.71 mV (2.89%)  limit less the drop
================================== ================= ================= ========================

The 3% limit holds from the chip's supply to every cell of the block, and the
drop of the chip's grid and the drop inside the block add, so the chip's own
drop down to the straps must stay within the last row. This includes the drop
along each strap between the chip's vias, because the block's figure assumes
the strap is held at the supply over its whole length. On average each VDD
strap carries about 3.4 mA (74.7 mA over 22 straps). The SRAMs draw their
current from the Metal5 straps over them, and each SRAM is given its cell's
average counted power, which is up to 1.05 mW off for one of them
(``u_lb3_ram``, see the power budget). Inside the block the most heavily
loaded wire of the grid carries 24.5% of the technology LEF's DC limit
(Metal1, VSS, current density check of run 022).

Around the block
----------------

The abstract LEF obstructs Metal1 to TopMetal1 over the whole die, so the chip
routes nothing on those layers over the block and places nothing inside its
outline. TopMetal2 over the block belongs to the chip. Note that the block's
SPEF was extracted with nothing above TopMetal1, so a signal wire on TopMetal2
over the block adds coupling that its timing does not include. We recommend
keeping TopMetal2 over the block to the supply grid.

The block needs no halo outside its die. Inside the die no cell lies within
the core margins, but the wires to the pins run in them. The table gives how
close the block's shapes come to each edge, apart from the pins and the wires
that leave them on the pins' own layer. It was measured on the final GDS of
run 022 (``make edge-clearance``).

====== ========= ====================================================================
Edge   Closest   Layers within 0.75 um of the edge
====== ========= ====================================================================
West   0.335 um  Metal1 and Metal5 at 0.335 um, Metal2 and Metal4 at 0.375 um
East   0.335 um  Metal1 at 0.335 um, Metal2 at 0.375 um
North  0.695 um  Metal2 and Metal4 at 0.695 um, Metal1 and Metal3 at 0.735 um
South  10.71 um  none, the nearest shapes are the VSS straps on TopMetal1
====== ========= ====================================================================

West, the demodulator
~~~~~~~~~~~~~~~~~~~~~

The demodulator abuts the west edge. Its output pins must lie at exactly the
positions of the block's west pins, on Metal3 and 0.20 um wide, so that the
two shapes join at the boundary. Every other shape of the demodulator at its
east edge must keep the layer's spacing to the block's pins and to the wires
0.335 um inside the block, so the DRC of the merged layout must cover the
abutment.

In mode ``func``, ``in_data`` and ``in_valid`` may arrive up to 2.9 ns after
the clock edge, and ``in_ready`` leaves the block in time for 3.6 ns of logic
and wire outside it before the next edge. Both budgets are counted from the
reference described under Clock. Their minimum is 0 ns, which the
demodulator's hold must meet.

East, the channel to the acquisition buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 37 east pins span 798.42 um to 919.38 um along the edge, and the chip
routes them east across the channel to the acquisition buffer, reaching them
from outside the die. The output budget of 3.6 ns covers the channel's wires,
any repeaters in them and the buffer's own input logic and setup.
``out_ready`` comes back under the input budget of 2.9 ns. Shapes that the
chip puts in the channel next to the block must keep the spacing rules to the
block's east pins and to its wires 0.335 um inside.

North and south
~~~~~~~~~~~~~~~

The 20 north pins are reached from the north on Metal2. The rest of the north
edge and the whole south edge carry no pins, and the chip can route along
them outside the die.

Clock
-----

``clk`` is a single clock sink at the block's pin, and the block contains its
own tree. The port budgets of both modes are counted from the mean clock
arrival at the block's registers, not from the ``clk`` pin, so the chip should
balance the block as a sink with the insertion delay below. When the registers
of the demodulator and of the acquisition buffer are clocked at that time, the
budgets hold as written, and any difference between the two arrivals comes out
of them. The port registers themselves lie close to the mean, as the table
shows.

The SRAMs are clocked early on purpose, to cover their long input hold (see
the plan, section SRAM clock offset and read path). The offset lies inside the
block, and the chip need not do anything about it. Note, however, that the
Liberty models give the tree's shortest and longest paths
(``min_clock_tree_path`` and ``max_clock_tree_path``) rather than its mean, and
the early SRAM clocks put the shortest far below the mean. A clock tree tool
that balances on these paths should be given the mean from the table instead.

=========================================== ============== ============== =================
Figure, mode ``func`` (ns)                  Slow           Fast           Source (run 022)
=========================================== ============== ============== =================
Insertion delay, mean at the registers      1.883          0.836          sign-off report
Earliest and latest register                1.821, 1.954   0.797, 0.878   clock check
Skew of the registers                       0.133          0.080          clock check
Port registers, furthest from the mean      0.059          0.035          sign-off report
Mean clock arrival at the SRAMs             1.058          0.486          clock check
SRAM clock offset, registers less SRAMs     0.824          0.352          clock check
=========================================== ============== ============== =================

The registers include the 135 spare flops, which the tree clocks like any
other (see Spare cells). Two of them are port registers, since they begin and
end a scan chain, and they are the furthest from the mean at slow and fast.

The slow corner is 1.08 V and 125 C. The fast corner is 1.32 V and -40 C, with
the SRAMs' -55 C views, which are the kit's only fast SRAM views. Both modes
have 0.2 ns of setup and 0.05 ns of hold uncertainty and 5% on-chip variation,
and the block closes them with the slack below.

====== ========= ================== ================== =================
Mode   Clock     Worst setup slack  Worst hold slack   Source (run 022)
====== ========= ================== ================== =================
func   140 MHz   0.934 ns at slow   0.096 ns at fast   sign-off report
shift  25 MHz    16.838 ns at slow  0.096 ns at fast   sign-off report
====== ========= ================== ================== =================

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-flop synchronizer inside the block, so the chip can release it at any
time relative to ``clk``. The constraints only bound the wire from the pin to
the synchronizer (3.5 ns in mode ``func``), and ``rst_n`` has no hold check.
The minimum reset length is two rising edges of ``clk`` with ``rst_n`` low
(the interface specification, section Reset), so the clock must run during
reset.

=============== ================================== ===================================================
Port            During reset                       After ``rst_n`` rises
=============== ================================== ===================================================
``in_ready``    low                                first high at the third rising edge of ``clk``
``out_valid``   low                                low until the first echo or output line
``out_data``    not reset, unknown after power-up  valid only while ``out_valid`` is high
``err_frame``   low                                low until a framing error
``scan_out``    follows the last flop of its chain follows the last flop of its chain
=============== ================================== ===================================================

Reset clears the control state and every register that the layout copies,
but not the other datapath registers or the SRAMs, so the calibration and
mixing tables keep every word through any reset, whatever the phase of
``rst_n`` against ``clk``. To make sure of that, three registers take the
reset at a rising edge of ``clk`` rather than at once: the valid bits of the
two table stages and the copy of the pipeline's advance signal that enables
the tables (interface, section Reset). The enables of the two table memories
and of their clock gates then change only just after an edge. A table access
that is set up when ``rst_n`` falls completes at the next rising edge, and
none follows it. No port sees these registers, so the table above holds as
it stands. The copied registers are reset
so that every copy agrees with its source from the reset on (the plan, section
Registers that the layout copies). Release 1.1 added the reset to the 99 flops
below, which had none in release 1.0, and release 1.2 added it to
``use_table``, which then reached all 64 coefficient selects. All of them
reset to zero.

========================== ==================== ====
Register                   Module               Bits
========================== ==================== ====
``fetch_beat``             ``eca_reorder``      32
``reordered_data``         ``eca_reorder``      32
``beat`` (``push_beat``)   ``eca_ingress``      32
``partner_before``         ``eca_mixing``       1
``use_table``              ``eca_mixing``       1
``write_high_from_data``   ``eca_line_buffers`` 1
``write_base_from_data``   ``eca_line_buffers`` 1
========================== ==================== ====

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` acts
directly on every flop that has a reset, and ``in_ready`` then first rises at
the first rising edge after ``rst_n`` rises.

From release 1.3 the synchronized reset reaches its pins through a buffer
tree built for it (the plan, section Reset tree), with the synchronizer at its
root and every pin four buffers deep. Up to release 1.2 the repairs had
buffered the net as they found it. In release 1.3 the tree served 895 pins
with 156 buffers, its root stood where the first level balances (about 680,
740 um, in the north band above ``u_hp_q_ram``), and every reset pin saw the
release within the cycle of the synchronizer's edge (3.1 to 3.6 ns after the
edge at the ``clk`` pin, at slow), so the cycles from ``rst_n`` to the first
``in_ready`` stay as in the table. Release 1.8 adds one sink, the data input
of the flop that gives the three registers above their reset.

Scan
----

Every flop of the block except the register copies lies on one of eight
chains, which run from ``scan_in[k]`` to ``scan_out[k]`` on the north edge,
the 135 spare flops included. No chain is inverted. The scan check of run 022
traced each chain in the final netlist and shifted a pattern through it end to
end, and the table lists what it found. Each of the 160 register copies made
in the layout takes the same scan input as its source and loads in parallel
with it, so it holds the same value in both modes.

=====  =====  ===================================================================  ===================================================================
Chain  Flops  First flop (after ``scan_in``)                                       Last flop (before ``scan_out``)
=====  =====  ===================================================================  ===================================================================
0      784    ``spare_c004_flop1``                                                 ``u_back.u_interpolation.g_part[0].g_coil_pass[1].step[8]$_DFF_P_``
1      785    ``u_back.u_interpolation.g_part[0].g_coil_pass[1].step[9]$_DFF_P_``  ``u_front.u_queue.g_entry[10].stored_beat[3]$_DFF_P_``
2      785    ``u_front.u_queue.g_entry[15].stored_beat[5]$_DFF_P_``               ``u_back.u_interpolation.line_weight[7]$_DFFE_PP0P_``
3      785    ``u_back.u_interpolation.line_weight[3]$_DFFE_PP0P_``                ``u_back.u_highpass.stage_beat[75]$_DFF_P_``
4      784    ``u_back.header_latest[7]$_DFF_P_``                                  ``u_back.u_highpass.g_part[1].value[7]$_DFF_P_``
5      785    ``u_front.u_mixing.stream_beat[32]$_DFF_P_``                         ``u_back.u_line_buffers.g_cache[1].base_copy[50]$_DFF_P_``
6      785    ``u_back.u_line_buffers.high_hold[29]$_DFF_P_``                      ``u_back.u_line_buffers.high_prev[12]$_DFF_P_``
7      785    ``u_back.u_line_buffers.u_lb2_ram.pending$_DFF_PP0_``                ``spare_c128_flop1``
=====  =====  ===================================================================  ===================================================================

The chains hold 6278 flops in all, 6143 registers and 135 spare flops. Two modes are constrained.

====== ============= ============== ========= ===========================================
Mode   ``scan_en``   ``test_mode``  Clock     Port budgets
====== ============= ============== ========= ===========================================
func   0             0              140 MHz   as under Around the block
shift  timed         1              25 MHz    16 ns on every port (40% of the 40 ns period)
====== ============= ============== ========= ===========================================

While ``scan_en`` is high the SRAMs' enables are held low, so shifting never
writes them, and the clock gates pass the clock. Capture cycles can write the
SRAMs, so the calibration and mixing tables must be written again after a scan
test.

Mode ``shift`` holds ``test_mode`` at 1 but not ``scan_en``, which is timed
there as an input with the same 16 ns budget (0 ns minimum), counted from the
mean clock arrival. Its change between shift and capture therefore meets
setup and hold at every scan flop, clock gate and memory inside the block, at
slow and fast, and the chip's scan control must drive it within that budget,
as it drives ``scan_in``. Capture, with ``scan_en`` low and ``test_mode``
high, has no constraints of its own beyond that. Its paths are those of mode
``func`` with the reset synchronizer bypassed.

Checks left to the chip
-----------------------

No metal fill was added to the block, and the DRC of run 022 did not check
density. The rows are closed with filler cells only, without decaps. Fill adds capacitance that the block's SPEF does not hold, so the block
should be timed again with the chip's extraction after fill, against its hold
slack at fast (see Clock).

============= ===================================================== ====================================================
Check         Done in the block (run 022, sign-off report)          Left to the chip
============= ===================================================== ====================================================
DRC           862 rules of the kit's KLayout deck, no marker, with  DRC of the merged layout, covering the abutment on
              the SRAMs as black boxes                              the west and the shapes in the channel on the east
Density, fill not checked, no fill                                  fill on every layer that has a density rule, and
                                                                    density over the merged layout
Antenna       no net over a rule                                    antenna at the top level on every net that enters
                                                                    the block, using the pins' antenna areas in the LEF
LVS           115,804 instances, 42,270 nets and 95 ports, no open  LVS of the chip with the supply-connected netlist,
              or short, with the SRAMs as black boxes               whose cells and SRAMs have VDD and VSS pins
============= ===================================================== ====================================================

The abstract LEF of release 1.3 gives new antenna figures for 74 of its 95
pins, since the wires and gates behind them changed. One input pin has an
antenna diode inside the block (``ANTENNADIFFAREA`` 2.0154 um2 on Metal5):
``scan_in[6]``, whose Metal5 wire inside the block reaches a gate area ratio
of 721. In release 1.2 the diodes were on ``scan_in[0]`` and ``test_mode``,
which need none now. The chip's antenna check must take these nets with
their diode, as the LEF gives them. The largest ratio on a pin without a
diode is 196 (``scan_in[1]`` and ``scan_in[3]``), as in releases 1.1 and
1.2.

Spare cells
-----------

From release 1.3 the block carries spare cells for a change in metal only
(the plan, section Spare cells). They stand in 135 clusters over the whole
standard-cell area, each within about 17 um of its centre, and every spare
kind lies within 100 um of every row position of the block. The hand-off
view ``spares.txt`` lists every spare and tie cell of the final layout with
its cell, kind, lower-left corner, orientation and tie cells, and ends with
the count and area of each kind. It is generated from the final DEF by
``scripts/spare_list.py``.

===== ================== ===================== =========== ===============
Kind  Cell               Spares in the block   Area (um2)  Tied by
===== ================== ===================== =========== ===============
flop  sg13g2_sdfrbpq_1   135                   8573.0      ``tielo`` (D),
                                                           ``tiehi``
                                                           (``RESET_B``)
buf   sg13g2_buf_8       135                   3184.3      ``tielo``
mux   sg13g2_mux2_1      135                   2449.4      ``tiegate``
xor   sg13g2_xor2_1      135                   1959.6      ``tiegate``
inv   sg13g2_inv_2       270                   1959.6      ``tiegate``
nand  sg13g2_nand2_2     270                   2939.3      ``tiegate``
nor   sg13g2_nor2_2      270                   2939.3      ``tiegate``
aoi   sg13g2_a21oi_1     135                   1224.7      ``tiegate``
oai   sg13g2_o21ai_1     135                   1224.7      ``tiegate``
===== ================== ===================== =========== ===============

The 405 tie cells (``spare_cNNN_tielo``, ``tiehi`` and ``tiegate``) add
2939.4 um2, for 29,393 um2 in all. Every spare matches ``spare_*``. A change
that brings a spare into use cuts the wire from its tie cell at the spare's
pin and joins the pin to the logic in metal. The spare flops are already on
the clock tree and on the scan chains (see Scan), so a flop brought into use
is clocked and tested as it stands, and one that needs a reset takes the
nearest leaf net of the reset tree (``reset_net_3_*``) in place of its
``tiehi``. The gates' outputs are open, and their tie nets reach nothing but
spare inputs.

For the chip, the spares are ordinary cells of the netlist and the GDS: LVS
of the chip sees them in the supply-connected netlist, and the timing models
leave them out, since no port reaches them. The spare flops add 135 sinks to
the block's clock tree, which the insertion delay under Clock includes, and
about 17 flops to each scan chain.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout, with a manifest that names each file, its size, the commit and the
sign-off run that judged the layout.

======================== ======================================================= ===========================================
View                     Contents                                                Not included
======================== ======================================================= ===========================================
GDS                      the merged layout, with the kit's layouts of the cells  fill, and any shape on TopMetal2
                         and SRAMs
Abstract LEF             outline, signal pins with their antenna areas,          the shapes inside the die, so the LEF
                         VDD and VSS straps on TopMetal1, obstructions on        alone cannot check the abutment
                         Metal1 to TopMetal1 over the whole die
Netlist                  the final flat netlist, with the scan chains and the    supply connections
                         register copies
Supply-connected netlist the same netlist with VDD and VSS on every cell and
                         SRAM, for LVS
SPEF                     one per corner, maximum RC with slow and minimum RC     fill, and anything the chip puts above
                         with fast                                               TopMetal1
Liberty                  a timing model per corner (slow, fast) and per mode     register-to-register paths inside the
                         (func, shift), with the clock-to-output arcs and the    block, and power
                         setup and hold checks of each port, counted from the
                         ``clk`` pin with the tree inside
SDC                      one per mode that reads on its own, with the clock,
                         the case analysis, the derates, the budgets and the
                         reset exception
Spare list               every spare and tie cell with its cell, kind, location  the spares' wiring, which is in the
                         and tie cells (see Spare cells)                         netlist and the GDS
======================== ======================================================= ===========================================

The timing models and the plain timing of the hand-off views use the kit's
cell Liberty (revision 0.1.4), whose input pins carry capacitance ranges. The
sign-off run times with the flow platform's copy (revision 0.1.3), so the
hand-off views show less slack than the tables above: +0.717 ns of setup at
slow and +0.059 ns of hold at fast in mode ``func`` (hand-off timing of
run 022).

The timing models hold only what the ports see. The block's internal paths
were timed in its own sign-off run, so a chip timed with the models relies on
that run for them. The hand-off also holds the testbench's latency figure and
the record of the register copies.
