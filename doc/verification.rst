Hussar-ECA verification
=======================

The engine is verified by one self-checking testbench that drives
``hussar_eca`` from prepared case files and compares every output beat, bit for
bit and in order, with the beats that a reference model says must leave. The
model and the case generator are written in plain Python from the interface
specification alone, and the testbench never looks inside the design. Each
run is chosen with ``+test=NAME``.

Reference model
---------------

``model/hussar_eca_model.py`` follows the interface specification stage by
stage: framing, the configuration queue, reorder with short-line zeros,
calibration, mixing, high-pass, baseline and interpolation. It takes the
accepted input beats with the reset points between them and returns, for each
reset segment, the output beats in the order they must leave. It knows nothing
of cycles. A segment that a reset cuts off therefore gives everything that
would have left without the reset, and the testbench checks a prefix of it.

The model takes ``W`` from ``WINDOW_COILS`` in the package ``eca_pkg`` and
stops with an error if it cannot find it. It also stops when a stage is
enabled before all 256 entries of each of its fields were written, so that no
case depends on what a memory held at power-up. Its built-in checks (worked
figures from the specification: rounding ties, saturation, the 90 degree
calibration example, partner mixing, the high-pass first-line load, the
clamped window at coil 0, zero fractions, echo order, short lines, tables
kept through reset) run with ``make model-selftest``.

Case files
----------

``model/gen_cases.py`` builds every run from fixed seeds, runs the model and
writes four files per run into ``tests/cases``: the input beats with their
idle cycles, reset points and framing marks, the expected output beats, the
``out_ready`` drops, and a small table of counts and options. Its opening
comment gives the word layout. The files are committed, and ``make cases``
writes them again. The testbench refuses files made for another ``W``.

Testbench
---------

``tb/hussar_eca_tb.sv`` works on the falling edge of the clock. There the
design's outputs are settled, and every transfer decided then happens at the
next rising edge, so the testbench knows the edge at which each beat moves.
It checks the following.

============================== =================================================
Check                          Rule
============================== =================================================
Output beats                   equal to the expected list, bit for bit, and no
                               beat beyond it within 800 cycles after the last
Output hold                    ``out_valid`` and ``out_data`` unchanged while a
                               beat waits for ``out_ready``
``err_frame``                  0 until the edge that accepts the first framing
                               error, 1 from that edge on, 0 again from reset
Reset                          ``in_ready``, ``out_valid`` and ``err_frame`` low
                               while ``rst_n`` is low, ``in_ready`` and
                               ``out_valid`` low after the first and second
                               rising edge after ``rst_n`` rises, ``in_ready``
                               high after the third
Reset in test mode             with ``test_mode`` high, ``in_ready`` high and
                               ``out_valid`` low after the first rising edge
                               after ``rst_n`` rises
Early output                   the header of output line ``n`` only after input
                               line ``n+1`` has closed
Latency                        the same in every measured line of a run, and at
                               most ``42 + 2*W``
``in_ready``                   high throughout the back-to-back lines of the
                               ``workload`` run
Watchdog                       fails after 4,000 cycles without a transfer, or
                               at the run's cycle limit
============================== =================================================

While no beat is offered, ``in_data`` carries noise, and while ``in_ready`` is
low the testbench offers noise with ``in_valid`` toggling. No transfer can take
place then, so a correct design ignores it.

A run prints ``FIGURE latency_cycles``, ``FIGURE window_coils`` and ``FIGURE
cycles``, and the ``workload`` run also prints ``FIGURE line_cycles``. It ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error`` at the first fault,
which is reported with its edge, the expected and the received beat, and the
output line and position.

Latency and line cycles
~~~~~~~~~~~~~~~~~~~~~~~

The latency of output line ``n`` is counted from the rising edge that accepts
the 256th sample of input line ``n+1`` to the first rising edge at which
``out_valid`` is high with the header of line ``n`` on ``out_data``. It is
measured only where line ``n+1`` is full, and only while ``out_ready`` has
stayed high since the last reset. In runs that drop ``out_ready``, the first
drop comes after at least two measured lines.

A short line still leaves as 257 beats. The latency is measured all the same
for the full line that follows it with no input gap, because the
specification defines it for every full line ``n+1``. The ``clear`` run of
each part measures it after runs of lines without samples (section Release
1.8).

``line_cycles`` is the largest gap, in rising edges, between the first
appearance of two successive output headers in the ``workload`` run, from the
third header on. The run fails unless it is exactly 257.

Runs
----

================ ==================================================================
Run              Content
================ ==================================================================
``workload``     All tables written, every stage on, a permuted coil map, non-zero
                 fractions and 12 full lines back to back with no gap. Prints
                 ``line_cycles`` and fails if ``in_ready`` falls during the lines
                 (DR8).
``stalls``       Every stage on, a coil map with repeats and 14 lines. One-cycle
                 ``in_valid`` gaps at every even sample, then every odd one, then
                 every third sample at each offset, then at random. Configuration
                 beats between lines in counts of one to three. After the third
                 output header, ``out_ready`` drops of one to three cycles every
                 few beats and at each output line boundary, and one drop of 700
                 cycles that fills the input buffer (DR1, DR2).
``config``       Tables written, all stages off, then 23 lines in which each stage
                 enable and the high-pass shift change both between and inside
                 lines, a calibration gain and a mixing coefficient and single
                 map entries change between and inside lines, a burst of 24
                 table writes and a full 64-entry coil map load inside a line,
                 and 40 beats between two lines with map writes at index 64 and
                 above, map values with bits 15:6 set, targets 10 and 15, a
                 control write with ignored bits, and two writes of one field for
                 one line. ``out_ready`` stays high, so every line gives a
                 latency figure (DR1, DR3, DR4).
