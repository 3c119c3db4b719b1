Hussar-ECA plan
===============

Hussar-ECA is the conditioning path of the tube-inspection ASIC for
eddy-current array probes (64 coils, four frequencies) and rotating probes.
It takes each line of 256 complex samples in the front end's multiplexer
order, puts it into geometric order, calibrates it, cancels the support-plate
signal by mixing partner frequencies, removes the axial and circumferential
baselines and interpolates the helical scan onto a regular grid. It is one
flat block (level ``hussar_eca``) on IHP SG13G2 with one clock, ``clk``, at
140 MHz, about 32,000 standard cells and eight SRAMs.

What is seen at the ports and registers is in the interface specification.
This document is the design behind it, with the sizes,
budgets and margins that the layout depends on.

Data flow
---------

The pipeline has two halves joined by one internal stream. The front half
(``u_front``) writes each input line into bank 0, reads it back in geometric
order, and calibrates and mixes it. The back half (``u_back``) runs the
high-pass, writes the line into the line-buffer banks, computes the baseline
over three lines and the interpolation over two, and sends the result out.

===================== ============================================ ===================
Unit                  Function                                     Memories
===================== ============================================ ===================
``eca_ingress``       input register, framing, pair packing,       ``u_lb0_ram``
                      bank 0 writes, ``in_ready``
``eca_config_queue``  16 configuration beats, tagged by line
``eca_reorder``       coil map, bank 0 reads in geometric order,
                      echo insertion, short-line zeros
``eca_calibration``   complex gain and offset                      ``u_cal_ram``
``eca_mixing``        partner-frequency 2x2 cancellation           ``u_mix_ram``
``eca_highpass``      axial first-order high-pass, 24-bit state    ``u_hp_i_ram``,
                                                                   ``u_hp_q_ram``
``eca_line_buffers``  bank 1 to 3 schedule                         ``u_lb1_ram`` to
                                                                   ``u_lb3_ram``
``eca_baseline``      three-line, W-coil binomial mean, subtract
``eca_interpolation`` bilinear blend of two baselined lines
``eca_egress``        output register, skid buffer, stall
===================== ============================================ ===================

The whole pipeline from the reorder read to the egress advances together on
one signal, ``advance``, which comes from a flop in the egress. When the
egress buffer can no longer take every beat still in flight, ``advance``
falls and every stage holds, with its memories disabled. Ingress is outside
this loop and keeps writing bank 0 until it has no room. Because the stall is
one flop that reaches every register bank in the die, it is taken to the
register banks through their clock gates, and it is cloned per region from
placed timing.

Memories
--------

All eight memories are kit macros behind wrappers. A stage issues a read at an
advancing edge and uses the word two advancing edges later, with any number of
stall cycles in between. The wrapper loads the word into its read register at
the first advancing edge after the read and holds it there until the next, so
the stage always finds its word in the read register, while the word of a read
issued one advancing edge later waits at the macro output. No stage keeps a
copy of a read word. The wrappers tie the BIST inputs off, tie ``A_DLY`` and
``B_DLY`` to 1, and hold the memory enables low while ``scan_en`` is high.

The second word may only wait at the macro output if the output holds it. The
kit's behavioural model changes ``A_DOUT`` only at a clock edge with ``A_MEN``
and ``A_REN`` high, so it keeps its word in a cycle without a read and in a
write cycle, where the wrappers hold ``A_REN`` low. The Liberty views give
``A_DOUT`` a single ``rising_edge`` arc from the macro clock with no ``when``
condition, so they let the output change after any clock edge, with or
without an access. The two agree only that without a clock edge the output
keeps its word. Each wrapper therefore gates the macro clock with the access
enable, and every read and write of these memories falls on an advancing edge,
which is also the edge at which the read register takes the waiting word. A
word at the macro output never sees another macro clock edge before it is
registered. On the two-port macros ``A_DOUT`` is timed from ``A_CLK`` alone,
and the model's port B never drives it, so write-backs on port B leave a
waiting word alone.

Bank 0 is the exception. The input writes it in any cycle, stalled or not, so a
word can't wait at its output, and its read register loads at the edge after
each read as before. Reorder reads it at every other advancing edge at most,
and the word is taken at the second advancing edge after its read, before the
next read's word arrives, so bank 0 needs no copy either.

=================== ================================= ================================== ===========================
Instance            Macro                             Word                               Access
=================== ================================= ================================== ===========================
``u_cal_ram``       RM_IHPSG13_1P_256x64_c2_bm_bist   gain I, gain Q, offset I, offset Q one read per sample, field
                                                                                         writes in echo slots
``u_mix_ram``       RM_IHPSG13_1P_256x64_c2_bm_bist   m00, m01, m10, m11                 as ``u_cal_ram``
``u_hp_i_ram``,     RM_IHPSG13_2P_256x32_c2_bm_bist   24-bit state                       read on port A, written on
``u_hp_q_ram``                                                                           port B, every cycle
``u_lb0_ram`` to    RM_IHPSG13_1P_256x64_c2_bm_bist   two adjacent positions             line buffers
``u_lb3_ram``
=================== ================================= ================================== ===========================

Only the calibration and mixing memories write single 16-bit fields, with the
bit mask. The other six always write whole words, and their bit masks are
tied high.

A bank word holds two adjacent channels, which are the two partner
frequencies of one coil. A bank of 256 words holds two lines in slots of 128
words. Every stream needs one access per pair of cycles.

====== ================== ================== =================================
Bank   Slot 0             Slot 1             Accesses per pair of cycles
====== ================== ================== =================================
0      raw line A         raw line B         one write, one read
1      high-pass line H0  baselined line B0  two
2      high-pass line H1  baselined line B1  two
3      high-pass line H2  spare              one
====== ================== ================== =================================

The three high-pass slots rotate between the line being written (``n+1``) and
the two being read (``n`` and ``n-1``). The two baselined slots alternate
between the line being written (``n``) and the one being read (``n-1``).
Each of banks 1 to 3 holds at most one high-pass slot, so a pair toggle that
gives one cycle of each pair to the high-pass streams and the other to the
baselined streams never asks a bank for two accesses in one cycle, whatever
the rotation. A stream whose word is ready in the wrong cycle of the pair
waits one cycle in a holding register, so the latency does not depend on the
phase.

Bank 0 has no fixed phase, because the input and the stalled pipeline drift
against each other. Reorder reads have priority, and ingress holds one packed
word and writes it in the next cycle without a read. Reorder reads a line a
fixed number of cycles after its last sample, so the word written last is
always in the bank before the first read, and it has issued the last read of a
slot before the first write of the line after next can reach that slot, so
back-to-back lines never lose a cycle.

Latency and throughput
----------------------

