Hussar-ECA integration
======================

Hussar-ECA (``hussar_eca``) is delivered as one flat hard block on IHP SG13G2,
with one clock, ``clk``, at 140 MHz (7.14 ns), eight SRAMs inside and eight
scan chains. The demodulator front end abuts its west edge and sends it the
input stream, and the output stream crosses a routing channel on the east to
the acquisition buffer. Signals inside the block use Metal1 to Metal5, its
power grid uses Metal1 rails with Metal5 and TopMetal1 straps, and TopMetal2
is left to the chip.

This is release 1.2. Its outline, pins, pin order and TopMetal1 straps are
exactly those of releases 1.0 and 1.1, so a chip floorplan made for them needs
no change. Run 018 built the delivered layout of release 1.2 and signed it
off, and ran our own layout, clock and scan checks on it. Every figure here
comes from run 018. The release run 019 repeated the sign-off on the same
layout from a clean checkout of commit ``0663453``, with the same figures.
Each table names the report that its figures were read from.

What changed for the chip from release 1.1 is the contents of the views, not
their shape. The abstract LEF has the same 95 pins with the same shapes and
layers and the same obstructions, and only the antenna figures of 54 pins
differ (see Checks left to the chip). The block draws less power (see Supply),
its clock insertion delay is 0.15 ns longer at slow (see Clock), and its
scan chains are 767 or 768 flops long instead of 806 or 807.

Outline
-------

The block is placed as delivered, in R0 (DEF orientation N), with its origin
at the lower left corner of the die. The pin table, the abutment on the west
and the row grid below all assume R0, so the block must be neither rotated
nor mirrored.

============ ============================================= =================
Item         Value                                         Source (run 018)
============ ============================================= =================
Die          2268.00 x 1134.00 um, 2,571,912 um2           sign-off report
Core         2241.12 x 1111.32 um, 2,490,601 um2           sign-off report
Core margins 13.44 um west and east, 11.34 um south and    final DEF
             north
Die grid     4725 sites of 0.48 um by 300 rows of 3.78 um  final DEF
Utilization  52.3% of the core at the start, 59.1% placed  floorplan, sign-off report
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
check of run 018).

On the workload test at the typical corner (1.2 V, 25 C) the sign-off report
gives 69.91 mW (run 018). That figure undercounts the SRAMs, because it weighs
each clock edge of a macro by the share of all cycles in which its enables are
high, and the macro clocks are gated by their accesses. Counted by their
reads, writes and idle edges with the energies of the SRAMs' Liberty, the
macros draw 30.73 mW and the block 87.71 mW (``runs/power/run018.rst``),
which is the figure for supply planning: about 73.1 mA flows in through VDD
and out through VSS. Release 1.1, counted the same way, drew 95.22 mW, and
the 86.46 mW that its notes gave was low too, since the report also weighs
the read and write states of a single-port macro as if its enables were
unrelated. The static drop
is given below. It was computed with each rail held at its supply along the
whole length of every strap, so it covers only the grid inside the block.

================================== ================= ================= ========================
Figure                             VDD               VSS               Source (run 018)
================================== ================= ================= ========================
Static drop inside the block       1.08 mV (0.090%)  1.87 mV (0.156%)  sign-off report
Limit from the supply to any cell  36 mV (3%)        36 mV (3%)        the plan, section Power
Left to the chip's grid            34.92 mV (2.91%)  34.13 mV (2.84%)  limit less the drop
================================== ================= ================= ========================

The 3% limit holds from the chip's supply to every cell of the block, and the
drop of the chip's grid and the drop inside the block add, so the chip's own
drop down to the straps must stay within the last row. This includes the drop
along each strap between the chip's vias, because the block's figure assumes
the strap is held at the supply over its whole length. On average each VDD
strap carries about 3.3 mA (73.1 mA over 22 straps). The drop and the
currents inside the block were computed from the sign-off's activity, so they
share its low count of the SRAMs, which draw their current from the Metal5
straps over them. Inside the block the most heavily loaded wire of the grid
carries 23.9% of the technology LEF's DC limit (Metal1, VSS, current density
check of run 018).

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
run 018 (``make edge-clearance``).

====== ========= ====================================================================
Edge   Closest   Layers within 0.75 um of the edge
====== ========= ====================================================================
West   0.335 um  Metal1 at 0.335 um, Metal2 at 0.375 um
East   0.335 um  Metal1, Metal3 and Metal5 at 0.335 um, Metal2 and Metal4 at 0.375 um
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
Figure, mode ``func`` (ns)                  Slow           Fast           Source (run 018)
=========================================== ============== ============== =================
Insertion delay, mean at the registers      2.019          0.903          sign-off report
Earliest and latest register                1.943, 2.108   0.882, 0.935   clock check
Skew of the registers                       0.165          0.054          clock check
Port registers, furthest from the mean      0.086          0.022          sign-off report
Mean clock arrival at the SRAMs             1.185          0.544          clock check
SRAM clock offset, registers less SRAMs     0.832          0.360          clock check
=========================================== ============== ============== =================

The slow corner is 1.08 V and 125 C. The fast corner is 1.32 V and -40 C, with
the SRAMs' -55 C views, which are the kit's only fast SRAM views. Both modes
have 0.2 ns of setup and 0.05 ns of hold uncertainty and 5% on-chip variation,
and the block closes them with the slack below.

====== ========= ================== ================== =================
Mode   Clock     Worst setup slack  Worst hold slack   Source (run 018)
====== ========= ================== ================== =================
func   140 MHz   0.863 ns at slow   0.104 ns at fast   sign-off report
shift  25 MHz    13.963 ns at slow  0.104 ns at fast   sign-off report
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
``out_valid``   low                                low until the first output line, which leaves once
                                                   input line 1 has entered