``framing``      With an empty engine and then with every stage on: full lines,
                 a reversed coil map followed by two short lines (100 and 37
                 samples in the first segment, 100 and 201 in the second), so that
                 each short line sits in a slot that held a full line, a long
                 line, an empty line, six empty lines right behind a full line
                 (which fill all four line records while reorder still reads the
                 full line, so ``in_ready`` must hold the next header back),
                 type 3 beats between and inside lines,
                 samples before the first header, and configuration beats inside
                 lines that a header later cuts short, including beats after the
                 100th sample and just before the cutting header. The first
                 segment's first error is a short line, the second's a stray
                 sample (DR7, DR11).
``reset``        Tables, map and control written, a type 3 beat, then a reset at
                 the minimum of two rising edges in the middle of the seventh
                 line. Stray samples follow in the first cycle that ``in_ready``
                 allows, then stages are enabled again without rewriting the
                 tables. A second reset comes while ``out_ready`` is held low
                 with a beat waiting. Each segment is compared with a fresh model
                 run that keeps the tables.
``index``        Calibration and mixing tables at unity and zero except channels
                 0 and 20 to 23, ``map[0] = 5`` and calibration and mixing on.
                 The generator checks that output position 0 follows channel 20
                 and that a lookup by position would differ (DR10).
``soak1``,       Random lines (full, short, long, empty), random configuration
``soak2``        beats between and inside lines, stray samples and type 3 beats,
                 random input gaps and idle stretches, and a random ``out_ready``
                 after the third output header with two long drops.
``testmode``     ``test_mode`` high throughout, with the high-pass, baseline and
                 interpolation on, checking that functional traffic is
                 unchanged when the reset synchronizer is bypassed. A second
                 segment follows a reset of the minimum two edges, with its first
                 beat offered at the first edge that ``in_ready`` allows.
``phases``       Not among the nine runs of the design description, but an extra
                 run of the same testbench (below). Every stage on and 44 lines.
                 Over seven lines back to back, ``out_ready`` drops of 1, 2 and 3
                 cycles every second output beat stall the pipeline for exactly
                 that long, once at each of the 257 beats of a line for each
                 length (257 is prime, so the sweep covers every pair). Then one
                 drop of 420 cycles inside a line, table and coil-map writes at
                 eight line boundaries with drops around the echoes, and short
                 lines of 1 to 7 samples among full ones with drops between them
                 (DR12).
``phases2``      An extra run as well. The opening of ``phases`` (tables, map and
                 the first twelve lines) with its drops, then the same sweep one
                 line later than in ``phases``.
``phases3``      As ``phases2``, with the sweep two lines later than in
                 ``phases``.
``phases4``      As ``phases2``, with the sweep four lines later than in
                 ``phases``.
================ ==================================================================

The four ``phases`` runs are written by ``model/gen_phases.py`` (``make
phases-cases``). They stand in the sign-off configuration as an extra bench,
so the sign-off's coverage and mutant checks use them but its ``bench`` check
and a release run do not, and ``make ci`` runs each of them with ``make
bench-one``. A drop of ``n`` cycles stalls the pipeline for ``n`` cycles only
while the egress buffer stays full, which it does while results come every
cycle. From an empty buffer the first two cycles of a drop are absorbed.

One sweep is enough for the calibration, mixing and high-pass memories, but
not for the line buffers. Three high-pass lines rotate over banks 1 to 3 and
two baselined lines alternate over banks 1 and 2, and a pair toggle gives the
high-pass reads one cycle of each pair and the baselined reads the other.
Because a line has 257 beats, the toggle meets each position in the other
cycle of the pair on the next line, so a sweep with a drop every second beat
stalls in the same cycle of the pair all the way through. In ``phases`` that
is the cycle right after the high-pass reads are issued. ``phases3`` and
``phases4`` move the sweep by two and four lines, which gives every length and
position the other two high-pass rotations. ``phases2`` moves it by one line
and stalls after the baselined reads instead. One sweep covers those, because
the baselined slot and the cycle of the pair both follow the line parity. The
toggle counts every advancing edge, bubbles included, so the later runs repeat
the opening of ``phases`` beat for beat, drops included. The generator stops if
an opening differs, or if some length and position does not get all three
high-pass rotations and the other parity.

A probe that printed ``advance``, the pair toggle, the bank rotation and the
memory accesses at every edge (not committed, since the testbench does not
look inside the design) counted 771 stalls in each sweep, 257 of each length,
each after two advancing edges and as long as its drop. The calibration,
mixing and high-pass memories have a word waiting through a stall at all 256
sample positions for each length in ``phases`` alone. For the banks, a read is
counted by its position and the slot of its own stream (the line slot for
``u_lb0_ram``, the high-pass rotation or the baselined slot for the others),
over lines back to back. The table gives the reads that have a stall of 1, 2
and 3 cycles with the word waiting.

============= ============ ===================== =====================
Bank          Reads        ``phases`` (1, 2, 3)   all four runs
============= ============ ===================== =====================
``u_lb0_ram`` 256          130, 129, 129          256, 256, 256
``u_lb1_ram`` 634          173, 176, 176          634, 634, 634
``u_lb2_ram`` 634          181, 178, 181          634, 634, 634
``u_lb3_ram`` 508          177, 176, 176          508, 508, 508
============= ============ ===================== =====================

Counted by position alone, as before, ``phases`` reached about 68% of the
positions of banks 1 to 3, and the four runs reach all 257 but one position of
``u_lb1_ram`` for stalls of 1 and 3 cycles, which is read only in lines after
an input gap or an echo (see Not covered). Each later run has 780 drops and
takes 0.1 s.

Running
-------

The targets are in ``tb/tb.mk`` and run from the repository root.

================================ ==================================================
Command                          Action
================================ ==================================================
``make cases``                   writes ``tests/cases`` again from the model
``make model-selftest``          runs the model's own checks
``make bench``                   builds the testbench with Verilator in
                                 ``build/verif/tb`` and runs every run, ending
                                 with ``N passed, N failed``