One sample leaves every cycle while one enters, so a line with its header
takes 257 cycles in and out. Configuration beats take input cycles of their
own, and their echoes use the output cycles that these leave free. The latency
``L`` is counted from the edge that accepts the last sample of line ``n+1`` to
the first edge with the header of line ``n`` on the output. The window needs
``(W+1)/2`` coils of line ``n+1`` beyond the output coil, which is 12 samples
at ``W = 5`` and four more for each coil added on each side. The
specification's bound is ``42 + 2*W``.

The budget below is in rising edges with the pipeline advancing. The front
half places header ``n+1`` on the internal stream 12 edges after the last
sample of line ``n+1`` is accepted, and the back half puts header ``n`` on the
output ``2W + 18`` edges after that. The testbench counts one more edge,
because it reads ``out_valid`` at the first rising edge after the header
appears.

============================================================== ==========
Step                                                           Edges
============================================================== ==========
Reorder start after the last sample (word 127 in bank 0 first) 2
Reorder: coil map, bank 0 read, read register                  3
Calibration: partial products, sum, round and saturate         3
Mixing: partner alignment, then three stages                   4
High-pass: state read, update, round and saturate              4
Vertical sum of three lines                                    1
Window look-ahead, ``(W-1)/2`` coils                           ``2W - 2``
Baseline: carry-save tree, final add, subtract and round       3
Next-coil delay for interpolation                              4
Interpolation: two blends in carry-save and adder stages       7
Egress output register                                         1
Sampling of ``out_valid`` by the testbench                     1
Total                                                          ``2W + 31``
============================================================== ==========

The total is 37 at ``W = 3`` and 41 at ``W = 5``, against the bound of
``42 + 2*W``, so 11 edges stay free for timing fixes at any window.

Sizing
------

``W`` (``WINDOW_COILS`` in the package, odd, 3 to 9) was planned at 5. It is
set after the first synthesis to the value that brings the cell count nearest
32,000, counting the hold cells that the macros' pins need, without padding or
trimming function. The specification's ceiling of 64,000 cells is twice the
estimate and is no target. Throughput does not change with ``W``.

The trial synthesis (run 001) gave 33,063 cells at ``W = 3``, 34,235 at 5,
36,967 at 7 and 38,325 at 9, macros and clock gates included. About 680 hold
cells on the macros' input pins come on top. Every size is above 32,000, so
the nearest is ``W = 3``, and ``WINDOW_COILS`` is 3. The window at coil 0 then
reads coils 0, 0 and 1 with weights 1 2 1.

Clocks, reset and test
----------------------

There is one clock, ``clk``, with an SDC clock of the same name in both modes.

====== ========= ================ ======================== ==========================
Mode   Period    ``scan_en``,     Uncertainty (setup,      Port budgets
                 ``test_mode``    hold)
====== ========= ================ ======================== ==========================
func   7.14 ns   0, 0             0.2 ns, 0.05 ns          input 2.9 ns, output 3.6 ns
shift  40 ns     timed, 1         0.2 ns, 0.05 ns          40% of the period
====== ========= ================ ======================== ==========================

On-chip variation is 5% early and late on cells and nets. Setup is closed at
slow (1.08 V, 125 C) and hold at slow and fast. The kit has no SRAM view at
-40 C, so the fast corner pairs the cells' fast_1p32V_m40C views with the
macros' fast_1p32V_m55C views. Port budgets count from the mean clock arrival
at the registers.

Mode ``shift`` holds only ``test_mode``. ``scan_en`` is timed there as an
input with the shift budget, at most 16 ns and at least 0 ns after the mean
clock arrival, so its change between shift and capture is held to setup and
hold at every scan flop, clock gate and memory at both corners. Mode ``func``
holds it at 0. The layout leaves ``scan_en`` free during its repairs, so that
it gets a buffer tree and its paths get hold repair.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ``test_mode`` bypasses. Control state is reset, and so is
every register that the layout may copy (below). Other datapath registers and
memory contents are not. The minimum reset length is two rising edges of
``clk``, as the interface specification gives.

A reset can fall at any phase of ``clk``, in the middle of traffic too, and
the calibration and mixing tables must keep every word through it. An enable
of ``u_cal_ram`` or ``u_mix_ram``, or of its clock gate, that fell between
edges could land in the macro's setup and hold window against its clock and
leave the word being read or written undefined. So these enables come only
from registers that change at a rising edge:

- ``u_reset_sync.rst_clocked_n``, a flop without a reset that samples the
  synchronized reset at every rising edge. Its data input stays on the root
  of the reset tree, next to the synchronizer, so it sees the reset fall four
  buffers ahead of any register that the tree resets.
- ``u_back.u_egress.table_advance``, a copy of ``advance`` with the same next
  state, and the valid bits of the two table stages,
  ``u_front.u_reorder.lookup_valid`` and
  ``u_front.u_calibration.total_valid``. These three take the reset
  synchronously from ``rst_clocked_n``.

A table is read or written only while ``rst_clocked_n``, ``table_advance``
and the stage's valid bit are high and the item's kind and target ask for it.
An access that is set up when ``rst_n`` falls therefore completes at the next
rising edge. At that edge ``rst_clocked_n`` takes the reset and holds off
every later access, a write held in a stall or a stage loaded from registers
already in reset included, and the three registers clear at the edge after.
For example, when ``rst_n`` falls half a cycle after the edge that sets up a
calibration read, ``advance`` clears at once, but ``table_advance`` and
``lookup_valid`` hold, the read completes at the next edge, and ``A_MEN``
falls just after it. Address, data and mask come from stage registers without
a reset.

Every flop becomes a scan flop on one of eight chains of balanced length,
stitched by placement after the first global placement. Register banks are
clock gated with sg13g2_slgcp_1, whose test enable is ``scan_en``. No chain
ends on the synchronizer's first stage.

Each memory wrapper gates its macro's clock with the access enable as well
(both ports of a two-port macro, each with its own gate), so a macro sees a
clock edge only in a cycle with an access. The clock tree clocks the macro
behind its gate, and the offset below is asked for at the macro pin. The coil
map in ``eca_reorder`` (64 entries of 6 bits) is written only by
configuration echoes, and release 1.2 puts it behind a gate enabled by the
map write, where 1.1 clocked it every cycle with a hold multiplexer.

Registers that the layout copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop output may drive 24 sinks, counted through buffers and inverters. The
clone stage copies every flop over 20 and gives each copy 20 at most
(``runs/clones.rst``). A copy and its source agree only from the first edge
at which both load. For a register without a reset behind a clock gate that
stays closed during the reset, such as ``stage_kind`` behind ``u_stage_gate``
in ``eca_back``, that edge can come long after the reset. The two would then
differ from power-up until then, in silicon and in the sign-off's random RTL
comparison. So every register that the layout may copy has the asynchronous
reset from the synchronizer, as the control state has.