``out_data``    not reset, unknown after power-up  valid only while ``out_valid`` is high
``err_frame``   low                                low until a framing error
``scan_out``    follows the last flop of its chain follows the last flop of its chain
=============== ================================== ===================================================

Reset clears the control state and every register that the layout copies,
but not the other datapath registers or the SRAMs, so the calibration and
mixing tables keep their contents through it. The copied registers are reset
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

Scan
----

Every flop of the block except the register copies lies on one of eight
chains, which run from ``scan_in[k]`` to ``scan_out[k]`` on the north edge. No
chain is inverted. The scan check of run 018 traced each chain in the final
netlist and shifted a pattern through it end to end, and the table lists what
it found. Each of the 157 register copies made in the layout takes the same
scan input as its source and loads in parallel with it, so it holds the same
value in both modes.

=====  =====  ================================================================================  ============================================================
Chain  Flops  First flop (after ``scan_in``)                                                    Last flop (before ``scan_out``)
=====  =====  ================================================================================  ============================================================
0      767    ``u_back.u_interpolation.g_part[1].g_coil_pass[0].u_tree.carry_high[7]$_DFF_P_``  ``u_back.u_interpolation.g_part[1].current_step[7]$_DFF_P_``
1      768    ``u_back.u_interpolation.g_part[1].current_base[5]$_DFF_P_``                      ``u_front.u_queue.g_entry[10].stored_beat[6]$_DFF_P_``
2      768    ``u_front.u_queue.g_entry[10].stored_beat[8]$_DFF_P_``                            ``u_back.u_highpass.base[37]$_DFF_P_``
3      768    ``u_back.u_highpass.base[39]$_DFF_P_``                                            ``u_front.u_calibration.u_quadrature.result[9]$_DFF_P_``
4      768    ``u_front.u_calibration.u_quadrature.result[8]$_DFF_P_``                          ``u_back.u_highpass.stage_diff[14]$_DFF_P_``
5      768    ``u_back.u_highpass.stage_diff[15]$_DFF_P_``                                      ``u_back.u_line_buffers.now_high[2]$_DFF_P_``
6      768    ``u_back.u_line_buffers.now_high[9]$_DFF_P_``                                     ``u_back.u_line_buffers.high_hold[27]$_DFF_P_``
7      768    ``u_back.u_line_buffers.high_hold[28]$_DFF_P_``                                   ``u_reset_sync.stages[1]$_DFF_PN0_``
=====  =====  ================================================================================  ============================================================

The chains hold 6143 flops in all. Two modes are constrained.

====== ============= ============== ========= ===========================================
Mode   ``scan_en``   ``test_mode``  Clock     Port budgets
====== ============= ============== ========= ===========================================
func   0             0              140 MHz   as under Around the block
shift  1             1              25 MHz    16 ns on every port (40% of the 40 ns period)
====== ============= ============== ========= ===========================================

While ``scan_en`` is high the SRAMs' enables are held low, so shifting never
writes them, and the clock gates pass the clock. Capture, with ``scan_en`` low
and ``test_mode`` high, has no constraints of its own. Its paths are those of
mode ``func`` with the reset synchronizer bypassed.

Checks left to the chip
-----------------------

No metal fill was added to the block, and the DRC of run 018 did not check
density. The rows are closed with filler cells only, without decaps. Fill adds capacitance that the block's SPEF does not hold, so the block
should be timed again with the chip's extraction after fill, against its hold
slack at fast (see Clock).

============= ===================================================== ====================================================
Check         Done in the block (run 018, sign-off report)          Left to the chip
============= ===================================================== ====================================================
DRC           862 rules of the kit's KLayout deck, no marker, with  DRC of the merged layout, covering the abutment on
              the SRAMs as black boxes                              the west and the shapes in the channel on the east
Density, fill not checked, no fill                                  fill on every layer that has a density rule, and
                                                                    density over the merged layout
Antenna       no net over a rule                                    antenna at the top level on every net that enters
                                                                    the block, using the pins' antenna areas in the LEF
LVS           115,846 instances, 40,441 nets and 95 ports, no open  LVS of the chip with the supply-connected netlist,
              or short, with the SRAMs as black boxes               whose cells and SRAMs have VDD and VSS pins
============= ===================================================== ====================================================

The abstract LEF of release 1.2 gives new antenna figures for 54 of its 95
pins, since the wires and gates behind them changed. Two input pins now have
an antenna diode inside the block (``ANTENNADIFFAREA`` 2.0154 um2 on Metal5):
``scan_in[0]``, whose Metal5 wire inside the block reaches a gate area ratio
of 824, and ``test_mode``, at 276. The chip's antenna check must take these
nets with their diode, as the LEF gives them. The largest ratio on a pin
without a diode is 196, as in release 1.1.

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
======================== ======================================================= ===========================================

The timing models and the plain timing of the hand-off views use the kit's
cell Liberty (revision 0.1.4), whose input pins carry capacitance ranges. The
sign-off run times with the flow platform's copy (revision 0.1.3), so the
hand-off views show less slack than the tables above: +0.803 ns of setup at
slow and +0.067 ns of hold at fast in mode ``func`` (hand-off timing of
run 018).

The timing models hold only what the ports see. The block's internal paths
were timed in its own sign-off run, so a chip timed with the models relies on
that run for them. The hand-off also holds the testbench's latency figure and
the record of the register copies.