``make bench-one TEST=name``     builds if needed and runs one run
``make phases-cases``            writes the four ``phases`` runs again from the
                                 model
``make wrapper-bench``           runs the memory wrapper testbench in its four
                                 configurations
``make wrapper-bench-fault``     checks that the release 1.1 wrapper fails it
``make scan-check``              traces and shifts the scan chains of
                                 ``SCAN_NETLIST``
``make scan-check-faults``       checks that a netlist copy with a cut chain,
                                 and one with a flop held out of shift, both fail
``make xcheck``                  runs the reset check from unknown state on the
                                 RTL and on ``XCHECK_NETLIST``
``make xcheck-fault``            checks that a netlist copy without the reset of
                                 ``err_frame`` fails
================================ ==================================================

The RTL list comes from ``design.json`` (``files`` and ``inc``). The SRAM
macros use the kit's Verilog models with ``FUNCTIONAL`` defined, read where
they lie in the PDK, and the clock gate cell uses the small behavioral model
in ``tb/cells``. Verilator starts every unknown value at random
(``--x-initial unique`` with ``+verilator+rand+reset+2``), as the gate-level
runs do, and ``TB_SEED`` picks the seed. A run counts as passed when its last
line, not counting the simulator's own closing lines that begin with ``-``, is
``BENCH PASS`` and nothing before it reports an error. Its log is in
``build/verif/tb/NAME.log``.

Both ``SCAN_NETLIST`` and ``XCHECK_NETLIST`` default to the final netlist,
``build/flow/final.v``. Any stitched netlist can be given instead, such as
``build/flow/8_place_detail.v``.

Memory wrappers
---------------

The memory wrappers get a testbench of their own, ``tb/wrappers/eca_sram_tb.sv``,
because the delivery rule of a read word is easier to drive to its corners at
the wrapper than through the pipeline. It is written from the rule in the
plan (section Memories): a word read at one advancing edge is in the read
register from the next advancing edge until the one after, with writes at the
read's edge or later not seen in it. A reference memory and that rule give
the expected word, and the bench compares ``read_data`` in every cycle in
which the rule fixes it. ``make wrapper-bench`` runs it on the kit's SRAM
models in four configurations: the single-port wrapper with and without the
hold (bank 0 runs without it) and the two-port wrapper at 24 and 32 bits.

============ ==================================================================
Section      What it drives
============ ==================================================================
sweep        two reads at consecutive advancing edges and a stall of 1 to 5
             cycles starting at every offset from before the first read to
             four edges after the second, with reads continuing after it
long         two words outstanding through stalls of 320 and 305 cycles
writes       single-port writes, full and masked, to the same and another
             address between a read and its take, at the edge that loads the
             word and at the edge that uses it, and reads of the written word
writeback    two-port read and write-back of one address with a stall of 1 to
             4 cycles between them, write-backs during stalls, and a read of
             the address written at the edge before
random       4000 edges of reads, writes, bubbles and stalls of 1 to 60 cycles
============ ==================================================================

``make wrapper-bench-fault`` runs the bench on a copy of the single-port
wrapper with release 1.1's rule, which loads the read register at the edge
after every read, and passes only if the bench reports a mismatch. Both run
in ``make ci``.

Gate-level checks
-----------------

Scan shift
~~~~~~~~~~

``tb/scan/scan_chains.py`` reads the stitched netlist and follows each
``scan_in[i]`` through buffers, delay cells and inverters to the ``SCD`` pin
of a scan flop, then from its ``Q`` to the next ``SCD``, until it reaches
``scan_out[i]``. It fails when a chain is missing, ends nowhere, forks, reaches
another chain's output or passes a flop twice, when any scan flop is left out,
or when the chain lengths differ by more than two. Register clones that the
layout adds take the scan data of their original and load in parallel with it,
so they are counted but are not part of a chain. From release 1.3 the spare
flops are scan flops on the chains like any other, so the shift covers them
too.

The traced lengths then go to ``tb/scan/scan_shift_tb.sv``, which runs the
netlist in Verilator with ``scan_en`` and ``test_mode`` high and ``rst_n``
released, at 25 MHz and with no delays. Every chain gets its own
pseudo-random stream, and the bit driven before rising edge ``t`` must appear
on ``scan_out[i]`` after edge ``t + N - 1``, where ``N`` is the traced length.
256 bits are compared on each chain, so a length one off, a crossed chain or a
flop that does not shift all fail. The cells are modelled from their Liberty
functions by Yosys, the clock gate with the model in ``tb/cells`` and the
memories with the kit's models. Verilator refuses an instance with the same
name as a net, so such instances are renamed in a copy first and a note says
how many.

=========================== ============ ============ ========== ===========
Netlist (release 1.3)       Chains       Lengths      Clones     Result
=========================== ============ ============ ========== ===========
``8_place_detail.v``        8            784 to 785   0          pass
``final.v``                 8            784 to 785   160        pass
``final.v`` copy with one   8            none         160        fails, chain
``SCD`` tied low                                                 4 broken
                                                                 after 392
                                                                 flops
``final.v`` copy with one   8            784 to 785   160        fails, chain
``SCE`` tied low                                                 4 wrong from
                                                                 bit 1
=========================== ============ ============ ========== ===========

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/xcheck/hussar_eca_xcheck_tb.sv`` runs in the four-state simulator (see
the tool notes in ``tools/``) on the kit's own cell models with their UDPs and
no timing, so every register starts at x. The inputs start at x as well. A
quarter period in, ``rst_n`` falls and stays low for two rising edges, the
minimum, and then the first 1500 cycles of the ``framing`` run follow with
``out_ready`` high. From the first rising edge after ``rst_n`` falls, at every
rising and falling edge, ``in_ready``, ``out_valid`` and ``err_frame`` must be
0 or 1, and ``out_data`` must be known whenever ``out_valid`` is high. The
run takes about two seconds on the final netlist.