- The set is every register whose synthesized sinks, with its scan successor
  and one more for a sink that a repair adds, exceed 20. The flow derives it
  at synthesis (``reports/reset_set.rst``) and stops if one of them has no
  reset. Release 1.1 adds a reset to 99 registers, all reset to zero:
  ``fetch_beat`` and ``reordered_data`` (32 bits each) in ``eca_reorder``,
  ``beat`` (32, the ``push_beat`` output) in ``eca_ingress``,
  ``partner_before`` in ``eca_mixing``, and ``write_high_from_data`` and
  ``write_base_from_data`` in ``eca_line_buffers``. The other registers in the
  set (``advance``, ``coil_weight``, ``shift`` and the like) were already
  reset. Release 1.2 adds ``use_table`` in ``eca_mixing``, which drives all
  64 coefficient selects once the table word needs no select of its own.
- Each copy also loads its source's scan predecessor, which can push the
  predecessor over 20. The scan stitch therefore places a flop that will be
  copied after a predecessor that either has a reset or stays within 20 with
  those loads. It moves the copied flop next to the nearest flop of its chain
  that allows it, or, where the flops after the predecessor are copied too,
  moves the predecessor instead.
- The clone stage copies only flops with a reset, and stops and names any
  other that it would have to copy.

Every flop of the kit has a reset pin, and a register without a reset has it
tied high, so the reset costs no cell area, only sinks on the reset net.

Reset tree
~~~~~~~~~~

The synchronized reset reaches about 900 reset pins (895 in release 1.3,
copies included) spread over the whole core. Up to release 1.2 nothing built
it: the repairs buffered it where they found a slow pin, and release 1.2 ended
with 326 buffers in chains up to 32 deep and a longest path of 3.1 mm. From
release 1.3 the flow builds a buffer tree for it as a stage of its own.

- Every reset pin is released at the same edge. The synchronizer's second
  stage releases the reset, and recovery at every pin must be met at slow and
  fast in both modes, and removal at slow and fast in mode func. In mode
  shift, ``test_mode`` selects ``rst_n`` itself, which has a recovery check
  from the port and no hold check.
- The block keeps one synchronizer, asserted at once by ``rst_n`` and released
  through its two flops, with the ``test_mode`` select behind it.
- The synchronizer and its select sit at the root of the tree, next to the
  root buffer, so that the tree starts where the reset is released. The
  first stage stands beside the second.
- The kit's Liberty allows a fanout of 8 on every net, so a leaf buffer drives
  at most 8 reset pins and no buffer more than 8 others. Below the root every
  buffer splits its sinks into the same number of parts, halving along the
  longer side of their spread, so that every sink is equally deep. For 895
  sinks, 112 leaves would do, and three levels of five (125 leaves of 7 or 8
  sinks) is the shallowest split within the limit. Each buffer stands at the
  centre of what it drives, and one whose centre falls on a memory goes to
  the nearest row. The root and the first level are sg13g2_buf_16, since they
  drive wires across the core, the second level sg13g2_buf_8 and the leaves
  sg13g2_buf_4. Every sink is four buffers from the select.
- The stage runs after the clone stage, since copies of reset registers are
  sinks too, and before the clock tree. Global placement, repair and the clone
  stage leave the reset net alone until then, with its recovery and removal
  checks out of those sessions. Afterwards the tree's nets, buffers and select
  are held, so that no later repair lays anything on it. The repairs may
  still buffer the port wire from ``rst_n`` to the synchronizer, which is the
  asynchronous assertion path, bounded to 3.5 ns.

The tree costs 156 buffers (1, 5, 25 and 125 by level). In release 1.3 the
reset arrives at slow between 3.13 and 3.64 ns after the clock edge, the
clock tree's insertion included (flow's extraction), and the sign-off finds
+4.53 ns of recovery at slow and +0.44 ns of removal at fast (run 022). ``make reset-net`` reports the tree of a layout in both modes,
and the final stage of every flow run reports it on its own extraction.

SRAM clock offset and read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros need a long input hold. At slow their Liberty asks for 1.03 to
1.05 ns on data and mask pins and 0.85 to 0.92 ns on address and enable,
against 0.3 to 0.4 ns of clock-to-output from a flop. With both clocked at the
same time, every macro input would need about 0.7 ns of hold cells. The clock
tree therefore clocks the macros about 0.8 ns earlier than the register sinks
at slow (about 0.4 ns at fast). That leaves

- hold at a data pin: 0.8 + 0.35 - 1.05 - 0.05 = +0.05 ns before wire delay
  and before the 5% derates, which take about a tenth of the clock path that
  the macro does not share with the register, the gate in front of the macro
  included, so in practice every macro input may need a hold cell;
- the read path: the macro's clock-to-output is 5.15 to 5.29 ns at slow, 5.55
  ns with the 5% derate, and the read register sees it against
  7.14 + 0.8 - 0.2 = 7.74 ns, less its own setup, which leaves about 1.9 ns
  for the wire to the register at the pins;
- the macro input setup paths: 7.14 - 0.8 - 0.2 = 6.14 ns less the macro's
  setup (0.3 to 0.85 ns) and the flop's clock-to-output, so more than 4.5 ns,
  which is why every macro input comes from a flop through little logic.

Floorplan
---------

The outline is the die, which the chip sees as the block's boundary, and it is
twice as wide as it is tall. The core holds 53% starting utilization, with
the macros counted in it. The eight macros take 0.75 mm2.

The die must also be a whole number of sites (0.48 um) and rows (3.78 um), so
that its rows and tracks stay in step with the chip's when it is placed, and
because the floorplan tool snaps the core to that grid from the die's corner.
A die of ``n`` sites by ``m`` rows is 2:1 when 0.48 n = 2 x 3.78 m, that is when
``n = 63k`` and ``m = 4k``, so the die is 30.24k by 15.12k um. Only
``k = 75`` lands in the specification's die area of 2.53 to 2.595 mm2, which
is the core at 53% with margins for the pins, so the die is 2268.00 by 1134.00 um (4725 sites by 300
rows, 2,571,912 um2).

The core followed from the synthesized cell area at RTL freeze. At ``W = 3`` the cells
take 568,246 um2 and the macros 751,616 um2, so 53% needs 2,490,306 um2. We
keep three rows (11.34 um) free on the south and north sides, as before, for
the north pins and their wires, which leaves a core 1111.32 um tall. The width
that gives 53% is 2240.85 um, and the nearest width with equal margins of whole
sites is 2241.12 um, which leaves 28 sites (13.44 um) on the west and east
sides. The core is 2241.12 by 1111.32 um at 52.99%, and it is fixed from RTL
freeze on: the flow's settings give the margins in sites and rows, not the
utilization, so that a later netlist keeps the outline. Release 1.1's cells
take 568,940 um2, which is 53.02% of that core, and release 1.2's take
551,066 um2, which is 52.30%. The floorplan stops when the core is not
exactly this one, and reports the utilization that the netlist gives it.

The heights add up as follows.

================================== ============
Item                               Height (um)
================================== ============
north and south macro rows         2 x 118.78
spine, two rows and their gap      2 x 136.97 + 20
halos facing the bands             4 x 20
two logic bands                    about 2 x 247
================================== ============

Every signal pin of both macros lies on Metal2 at the bottom edge of its
outline, so R0 turns the pins south and MX turns them north, and each row
faces its logic band as the table below sets.

No row can hold three of the 0.7 to 0.78 mm wide macros, so they sit in four
rows that all face logic. A row on the north edge and one on the south edge
face inward. Two rows back to back form a spine across the middle, the upper
one facing north and the lower one facing south. This leaves two logic bands,
and the spine leaves a gap in the middle through which the datapath passes
from the south band to the north band.

::

   north: clk rst_n scan (x < 0.66 mm)
   +--------------------------------------------------------------+
   |  pins     [ LB1   R0  v ]           [ LB2   R0  v ]          |
   |  north band: baseline and interpolation  ---------->  out_*  | east
   | [ HPQ  MX  ^ ]      gap                  [ LB3   MX  ^ ]     |
   | [ CAL  R0  v ]      gap                  [ HPI   R0  v ]     |
   |  south band: ingress, reorder, calibration, mixing --> gap   |
   in_*  [ LB0  MX  ^ ]         [ MIX   MX  ^ ]                  |
   +--------------------------------------------------------------+

============ ============ =================================== ============
Macro        Row          Placed against                      Orientation
============ ============ =================================== ============
LB1, LB2     north edge   LB2 on the east edge, LB1 40 um     R0
                          west of it
HPQ, LB3     spine upper  west edge, east edge                MX
CAL, HPI     spine lower  west edge, east edge                R0
LB0, MIX     south edge   LB0 on the west edge, MIX 40 um     MX
                          east of it
============ ============ =================================== ============

The floorplan script finds the core by query and places each macro from the
edge it is set against, so the positions follow the final core width. The
macros keep halos of at least 20 um, the two spine rows are 20 um apart, and
no cell is placed between them.

Samples enter the south band on the west edge. Ingress and reorder sit
between LB0 and CAL, calibration follows east of them, and mixing sits over
MIX next to the gap. High-pass sits in the gap, with the I lane reaching HPI
to the south-east and the Q lane reaching HPQ to the north-west. Baseline and
interpolation run east through the north band between LB1, LB2 and LB3, and
leave on the east edge. Clock, reset and scan pins use the part of the north
edge that has no macro.

The pins are placed in this order. Each side column is centred on its logic
band, and the pitches are whole numbers of tracks.

====== ======================================================== ======== =======
Edge   Order                                                    Layer    Pitch
====== ======================================================== ======== =======
west   south to north: ``in_data[0]`` to ``in_data[33]``,       Metal3   3.36 um
       ``in_valid``, ``in_ready``
east   south to north: ``out_data[0]`` to ``out_data[33]``,     Metal3   3.36 um
       ``out_valid``, ``out_ready``, ``err_frame``
north  west to east from x = 40.32 um: ``clk``, ``rst_n``,      Metal2   4.80 um
       ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
====== ======================================================== ======== =======

Spare cells
-----------

A fault found after the chip's base layers are made can be mended with new
metal masks only if cells for it are already on the die. From release 1.3 the
block carries spare cells spread over its standard-cell area, enough for a
change of about twenty gates and a few flops in any unit, and the next change
of the block will use only these.

Each cluster holds the same spares.

============= ================== ===== ===============================================
Kind          Cell               Count Brought into use by
============= ================== ===== ===============================================
``inv``       sg13g2_inv_2       2     cutting the tie wire at its input and joining
``nand``      sg13g2_nand2_2     2     input and output to the logic in metal
``nor``       sg13g2_nor2_2      2
``aoi``       sg13g2_a21oi_1     1
``oai``       sg13g2_o21ai_1     1
``xor``       sg13g2_xor2_1      1
``mux``       sg13g2_mux2_1      1
``buf``       sg13g2_buf_8       1     the same, for a long wire or a wide fanout
``flop``      sg13g2_sdfrbpq_1   1     cutting the tie at D, and at ``RESET_B`` for a
                                       register with a reset, which then joins the
                                       nearest leaf of the reset tree
============= ================== ===== ===============================================

Every input is tied through a tie cell of the kit, never straight to a rail,
so that a change cuts a wire of at most 30 um. Each cluster has three tie
cells: ``tiegate`` (sg13g2_tielo) ties every input of the gates, ``tielo``
the flop's D and the buffer's input, and ``tiehi`` the flop's ``RESET_B``.
The gates' outputs stay open.

The spare flop is the kit's scan flop with a reset, the same cell that most
registers use. Its clock pin is on the clock tree, and the scan stitch puts it
on a chain like any flop, so a flop brought into use is clocked, balanced and
tested by the scan flush without a change to the tree or the chains. The cost
is 135 more sinks on the clock tree (2% of its registers), about 17 more flops
on each chain, which stay balanced to one flop, and the power of 135 clock
pins that toggle every cycle: 0.87 mW in run 022, with about 1.2 mW more in
the clock network for the branches to them, 2% of the block. Flops left off the tree would have saved
that, but a change would then have had to reach a leaf of the tree in metal
and rebalance it, and the flop would not be tested.

Names follow one pattern, ``spare_*``: ``spare_cNNN_KINDn`` for a spare
(``spare_c012_nand2``) and ``spare_cNNN_tielo``, ``tiehi`` and ``tiegate``
for its ties, so that a change and the ``[frozen]`` check can find them.

The clusters sit on a triangular grid over the core, fixed before the design
is placed. Each cluster is two rows tall and 31 um wide, and each of its
cells lies within 17 um of its centre. The grid has ten rows 115.7 um apart,
the outer ones 35 um inside the core, with centres 133.6 um apart along each
row and every other row offset by half of that. No point of the plane is then
more than 77.1 um from a centre. A grid point that falls on a memory or its
halo takes the nearest free place in two rows within half a row pitch, or is
left out, and a cluster is added wherever a row position is still more than
80 um from a centre, which takes every spare within 100 um of every row
position of the standard-cell area, the port registers and the memory
wrappers included. Clusters stay out of the half-density areas, where
detailed placement would count a fixed cell as misplaced.

On the frozen core this gives 135 clusters, 129 on the grid and 6 added,
with 1620 spares and 405 tie cells in 29,393 um2, which is 1.9% of the
standard-cell area (1.55 mm2). The starting utilization is 52.30% without the
spares and 53.48% with them.