=============================== ==========================================
Design                          Result
=============================== ==========================================
RTL                             pass, 1034 beats in and 859 out
``final.v``                     pass, 1034 beats in and 859 out
``final.v`` copy with the reset fails at the first rising edge,
of ``err_frame`` tied off       ``err_frame`` unknown
=============================== ==========================================

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off command runs every bench run on the synthesized and the final
netlist, from three random starts and from all ones. The testbench sets every
variable it reads before use, reads no memory that a case has not written,
and judges no output before the first rising edge with ``rst_n`` low, which
is after the asynchronous reset has acted.

The sign-off command's RTL comparison proves every register, output and
memory input of the final netlist equal to the RTL, apart from 79 points in
the product sums, which rest on its random runs (run 014). Up to release 1.0
those random runs started the layout's copies of registers without a reset
from values of their own and reported differences in the first cycles. A copy
and its source agree only from the first edge at which both load, and for a
register behind a clock gate that stays closed during the reset that edge can
come after the reset. Release 1.1 resets every register that the layout may
copy (the plan, section Registers that the layout copies), and the random
runs find no difference. The flow's own equivalence proof of the final
netlist, which checks each copy against its source and then folds it, still
runs in ``make signoff``.

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and requires the runs to catch
26 of 30 over all modules and 14 of 20 in control logic. The runs cover every
counted line and branch of the RTL.

=========================== =========== ===========
Figure                      Before      Now
=========================== =========== ===========
mutants caught, all         26 of 30    28 of 30
mutants caught, control     19 of 20    19 of 20
lines covered               100%        100% (759)
branches covered            100%        100% (296)
=========================== =========== ===========

The reset test in test mode catches the mutant that keeps the synchronizer in
the path with ``test_mode`` high, and the six empty lines of ``framing`` catch
the one that lets a header in while its line record is still taken. The three
mutants that survive change nothing at the ports under any input that the
specification allows.

- ``stream_valid`` stuck at 1 in the position count of ``eca_mixing`` lets the
  position count on empty slots whose stale kind is a sample. Such slots
  exist only after reset or power-up, because reorder fills every empty slot
  with the header kind. The stall flop is low in reset, so at least two of
  those header slots pass before the first beat of the new run, and each sets
  the position back to 0. The position of an empty slot feeds only reads and
  addresses that nothing uses.
- ``base_after_valid[1]`` stuck at 1 in ``eca_line_buffers`` reloads the
  previous baselined word in cycles where no word arrives. Within a line
  every cycle loads a word anyway, so only slots between lines change, and
  interpolation multiplies the previous line there by a weight of 0.
- ``capture_header`` stuck at 1 in ``eca_ingress`` writes the last accepted
  beat into line record ``open_line`` at every edge. ``in_ready`` only lets a
  beat in while that record is free, and the record is read only after a
  header has been written to it and kept there until reorder starts the line.

We compared each of these three with the RTL over three random runs of
300,000 cycles with resets, stalls, short and empty lines and random
configuration, and the port traces were the same.

Late change 1
-------------

Release 1.4 lets the host clear ``err_frame`` with a clear beat (the plan,
section Late change 1). Its model, testbench and runs are patches in
``eco/eco1/`` that make applies to a copy of 1.3's files in
``build/eco1/src``, and the locked testbench and cases of 1.3 stay as they
are. The ECO's sign-off configuration reads the copy, with the design file
``build/eco1/design.json`` naming the copy's files from the repository root.

The patched model marks every clear beat in the case files (bit 43 of an input
word) as it marks an offending beat (bit 42), and the patched testbench moves
its prediction of ``err_frame`` at the edge that accepts either. It keeps every
check of 1.3's testbench and adds these.

============================== =================================================
Check                          Rule
============================== =================================================
``err_frame``                  high after an edge that accepts a beat marked as
                               offending, low after one that accepts a beat
                               marked as a clear, otherwise unchanged, checked
                               at every falling edge
Clear marks                    only on a configuration beat of target 10 with
                               value bit 0 high, and never beside an error mark
Waiting beat                   in runs that ask for it, the beat that waits for
                               ``in_ready`` is offered on ``in_data`` with
                               ``in_valid`` high in some of the waiting cycles,
                               and must not be taken
Counts                         at least the rises, falls after a wait on
                               ``in_ready`` and changes on adjacent edges that
                               the case file asks for
============================== =================================================

Three runs are added, twelve in all. The patched ``model/gen_cases.py``
writes them with ``--only clear``, which ``make eco1-source`` runs in the copy.

================= ==================================================================
Run               Content
================= ==================================================================
``clear``         A clear as the first accepted beat after reset, in a first and in a
                  second segment. Offending and clear beats on consecutive edges in
                  both orders (a type 3 beat, a stray sample and a header that cuts a
                  line), 8 falls right after a rise and 5 rises right after a fall.
                  Target 10 with value bit 0 low, targets 11 to 15, and samples and
                  headers that look like a clear, after an error. Two clears held
                  behind a full configuration queue.
``clear_stalls``  Clears and errors after input gaps, under a random ``out_ready``
                  and three long output stalls. 12 falls after a wait on
                  ``in_ready`` and 20 clears accepted with ``out_ready`` low.
``clear_soak``    Random errors and clears within and between short, long and empty
                  lines, 57 rises and 56 falls.
================= ==================================================================

The twelve runs take under a second of simulation. Three wrong RTLs were run
against them: one that clears an edge late fails all three new runs, one that
ignores value bit 0 fails ``clear`` and ``clear_soak``, and one that clears on
``in_valid`` without ``in_ready`` fails the three new runs and, through the
noise, ``framing``, ``soak1`` and ``soak2``. The first stands in the ECO's
sign-off configuration as the fault ``eco1_clear_late``. The patched model's
self-test covers the clear beat as well.