The flow keeps them as placed. The spare gates, the tie cells and their nets
are held against every repair, buffer removal and resizing. The spare flops
cannot be held, since the clock tree must connect their clock pins, but they
are fixed like the rest. Every stage behind the spare stage stops if a spare
is missing, moved, resized or no longer fixed, by the list that the spare
stage writes (``reports/spares.txt``). ``make layout-check-spares`` checks
the final layout again, with the reach.

Power
-----

The grid uses Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps. TopMetal1 carries the block's supply pins. The SRAMs'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run vertically on Metal4 and are
crossed by Metal5 straps in a macro grid. Static IR drop must stay within 3%
per rail and every wire and via within the technology LEF's DC current
limits. TopMetal2 belongs to the chip and is not used, and signals stay on
Metal1 to Metal5.

RTL freeze
----------

The RTL is frozen at ``W = 3``. The first whole sign-off run on the routed
layout found no fault that needs an RTL change, and coverage stood at 100% of
lines and branches. The die is 2268.00 by 1134.00 um and the core 2241.12 by
1111.32 um, at 53.0% starting utilization, and the sign-off configuration
holds the layout to exactly this outline. From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
at every landing.

Release 1.1 changed the RTL once after the freeze, for finding DR14 of the
design review: the registers that the layout copies got a reset (section
Registers that the layout copies). The outline, the pins and the supply
straps stayed exactly as in release 1.0.

Release 1.2 changed the RTL for finding DR12 and for the power budget of
release 1.1: the memory wrappers hold the read word until it is taken, and
the copies of read words in the calibration and mixing tables, banks 1 and 2
and the high-pass state are gone (section Memories). The outline stayed, so
the smaller netlist starts at 52.3% in the same core (design review DR15).

Release 1.3 changes no RTL. Its spare cells and reset tree are built by the
flow, in the same outline.

Release 1.4 changes the RTL of ``eca_ingress`` only, by a patch that make
applies to a copy, and its layout is 1.3's with new metal (section Late
change 1). It leaves 1.3's RTL, flow and sign-off configuration unchanged.

Release 1.8 changes the RTL of every part for three faults and lays out each
part anew from synthesis, the 64-coil parts in release 1.0's outline
(section Release 1.8).

Late change 1
-------------

From release 1.4 the host can clear ``err_frame`` with a configuration beat
of target 10 whose value bit 0 is 1, at the edge that accepts it, without a
reset that would also clear the control register and the coil map. The
interface document gives the rule. The change is made as a metal-only ECO on
1.3's routed layout, with spare cells alone, so that the chip's base layers
and its upper masks need not be made again.

The change lives in ``eco/eco1/`` as patches to 1.3's files: the
specification, the model and case generator, the testbench and its runs, and
the RTL, applied in that order. ``make eco1-source`` copies 1.3's files to
``build/eco1/src`` and applies them, and a patch that no longer applies stops
the build. The locked testbench and cases under ``tb/`` and ``tests/`` stay
1.3's.

The ECO is a chain of make stages on 1.3's final layout from the base build,
and nothing in it is edited by hand.

======================= ===================================================
Stage                   Work
======================= ===================================================
``eco1-synth``          The patched copy is synthesized with 1.3's
                        unchanged synthesis script.
``eco1-compare``        The new netlist is compared with 1.3's outside the
                        cone of the ``err_frame`` register, and the ECO
                        stops on any difference of function there.
``eco1-patch``          The difference of the register's next state is
                        found and mapped onto free spares.
``eco1`` (edit)         The spares and one pin of the base layout are
                        rewired, and every net that gains or loses a pin
                        loses its wiring.
``eco1`` (route)        Those nets are routed on Metal1 to Metal3 in a
                        scratch session, with every other net held.
``eco1`` (final)        Their wiring is spliced into the edited DEF, and the
                        final DEF, netlist, parasitics and GDS are written.
======================= ===================================================

Synthesis is flat, and it draws its random logic anew after any change of
function. The new netlist therefore differs from 1.3's in the gates of many
cones far from the change (3260 of 21,504 register, memory and output
inputs), while every one of them computes what it did. The comparison holds
the structure as a figure and judges the function: both netlists, with the
``err_frame`` register's input cut into a port, must be proved equal
register by register by the equivalence tool. A changed cone elsewhere, or
a point the proof leaves open, stops the ECO, since the sign-off's
equivalence of the final netlist with the new synthesis would fail there.

The patch script tabulates the register's old and new next state over the
registers and ports of both cones (11 of them) and asks for the smallest
patch first: a gate on the feedback term, so that the old logic, with the
register's own output gated, gives the new next state. Here the old next
state is ``offend | err_frame`` and the new one ``offend | (err_frame &
!clear)``, so the script gates the one pin where ``err_frame`` enters the old
cone and replaces no gate. The clear is one product of eight literals
(``in_valid``, ``in_ready``, ``in_data[33]``, ``in_data[31]``, ``!in_data[30]``,
``in_data[29]``, ``!in_data[28]`` and ``in_data[0]``). The type's bit 32
and the line state drop out, because a beat that offends sets the register
whatever the gate gives. The layout already has ``in_valid & in_ready & in_data[33]`` as a
net of the old cone, which the patch taps. The rest becomes six spares:
two NAND, two NOR, an inverter and an AOI. A change that is no gate on the
feedback, or whose gate is no single product, stops the script, to be mapped
by hand. Before it writes the edit, the script evaluates the patched cone of
the layout on every row of the table against the new netlist.

Each patch gate goes to the free spare of its kind with the least wire to
its drivers and loads, the places of the patch's own nets following the
spares already chosen. Among spares within 5% of the best, the one nearest
the register's feedback pin is taken, since the new paths end there. The
input taps are the nets behind each port's buffer chain, so that the hold
delay of the port's own path also lies on the new path.

The edit rewires only the spares' pins and the feedback pin. The used spares
lose their tie connections and keep their cells, places and ``dont_touch``.
No cell is added, removed, moved or resized, filler, taps and antenna diodes
included, and the stage stops if one is. A net that gains or loses a pin is
routed again whole, so it must have no wire on a held layer, and the stage
stops if it has.

The router moves neighbours and clock trunks in an incremental route of a
routed database, whatever their wire type. The changed nets are therefore
routed in a scratch session built from the edited DEF, in which every other
net's wiring is held as special wiring of that net. Only the changed nets'
wiring leaves the session, and a script splices it into the edited DEF,
keeping every other line. The held masks are fixed before the first route:
TopMetal1, TopVia1, Metal5, Via4, Metal4 and Via3, so that only Metal1 to
Metal3 with Via1 and Via2 may change. No layer had to be released.

The ECO's own sign-off configuration, ``signoff/hussar_eca_eco1.toml``,
includes the same locked limits, judges the patched RTL and testbench, and
holds the layout to 1.3's with its ``[frozen]`` table (ports, pins, pin
order, outline, clock tree and base layers, with the held masks) and its own
goals: no cell added, removed, moved or resized, and at most 20 nets routed
again. The patch changes 16 nets, and the ceiling leaves room for two spare
buffers of timing repair.

Speed grade 166
---------------

Release 1.5 adds a faster part beside the 140 MHz one: release 1.4's
function, 1.3 with late change 1, hardened again at a 6.0 ns clock
(166.7 MHz). Release 1.4 stays as it was released. The grade keeps the die,
the ports, the pins and their order and the TopMetal1 straps of release 1.0,
so the chip places either part in the same hole on the same grid and only
re-times it. The window stays at ``W = 3``, and throughput, modes, scan,
spares and reset tree are those of 1.3.

The uncertainty (0.2 ns for setup, 0.05 ns for hold), the 5% derate and the
port budgets stay. The inputs get 2.9 ns and the outputs 3.6 ns from the mean
register clock arrival, as they are the demodulator's clock-to-output and
the acquisition buffer's setup, which do not shrink with the period. That
leaves about 2.8 ns from a west pin into its register and 2.2 ns of
clock-to-output and wire out of an output register. Memory reads keep 1.3's
clock offset of about 0.82 ns at slow, which leaves them about 0.7 ns, and the
mean register insertion stays within 0.1 ns of 1.3's 1.883 ns at slow and
0.836 ns at fast, so that the chip changes nothing in its clock tree.

The RTL gets three stages, each in every configuration, so the latency rises
from 37 to 40 edges at ``W = 3`` against the bound of 48:

====================== ===================================================
Unit                   New stage
====================== ===================================================
Calibration, mixing    The product sums get a register between the
                       partial products and the final adder. The base and
                       both products, with their signs, are compressed by
                       three levels of full adders to a sum and a carry
                       word, which are registered. The next stage adds
                       them, and the last one rounds and saturates as
                       before. The items beside the arithmetic get the
                       same stage, and calibration still requests the
                       mixing table two stages ahead of its item.
Interpolation          The axial step ``previous - current`` is split at
                       bit 12. The low half and its borrow are registered
                       with the high halves, and the next stage finishes
                       the subtraction. The back delays the axial weight
                       and its controls by one more edge to match.
====================== ===================================================

The baseline's worst placed path kept about 0.25 ns, so it got no stage.
A fourth stage, a register for the calibration's operands behind its table
mux, cut the path from the memory's read registers, but its copies crowded
the corner of the calibration memory where the datapath turns into the gap,
and global routing overflowed there (run 030). So one edge of the four that
the grade may spend is left. In the latency
budget above, calibration and mixing now take 4 and 5 edges and
interpolation 8, so the front places a header on the internal stream 14
edges after the last sample and the total is ``2W + 34``.

Built at 6.0 ns with 1.3's settings alone, 1.4's RTL routed with only
0.07 ns of setup left (run 027), without room for the kit's own Liberty
revision, which takes about 0.22 ns from every path of the hand-off views.
So the grade's layout differs from 1.3's in four stage scripts:

- The placed and clock-tree stages repair setup to 0.3 ns past zero, and
  the repair on extracted wires to 0.45 ns. The flow's own extraction reads
  the long nets from the calibration memory's read registers about 0.2 ns
  better than the sign-off's, and the kit's Liberty takes another 0.2 ns.
- The clock tree has a strong buffer at its root and leaf clusters of six
  sinks, which keep its mean register insertion within 0.1 ns of 1.3's. With
  the root that the tree builder picked in one build, every clock pin came
  0.45 ns later.
- The scan stitch ends each chain on the free flop nearest its ``scan_out``
  pin, which is mostly a spare flop fixed on the spare grid, so that no
  output of mode ``func`` depends on where the walk of the rows ends. The
  stage stops if the fix-up of copied flops moves a chosen tail.
- The framing decode and the ``err_frame`` register stand beside the west
  pins, where placement puts them, and the register's output runs across the
  die to its east pin as a buffered route built by the repair. The run
  record times it with both Liberty revisions.

The grade is built in a tree of its own (``grade166/grade166.mk``).
``make g166-source`` copies the repository's build files to
``build/g166/src``, lays 1.4's patched copy over them and then the grade's own
files from ``grade166/``: its RTL modules, its stage scripts and its
functional constraints. The tree's own make rules, which are 1.3's, then
build the grade in ``build/g166/build``, so every stage of the grade runs 1.3's
scripts except those that the grade replaces, and ``diff`` of a file in
``grade166/`` against 1.4's patched copy shows each change. A change to one
of 1.3's files therefore reaches the grade too, unless the grade replaces
that file, whose own copy must then take the change.

The grade's testbench is 1.4's: the locked testbench and cases with late
change 1's patches, which are locked too. The grade is signed off in its own
configuration, ``signoff/hussar_eca_166.toml``, with its own locked limits,
a ``[frozen]`` table against release 1.0's start view and 1.3's outline
goals, and ``make signoff`` signs it off beside the other two parts.

Derivative C128
---------------

Release 1.6 adds a derivative for 128-coil, four-frequency probes beside the
64-coil parts: release 1.4's function on lines of 512 channels, hardened at
140 MHz on the kit's 512-word memories in an outline of its own. Releases 1.3,
1.4 and 1.5 stay as they were released. Everything that this section does not
name is 1.4's: the beat format, the stages and their arithmetic, ``W = 3``,
the clock, modes, uncertainty, derate, port budgets, scan, clock gating,
spares and reset tree.

Function
~~~~~~~~

A line is a header and 512 samples, channel ``4*m + f`` for coil ``m`` from
0 to 127, one line every 513 cycles. A configuration beat's index gets a
ninth bit from beat bit 19, which 1.4 ignored, so a host of the 64-coil part
must send 0 there (interface, section Configuration). The coil map has 128
seven-bit entries, and a map write with an index of 128 or more changes
nothing. The baseline and interpolation clamp at coil 127, and framing closes
a line at its 512th sample.

The RTL changes widths, not structure. The package derives the coil, position
and bank word widths from ``COILS = 128``, and one function, ``beat_index``,
decodes the nine-bit index for every unit. The ingress counts 512 samples and
sizes its model of the reorder's backlog from the package, at most 2068 items
in 12 bits against 1044 items in 11 bits on the 64-coil parts (section Release
1.8). The line buffers keep two lines in slots of 256 words with 1.3's
schedule. The one new circuit is the coil map read. The position counter now
selects one of 128 entries for the table address ``4*map[g] + f`` and the
reorder read, and a seven-level decode from the counter would sit in front of
896 register bits. So two one-hot select registers (8 and 16 bits) move with
the position, and the map is read through their AND, with no decode between
the counter and the map. An assertion holds the selects to the position.

The latency stays 37 edges at ``W = 3`` (bound 48), since the look-ahead
counts coils, not channels, and every run measures the same figure.