The ECO's sign-off run 025 gives the patched bench the same figures as 1.3's:
28 of 30 mutants caught over all modules and 19 of 20 in control logic, with
the same three survivors, none in the clear logic, and 100% of lines and
branches. The gate-level runs pass on the new synthesis and on the ECO's
final netlist, and the scan shift and the reset check from an unknown state
pass on the ECO's final netlist. ``make eco1-bench`` runs the patched bench
outside the sign-off.

Speed grade 166
---------------

The grade (the plan, section Speed grade 166) runs 1.4's testbench as it
stands: the locked bench and cases with late change 1's patches, all twelve
runs and the four stall sweeps, with a 6.0 ns clock. The three new stages add
three edges in every configuration, so the latency is 40 where 1.4's is 37,
the same in every run and under the bound of 48. The product sum's new
carry-save stage was compared with 1.4's product sum delayed by one edge over
all four sign settings, on random and corner values (8 million results, none
different), and the split axial step with the whole subtraction on a million
pairs. Neither comparison is part of the build.

Every new stage must hold with the rest of the pipeline while ``advance`` is
low. A checker bound into ``eca_calibration``, ``eca_mixing`` and
``eca_back`` (``grade166/verify/``) records, for each new stage, the slots of
its stream in which it held a valid item across a stalled edge: the header,
the 256 sample positions counted from it, and one slot for every
configuration echo. It also counts stalled edges across which a stage's
registers change. ``make g166-stall-cover`` runs the four sweeps with it and
fails on any stage and slot that no sweep stalled, on a changed register, and
on a missing or unreadable run. The four sweeps stall all three stages in all
258 slots, ``phases`` alone covering the echo slot, so the grade needs no
sweeps of its own. The target runs in CI, and with a single sweep it fails and
names the echo slot of every stage.

Eight mutants let one register group of a new stage load during a stall,
either the valid bit or the stage's registers on the free clock. They stand
in the grade's sign-off configuration as faults that the testbench must fail.
The five clock mutants fail the ``stalls``, ``soak1``, ``soak2``,
``clear_stalls`` and ``clear_soak`` runs and all four sweeps. A valid bit that
loads during a stall shows only where the stall meets a bubble at that stage,
and the sweeps bring no such stall at the new stages. So the valid mutants are
caught only by the random stalls of the other runs: mixing's by ``stalls``,
``soak1`` and ``clear_stalls``, interpolation's by ``stalls`` and ``soak2``,
and calibration's by ``soak2`` alone, through the line buffers' assertion
rather than an output mismatch. A change to that case could let it pass.

The grade's sign-off run 031 draws its mutants in the grade's RTL and
catches 28 of 30, and 19 of 20 in control logic, with the same three
survivors as 1.3 and none in the new stages. Lines and branches are covered
in full (774 and 296). The twelve runs pass on the grade's synthesized and
final netlists, and the scan shift through all eight chains and the reset
check from an unknown state pass on its final netlist.

Derivative C128
---------------

The derivative (the plan, section Derivative C128) runs the locked testbench
and model with late change 1's patches and one patch of its own
(``c128/patches/02-model-testbench.patch``): lines of 512 samples, 128 coils
and the nine-bit index. Its cases come from the patched model. The runs are
1.4's twelve, and all twelve together take about 3 s in the simulator, far
under the bench's 40 s. Every run measures a latency of 37 edges and the
``workload`` run one line every 513 cycles.

The ``index`` run was rewritten for the wider index:

- every channel's table entries are loaded, channels 256 to 511 through beat
  bit 19, with pairs of writes 256 channels apart and the upper one last;
- coil map entries 64 to 127 are written with value bit 6 set, and with
  bits 15:7 set, which must be ignored;
- map writes at index ``128 + g``, ``256 + g`` and ``384 + g`` must change
  nothing;
- a short line of 300 samples with every stage on, so that the window and
  the interpolation reach the clamp at coil 127.

The generator stops if the run's expected output would stay the same under
any of six wrong decodes: table index bit 8 dropped, a map decode that
ignores bit 19, a map decode of seven bits, six-bit map entries, the clamp at
63, and a wrap at 127. The ``config`` run sends 0x7 in beat bits 18:16 and 0
in bit 19, since the derivative reads bit 19 as index bit 8 and 1.4's 0xA
would move its table write by 256 channels.

The stall sweeps take the drop length from the sweep's pass rather than from
``1 + (k mod 3)``: a line of 513 beats is a multiple of 3, so 1.3's rule would
reach only a third of the length and position pairs. Each pass of 513 drops,
two beats apart, reaches every position once. The generator's completeness
check stays, and ``make c128-sweep-rule-fails`` builds the sweeps with 1.3's
rule and passes only if that check stops them (it reports 1,026 pairs
missed). The testbench's drop table holds 2,048 drops, and the first sweep
uses 1,785. The ``clear_soak`` run got five fixed groups of clears and errors
before its first four lines, since the longer lines left its random stream
with too few falls right after a rise for its own count.

Four faults of the wider index, coil map and clamp stand in the derivative's
sign-off configuration, each a patch of its RTL that the testbench must fail
(the faults of release 1.8 are under Release 1.8):

================================= =======================================
Fault                             Runs that fail
================================= =======================================
``c128_index_bit8_dropped``       11 of 12, all but ``testmode``
``c128_map_decode_bit19``         ``index`` and ``soak2``
``c128_clamp_at_63``              all 12
``c128_map_entry_6bit``           all 12
================================= =======================================