Memories and clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~

The eight memories keep 1.3's instance names and uses. Calibration, mixing
and the four line buffers take RM_IHPSG13_1P_512x64_c2_bm_bist
(784.48 x 191.34 um), and the high-pass state takes
RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um), 1.20 mm2 in all against
0.75 mm2. The wrappers register the read data at once at the macro pins, as
in 1.3.

The 512-word macros are slower. At slow their clock to read data is 6.42 to
6.70 ns over the Liberty's loads, 6.74 to 7.03 ns with the derate, against
5.15 to 5.43 ns for the 256-word ones. With 1.3's offset of 0.82 ns, a
high-pass state read would keep about 0.31 ns, of which the kit's own
Liberty revision takes 0.2 ns, on a path with no logic to repair. So the
clock tree is asked for a memory offset of 1.05 ns and gives 1.03 ns at slow
(run 038), and the project's clock check plans 1.0 ns. The reads then keep
0.59 to 0.80 ns with the kit's Liberty. Address, data and
enables still have about 4.6 ns from their flops, and hold at the memory
inputs gains from the offset. The clock tree has the grade's strong root
buffer, and setup is repaired 0.3 ns past zero at the clock tree stage for
the kit's Liberty revision.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows 1.0's rule on 1.3's grid: a 2:1 die of whole units of 63
sites by 4 rows, three free rows south and north, and equal whole-site
margins of at least 10 sites west and east, chosen for 53.0% starting
utilization with the cells of the first synthesis of the frozen RTL,
without spares, and the memories. The first synthesis gave 34,600 cells and
592,687 um2 (run 035). At 87 units (2630.88 x 1315.44 um, 3.46 mm2) margins of
12 sites give a core of 2619.36 x 1292.76 um and 53.00%, and 88 units stay
under 52% with any margin. The floorplan stops on any other core.

A row of this core holds three memories, so the first placement compared
1.3's four rows, scaled, with three rows in the order of the data flow (run
036). Both routed with more than 0.5 ns of setup left and the same wire
length, but the three rows began global routing with three times the
overflow, around the high-pass memories in the middle row, and lost
0.12 to 0.17 ns in calibration and mixing. We kept 1.3's four rows:

====================== ===================================================
Row                    Memories
====================== ===================================================
North edge             LB1 and LB2, LB2 against the east edge, R0
Spine, upper           HPQ west, LB3 east, MX
Spine, lower           CAL west, HPI east, R0
South edge             LB0 against the west edge, MIX 40 um east of it, MX
====================== ===================================================

The spine gap is now 1050 um wide and the logic bands 185 um tall. Pins,
halos, the 20 um spine gap, the power grid and the signal layers are 1.3's.

Spares and reset tree
~~~~~~~~~~~~~~~~~~~~~

The spare rule is 1.3's, every kind within 100 um of every row position, and
gives 169 clusters (157 on the grid) on the larger core. The reset tree is
built by 1.3's rule. In run 038 it served 1506 sinks, 512 of them the new coil
map bits, with three levels of six branches below the root, 259 buffers and
every sink at depth 4.

Build
~~~~~

The derivative is built in a tree of its own (``c128/c128.mk``).
``make c128-source`` copies the repository's build files to
``build/c128/src``, lays 1.4's patched copy over them, applies the
derivative's two patches (the interface, then the model, case generators and
testbench), and lays the derivative's own RTL modules, stage scripts and
checks from ``c128/`` over that. It renames the top to ``hussar_eca_c128`` in
the flow, hand-off and equivalence scripts and the testbenches, and the
memory cells in every script, and makes the cases with the derivative's
model. The tree's own make rules then build the derivative in
``build/c128/build``.

Late change 2
-------------

From release 1.7 a configuration beat of target 11 sets an output gain
``2^s`` (value bits 2:0, reset 0), and every sample of an output line leaves
as ``sat16(I * 2^s)`` and ``sat16(Q * 2^s)``. Headers and echoes leave
unchanged, and ``s`` = 0 gives 1.4's output bit for bit. The gain is a field
of line ``k`` like the interpolation enable, so it first applies to output
line ``k-1``, behind its own echo. The interface document gives the rule
(section Output gain).

The change is made on 1.4's routed layout. The gain needs two 16-bit
shifters of three stages with saturation, about 260 cells by the new
synthesis, while the spare clusters within 100 um of the egress hold 8
multiplexers and 120 spare cells in all. So it cannot be metal-only: the ECO
places new cells in free sites of 1.4's layout and routes on Metal1 to
Metal5. The pins, the outline and the TopMetal1 straps stay as they are.
The patches live in ``eco/eco2/`` and apply over late change 1's copy, and
the layout steps are the scripts in ``eco/layout/``. The grade and the
derivative have no output gain, and a write to target 11 changes nothing on
them.

RTL
~~~

The echo of a target-11 beat already leaves between output lines ``k-2`` and
``k-1``. So the gain register sits in the egress and loads ``s`` from the
echo on ``result_beat`` at the edge that pushes it into the output register
or the buffer. The shifters act on ``result_beat`` itself, ahead of both the
output register's multiplexer and the buffer entries, because a sample goes
straight from ``result_beat`` into ``out_data`` whenever the output register
is free and the buffer empty. No stage is added, so the latency stays 37 and
the line 257 cycles. Each bit of ``s`` selects one stage of 16 multiplexers
in a lane, so the register has one copy for each lane, each with its reset,
and no bit drives more than the fanout limit. A stage that would shift a bit
other than the sign out of the top saturates the lane to the sign of its
input, so the sign bits of both lanes need no logic.

ECO stages
~~~~~~~~~~

======================= ===================================================
Stage                   Work
======================= ===================================================
``eco2-synth``          The patched copy is synthesized with the unchanged
                        synthesis script.
``eco2-compare``        The new netlist must equal 1.4's outside the cones
                        of the output register, the buffer entries and the
                        gain register, register by register, or the ECO
                        stops. Registers that only the new netlist has
                        must be the gain register's.
``eco2-patch``          The new logic is taken from the new synthesis, the
                        pins it takes over in 1.4's netlist are found, and
                        spare flops are chosen for the gain.
``eco2`` (edit)         New cells are placed in free sites with every start
                        cell held, the new paths are repaired on new cells,
                        and the nets to route again lose their wiring.
``eco2`` (route)        Those nets are routed on Metal1 to Metal5 in a
                        scratch session, with every other net held.
``eco2`` (final)        Their wiring is spliced into the edited DEF, and the
                        final DEF, netlist, parasitics and GDS are written.
======================= ===================================================

The patch takes from the new netlist the logic in front of the buffer
entries' data inputs, which is the gained beat, and in front of the gain
register, back to the registers that feed it: the result beat, its valid,
``advance`` and the gain register itself. These names exist in 1.4's routed
netlist, so the new logic hangs on the same nets there. The gained beat then
takes over every pin of 1.4's layout that the result beat drove in the
egress: the three entries' data inputs and the one input of the output
multiplexer, for each of 30 bits. The script checks that each such
multiplexer input reaches only its own output register. The sign bits and
the type bits of the gained beat are the result beat's, as synthesis found,
and keep their wiring. Scan inputs stay where they are. No gate of 1.4 is
replaced, so none is removed.

The gain flops are the six free spare flops nearest the egress, all within
100 um of its registers. They are already clock sinks, balanced and on the
chains, so no chain changes length. Each is renamed after its register, so
that the sign-off's comparisons pair it by name, and the record of used
spares keeps both names. A used flop's data and reset inputs leave their
ties. The reset tree's leaves beside the egress already drive 8 pins, and
the free ones lie 200 to 700 um away, where a first layout put one reset
arrival 34 ps past the tree's latest at fast. The gain flops therefore get a
new leaf buffer of the tree's own leaf cell, on the nearest net of the level
above, which drives 5 leaves and takes a sixth.

The edit creates the new cells at the mean place of the pins they connect,
relaxed over the new nets, takes out the fill within 40 um of them, holds
every start cell and legalizes the new cells into the free sites. The new
paths are then timed on placement wires and repaired with every start cell
and start net marked ``dont_touch``, so that only new cells are sized and
only new nets buffered, 0.3 ns past zero, since routing round held nets
adds to them. Fill goes back into the sites left free. The stage stops if a
start cell moved, changed or went missing.

A new cell shorts to another net's Metal1 or Via1 over it, and one under
Metal2 may find no way up from its pins. So the nets to route again are the
patch's nets and every net with Metal1, Via1 or Metal2 over a new cell or
within a micron of it. Legalization moved no start cell, so no net of a
moved cell is among them. The route holds every other net as special wiring,
as late change 1's does. If it ends with a fault against a held net, that
net is let go and the route runs again, at most twice. The first layout let
go one net, at a new pin beside the egress. The TopMetal1 straps and the
supply grid are not touched.

The ECO's own configuration, ``signoff/hussar_eca_eco2.toml``, includes the
same locked limits and holds ports, pins, pin order, outline and the
TopMetal1 layers to 1.4's final layout. Its goals and the ECO's record
(``make eco2-record``) hold the rest: cells added, none removed, no start
cell moved or resized (the rule allows 1%), the clock tree, reset tree, tie
cells and unused spares in place and size, and every net whose wiring
changed on the list of nets routed again.

Release 1.8
-----------

Release 1.8 repairs three faults in every part that has been laid out and
lays out all three parts anew from synthesis. It adds no function. The test
plan gives the check of each repair.

Latency after lines without samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To start full lines exactly two edges after their last sample, the ingress
models the reorder as a server of one item a cycle and keeps the items that
it still owes in ``backlog`` (``eca_ingress``): a header and a position for
each channel of a line, and an echo for each configuration beat. The reorder
can owe at most the rest of the line it reads, a closed line in each of the
other three line records and a full queue of echoes, which is
``4*(LINE_SAMPLES+1) + QUEUE_DEPTH``. That is 1044 items on lines of 256
samples and 2068 on C128's lines of 512, so the count takes 11 bits in the
64-coil parts and 12 in C128, from the package's sizes, and its issued-late
sum one bit more.

Up to release 1.7 the count had 10 bits (11 in C128). It wrapped when three
lines cut short by their next header were counted with echoes behind the
last of them, and the ingress then took the last sample of the next full
line while the reorder still owed those echoes and the end of the cut line.
That line and every one after it left one edge late for each echo, 49 edges
instead of 37 with twelve echoes.

Table memories through reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enables of the calibration and mixing tables and of their clock gates
take the reset only at a rising edge (section Clocks, reset and test). Up to
release 1.7 they were formed from ``advance`` and the two valid bits, which
cleared as soon as ``rst_n`` fell, so about one reset in nine during table
traffic cut the macro's setup or hold. The grade makes the same change in its
own calibration and mixing, where ``total_valid`` follows the partial stage,
and so does C128. Synthesis keeps ``rst_clocked_n``, ``table_advance`` and
both valid bits in every part.

Scan enable
~~~~~~~~~~~

Up to release 1.7 mode ``shift`` held ``scan_en`` at 1, so in neither mode
was its net to the scan flops, the clock gates' test enables and the memory
wrappers a timing path. From release 1.8 mode ``shift`` times it with the
shift budget (section Clocks, reset and test), at slow and at fast.

New layouts
~~~~~~~~~~~

The repairs change the RTL and constraints of every part, so each part is
laid out whole from its own synthesis, in a tree of its own, and signed off
in its own configuration. ``make signoff`` runs the three.

========= ========================== ============================================ ================================
Part      Tree                       Sources and flow                             Sign-off configuration
========= ========================== ============================================ ================================
140 MHz   ``p140/p140.mk``,          late change 2's patched copy, which is 1.3's ``signoff/hussar_eca.toml``
          ``build/p140/src``         sources with late changes 1 and 2, with
                                     1.3's flow, constraints and outline at
                                     7.14 ns
Grade 166 ``grade166/grade166.mk``,  1.4's patched copy with the grade's files,   ``signoff/hussar_eca_166.toml``
          ``build/g166/src``         at 6.0 ns (section Speed grade 166)
C128      ``c128/c128.mk``,          1.4's patched copy with the derivative's     ``signoff/hussar_eca_c128.toml``
          ``build/c128/src``         patches and files (section Derivative C128)
========= ========================== ============================================ ================================

The 140 MHz part is no ECO in this release. Its configuration holds release
1.0's outline, pins, pin order and TopMetal1 straps with the ``[frozen]``
table, plants 1.3's floorplan, layout, scan and reset faults on its tree, and
adds the eight faults of the output gain (``p140/faults``). The patches in
``eco/eco1`` and ``eco/eco2`` still make its sources.

The ECO stages of releases 1.4 and 1.7 stay in the tree with their layout
scripts and configurations (``eco/``, ``signoff/hussar_eca_eco1.toml`` and
``signoff/hussar_eca_eco2.toml``), but neither ``make signoff`` nor the
landing checks build them. They work on 1.3's and 1.4's routed layouts and
run at release 1.7's commit ``7db4ae0``. The checks that held 1.3's and the
grade's sources to the commits of releases 1.4 and 1.5 are dropped, since
the repairs change those sources.

The landing checks run the 140 MHz part's function checks and stall sweeps,
its flow through global placement with the equivalence proof, the early
sign-off run and the planted flow faults in its tree, the function checks of
the grade and of C128, and the table memory testbench on all three trees.

Hierarchy
---------

The block is hardened flat, so its sign-off timing is already flat and no
timing script across levels is needed.