The derivative's sign-off draws its mutants in the derivative's RTL and
catches 28 of 30, and 19 of 20 in control logic, with 1.3's three survivors
(``stream_valid`` in mixing, ``base_after_valid`` in the line buffers and
``capture_header`` in ingress) and none in the changed logic. Lines and
branches are covered in full. The wrapper testbench runs at nine address bits
with each fill word carrying its own address, so a dropped address bit 8 fails
it. The twelve runs pass on the derivative's synthesized and final netlists,
and the scan shift through all eight chains (859 or 860 flops each) and the
reset check from an unknown state pass on its final netlist.

The layout's register copies are proved twice. The equivalence target folds
every copy into its source, after checking that both have the same inputs, and
proves the final netlist equal to the RTL. ``make c128-clone-proof`` proves
the netlist after the clone stage equal to the one before it from the reset,
copies unfolded, and fails on a copy that takes its source's output as its
data input. Up to release 1.6 the sign-off's own RTL comparison could not
pair the layout's copy of the output buffer's write pointer, which was listed
under ``[[retimed]]``. From release 1.7 the entry enables decode a copy of the
pointer made in the derivative's RTL (``tail_copy``), the layout copies
neither, and the comparison judges every register with no retimed entry.

The derivative's four stall sweeps are also checked inside the pipeline. A
checker bound into the testbench (``c128/verify/``) records, at the three
stages where speed grade 166 adds its registers (the sum stages of
calibration and mixing, and the interpolation's axial step), which of the 514
slots (header, sample positions 0 to 511, echo) a stall held, separately for
stalls of one, two and three edges and for longer ones. ``make
c128-stall-record`` runs the four sweeps with it and fails on any stage,
length and slot of the 513-beat line that a sweep did not hold, on a register
that changes across a stalled edge and on an item outside the slots. Every
sweep holds every stage in all 513 line slots with stalls of each length
(``phases`` also holds the echo slot), with no register change and no
unplaced item. Counted over all lengths, the slots alone would not catch a
sweep that loses its 3-cycle drops, because the 1-cycle and 2-cycle stalls
still hold every slot. ``make c128-stall-record-fails`` therefore runs
``phases2`` with its 514 drops of three cycles taken out, and the check finds
512 of the 513 slots held by no 3-cycle stall at each stage.

============== ========= ======== ========= ========= =========
Stage          Length    phases   phases2   phases3   phases4
============== ========= ======== ========= ========= =========
calibration    1, 2, 3   514      513       513       513
calibration    longer    28       4         4         4
mixing         1, 2, 3   514      513       513       513
mixing         longer    28       4         4         4
interpolation  1, 2, 3   514      513       513       513
interpolation  longer    28       4         4         4
============== ========= ======== ========= ========= =========

Late change 2
-------------

Release 1.7 adds the output gain shift ``s`` (target 11, value bits 2:0) to
release 1.4 (interface, section Output gain). The model, the case generator
and the testbench come as patches in ``eco/eco2/`` over late change 1's
copy, and ``make eco2-source`` applies them in ``build/eco2/src`` and writes
the new cases there.

The model keeps ``s`` in its control state, which reset clears, and takes it
for output line ``n`` from the control snapshot of line ``n+1``, as it does
the interpolation enable. The gain is the last step of a sample. Its
self-test checks the example of the specification, both clamp bounds of
every ``s`` in both directions, that output line ``k-2`` keeps the old shift
and ``k-1`` takes the new one behind its echo, that the later of two writes
for one line counts, that value bits 15:3 and the index change nothing, and
that reset sets ``s`` = 0.

The bench is held to twelve runs, and 1.4 uses all of them, so the gain
cases are folded into late change 1's three runs. These had to be written
again anyway, since their lookalike beats write target 11. The gain writes
come from generators of their own, so 1.4's beats of these runs keep their
order and values, with the gain writes added between them. The other nine
runs and the four stall sweeps write no target-11 beat and keep 1.4's files.

================= ============== ===============================================
Run               Cycles (1.4)   What it adds for the gain
================= ============== ===============================================
``clear``         17,768 (9,306) Two segments of ladder lines with the other
                                 stages off, so that every output sample is an
                                 input sample times ``2^s``. A ladder line holds
                                 the values on both sides of every shift's clamp
                                 bounds, with Q the complement of I so that the
                                 lanes clamp opposite ways. The first segment
                                 writes before the first header and changes
                                 ``s`` at every line boundary (3 1 2 4 5 6 7 0 7
                                 0 1 5), with writes before a header and inside
                                 a line, two writes for one line and value bits
                                 15:3 set (``0x0008`` and ``0xAAA8`` give
                                 ``s`` = 0). The second starts after a reset with
                                 no write and changes ``s`` and the
                                 interpolation enable at the same boundaries.
                                 No drop, so every beat goes straight into the
                                 output register.
``clear_stalls``  13,937         A write with a new ``s``, random value bits
                  (11,408)       15:3 and index before every line, a second one
                                 inside every fourth line, six drops that hold a
                                 beat between the last sample before a change
                                 and the first after it, and a second segment
                                 after a reset with the output buffer in use,
                                 under the random stalls.
``clear_soak``    12,777         Zero to two writes at random places in each of
                  (12,734)       its random lines.
================= ============== ===============================================

The output case files mark every sample with its ``s`` and a class for each
lane (clamped to 32767, clamped to -32768, or neither), and the first sample
of a line whose ``s`` differs from the line before. The generator takes the
values before the gain from a second model run in which every gain write has
``s`` = 0, and it stops if a sample differs from ``sat(value * 2^s)`` or if a
run lacks a class that it asks for. The testbench counts these at the samples
it takes:

============================ ====================================================
Check                        Rule
============================ ====================================================
Classes                      every class of every ``s`` that the run asks for,
                             in each lane, is taken (``clear`` asks for all 24
                             in both lanes)
Change with the output held  a beat from the last sample before the change to
                             the first after it waited at the output
                             (``clear_stalls`` needs 8 and has 16,
                             ``clear_soak`` needs 4 and has 11)
Change with the output free  no beat has waited since the output was last
                             empty, so none passed through the buffer
                             (``clear`` needs 20 and has 20)
Marks                        gain marks only on samples
============================ ====================================================

Each of these was seen to fail once on a bad case file: ``clear_stalls``
without its drops (0 held changes of 8), ``clear`` with random stalls from
its second segment on (1 free change of 20), ``clear_stalls`` asking for every
class, and a header with a gain mark.

``make eco2-bench-base`` runs 1.4's own twelve runs on the patched RTL and
testbench, which shows 1.4's output at ``s`` = 0. 1.4's ``clear`` and
``clear_soak`` write target 11 with a nonzero shift in 6 and 2 lookalike
beats, which 1.4 ignores, so the target clears value bits 2:0 of those beats
and their echoes (``scripts/eco2_base_cases.py``). No other expected beat of
1.4 changes. All twelve runs pass with latency 37. On an RTL whose lanes
always shift by 1, all twelve fail at output line 0.

Eight faults stand in the ECO's configuration, each a patch of the patched
RTL that the bench must fail:

=========================== ======================================== ================
Fault                       Change                                   Caught by
=========================== ======================================== ================
``eco2_saturation_missing`` an overflowing shift wraps               ``clear``
``eco2_gain_early``         ``s`` loaded when ingress accepts the    ``clear``
                            write, which reaches line ``k-2``
``eco2_gain_not_reset``     reset leaves ``s`` as it was             ``clear``
``eco2_bit3_shift``         value bit 3 is a fourth shift bit        ``clear``
``eco2_gain_on_header``     headers take the gain                    ``clear``
``eco2_gain_on_echo``       echoes take the gain                     ``clear``
``eco2_buffer_only``        only beats through the buffer take it    ``clear``
``eco2_direct_only``        only beats loaded straight into the      ``clear_stalls``
                            output register take it
=========================== ======================================== ================

The ECO's function run catches 28 of 30 mutants, with one drawn again after
it was proved equivalent, and 19 of 20 in control logic. The survivors are
1.3's three. Lines and branches are covered in full (775 and 302). The default
draw puts no mutant in the gain logic. Draws 7 and 11 put one each there (the
load of ``s`` stuck on, a shift select bit inverted), and both were caught.
Draw 7 also showed that the egress write pointer could lose its reset
unnoticed, which the second segment of ``clear_stalls`` now catches.

The ECO's own steps have faults too: the comparison after a changed cone that
the change does not touch, the record after a clock tree buffer moved, and the
spare check after a used spare moved or dropped from the record.

Weaknesses of these tests:

- The testbench cannot see the buffer, so a held change is judged from the
  ports. It shows that a beat waited around the change, not that old-line
  samples were in the buffer when ``s`` was loaded. The drops of
  ``clear_stalls`` are placed so that they are, and the two path faults show
  that both paths carry gained samples.
- The early fault changes only the part of output line ``k-2`` that leaves
  after the write is accepted.
- No case resets with a gain write still waiting to leave, since the
  generator refuses an echo after the last output line of a segment that ends
  in a reset.
- 1.4's ``clear`` and ``clear_soak`` show 1.4's output at ``s`` = 0 only with
  their target-11 beats edited as above.

Release 1.8
-----------

Release 1.8 repairs the latency after lines without samples, the reset of
the table memories and the timing of ``scan_en`` in every part (the plan,
section Release 1.8). Each of the first two has a check in the project's own
flow and a fault that it must catch. The third is a matter of the
constraints, which the sign-off's timing checks at both corners.

Lines without samples
~~~~~~~~~~~~~~~~~~~~~

The sign-off allows the testbench twelve runs and every part uses all of
them, so the check is a reset segment added to the ``clear`` run of each
part's tree. ``model/gen_short_lines.py`` writes it from the tree's own
model when the tree is built, behind the run's own segments and a reset of
three edges. It sets a coil map without repeats, turns on the high-pass,
baseline and interpolation, and keeps ``out_ready`` high. Then it sends

- two full lines,
- three headers, each cut short by the next, with one configuration beat of
  target 12 behind each, and three full lines,
- three more cut headers with none, none and 15 beats behind them, and three
  full lines.

Target 12 writes nothing, so the beats add input cycles and echoes and change
no sample. The testbench measures the latency of every output line whose
next line is full, and the run fails unless the full lines after the cut ones
give the figure of every other line of the run: 37 edges, 40 on the grade.
With the backlog count one bit short, the ingress takes the last sample of
the first full line after the three cut ones while the reorder still owes
the echoes and the end of the last cut line, and the run fails with
``latency 38 at output line 4, earlier lines had 37`` (41 after 40 on the
grade).

Table memories through reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench works in whole cycles and never looks inside the design,
so it cannot see a table enable that changes between clock edges. The table
memory testbench, ``tb/table_reset/``, runs the RTL of a part's tree with
``out_ready`` high and ``scan_en`` and ``test_mode`` low. It writes every
field of both tables for every channel, enables calibration and mixing, and
then sends full lines with a table write every 32 samples, which writes back
the value of the fill, so that both tables are read and written all the
time.

Two line times after the fill it gives 200 resets. Each is aimed in turn at a
calibration read, a calibration write, a mixing read or a mixing write:
``rst_n`` falls at a random time between 3% and 97% of a cycle in which the
aimed access is in flight, stays low for two to four rising edges and rises
between two edges. After a reset the stream starts again with the control
beat and line 0, and the tables are not written again.

A checker, ``table_pin_check.sv``, is bound into ``eca_calibration`` and
``eca_mixing`` and watches ``A_MEN``, ``A_REN`` and ``A_WEN`` of
``u_cal_ram`` and ``u_mix_ram``, the enable of each macro's clock gate and
the rising edges of ``A_CLK``. Each change must fall in the time step of a
rising edge of ``clk``. The run fails at its end on any change elsewhere,
naming the memory, the pin and its distance from the last edge, and it also
fails with fewer than 200 resets, fewer than 50 resets in any kind of
access, or fewer than 200 pin changes at either memory.

====================================== ===============================================
Command                                Action
====================================== ===============================================
``make table-reset``                   runs the testbench in the simulator on the RTL
                                       of ``TABLE_RESET_TREE`` (the 140 MHz part's tree
                                       unless given), with the tree's top, memories
                                       and clock period from its design file, one
                                       seed and one thread under a 60 s time-out
``make table-reset-parts``             runs it on the trees of all three parts, and
                                       fails if any of them fails, in the landing
                                       checks
``make table-reset-verilator``         builds and runs the same testbench with
                                       Verilator
====================================== ===============================================

A run passes only when it exits with 0 and its log has ``TABLE RESET PASS``
and no failure. With the calibration table's enables formed from ``advance``,
as up to release 1.7, the first failure reports ``A_REN`` of ``u_cal_ram``
changed 0.5 ns after a rising edge of ``clk``.

Faults
~~~~~~

Each part's configuration has both faults, applied to its own RTL.

======================= ================================================ ==========================
Fault                   Change                                           Caught by
======================= ================================================ ==========================
``backlog_short``       the ingress's count of the reorder's backlog one ``clear``, at output line
                        bit short                                        4 of its last segment
``table_enable_async``  the calibration table's enables from             the table memory
                        ``advance`` and the valid bit, whose reset is    testbench on the part's
                        asynchronous                                     tree
======================= ================================================ ==========================

The 140 MHz part's configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/hussar_eca.toml`` signs off the 140 MHz part's new layout, built in
``build/p140``. It judges the tree's RTL and its twelve runs, with the four
stall sweeps as an extra bench, and holds the layout to release 1.0's
outline, pins and TopMetal1 straps. Its faults are 1.3's floorplan, fanout,
TopMetal2, clock offset, reset, spare, clock slew, scan and four-state
faults, planted on the tree's files, the eight faults of the output gain
from ``p140/faults`` (``gain_saturation_missing`` to ``gain_direct_only``,
late change 2's faults on the tree's RTL) and the two faults above. The ECO
configurations of late changes 1 and 2, with their faults and the ECOs' own
checks, run at release 1.7's commit ``7db4ae0``.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the model and the
testbench take the reading below. Each needs confirming against the design.

- ``err_frame`` is read at the first falling edge after the accepting edge,
  so the flag is set by that edge itself.
- A reset loses the configuration beats still waiting in the queue, and with
  them their table writes. No case resets with a beat in the queue.
- Interpolation reads baselined line ``n-1`` as it was computed, with the
  baseline enable that applied to it.

Not covered
-----------

- Scan shift is checked on netlists only, with no delays, so it shows the
  order and length of the chains but not their timing. Scan capture is not
  run, and the register clones, which load beside their originals, are never
  seen at ``scan_out``.
- ``test_mode`` is only held high for a whole run, never switched during one.
- The reset check from an unknown state covers one reset at the start of one
  run.
- The latency after ``out_ready`` drops is not checked.
- ``in_ready`` is checked for exact values only in reset and in the
  ``workload`` run. Elsewhere the testbench only follows it, so a design that
  holds the input back more than the specification allows passes as long as
  its output is right.
- Reset in the middle of a configuration burst, and reset lengths between
  the minimum and the initial three edges, are not run.
- Power-up memory contents are never relied on, but the model does not check
  that the design ignores them beyond the random start values above.
- Clock periods other than 7.14 ns and the grade's 6.0 ns are not run.
- The pair phase that the derivative's later sweeps rely on was seen on 1.4
  and not probed again at 512 samples. The stall record shows the slots of
  the three stages it watches, not the memory banks' pairs.
- The wrapper testbench resets only at its start and holds ``scan_en`` low,
  so a reset with a word outstanding and the wrappers in shift are not run
  there. It compares ``read_data`` once a cycle, at the falling edge, in a
  simulation without delays.
- The ``phases`` runs stall every bank read of lines back to back in each
  slot of its own stream, but the baselined reads of banks 1 and 2 in only one
  of the three high-pass rotations that go with their slot. Counted by the full
  rotation of both streams, that is about 635 of the 886 reads of each of the
  two banks. After an odd number of echoes or bubbles, the baselined reads fall
  on the other positions of their slot (126 a bank) and 21 reads of
  ``u_lb0_ram`` move as well. These are stalled only by the few drops around
  the gaps and boundaries of ``phases``. Each of the two gaps would take one
  more sweep of 771 drops, and the testbench takes 1023 drops a run. The later
  runs rely on the pair phase that the probe saw, which the generator cannot
  check, and the probe is not committed.
- The flop that gives the table stages their clocked reset
  (``rst_clocked_n``) takes the reset on the root of the reset tree, four
  buffers ahead of the reorder and calibration stage registers, so it sees the
  reset fall first by the tree's construction. The table memory testbench runs
  the RTL without delays and cannot show the order, and no project check
  measures it on the layout.
- The three registers with the clocked reset take their data from registers
  with an asynchronous reset, so they can go metastable at the edge where the
  reset lands. The ``rst_clocked_n`` term of the table enables masks this at
  the tables, and no simulation shows it.
- A simulation that starts in reset has unknown table enables until the
  second rising edge, since ``rst_clocked_n`` has no reset of its own. No run
  relies on table contents from before its first reset.
- The table memory testbench checks that the enables and the macro clock
  change only with a rising edge of ``clk``, not the macros' setup and hold
  times themselves, and not the table contents after a reset. It runs one
  seed, with ``test_mode`` low, on the calibration and mixing tables only,
  since the contents of the other six memories are not used after a reset.
