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
specification defines it for every full line ``n+1``.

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
                 line, an empty line, type 3 beats between and inside lines,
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
                 unchanged when the reset synchronizer is bypassed.
================ ==================================================================

Running
-------

The targets are in ``tb/tb.mk`` and run from the repository root.

================================ ==================================================
Command                          Action
================================ ==================================================
``make cases``                   writes ``tests/cases`` again from the model
``make model-selftest``          runs the model's own checks
``make bench``                   builds the testbench with Verilator in
                                 ``build/tb`` and runs every run, ending with
                                 ``N passed, N failed``
``make bench-one TEST=name``     builds if needed and runs one run
================================ ==================================================

The RTL list comes from ``design.json`` (``files`` and ``inc``). The SRAM
macros use the kit's Verilog models with ``FUNCTIONAL`` defined, read where
they lie in the PDK, and the clock gate cell uses the small behavioral model
in ``tb/cells``. Verilator starts every unknown value at random
(``--x-initial unique`` with ``+verilator+rand+reset+2``), as the gate-level
runs do, and ``TB_SEED`` picks the seed. A run counts as passed when its last
line, not counting the simulator's own closing lines that begin with ``-``, is
``BENCH PASS`` and nothing before it reports an error. Its log is in
``build/tb/NAME.log``.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the model and the
testbench take the reading below. Each needs confirming against the design.

- Calibration offsets are 16-bit two's complement values, like the gains and
  the mixing coefficients.
- ``err_frame`` is read at the first falling edge after the accepting edge,
  so the flag is set by that edge itself.
- The latency holds for a full line right after a short line, although the
  short line leaves as 257 beats and the input has to be held back for it.
- A reset loses the configuration beats still waiting in the queue, and with
  them their table writes. No case resets with a beat in the queue.
- Interpolation reads baselined line ``n-1`` as it was computed, with the
  baseline enable that applied to it.

Not covered
-----------

- Scan shift (``scan_en`` high) and ``scan_out`` are not exercised, and
  ``test_mode`` is only held high for a whole run.
- The latency after ``out_ready`` drops is not checked.
- ``in_ready`` is checked for exact values only in reset and in the
  ``workload`` run. Elsewhere the testbench only follows it, so a design that
  holds the input back more than the specification allows passes as long as
  its output is right.
- Reset in the middle of a configuration burst, and reset lengths between
  the minimum and the initial three edges, are not run.
- Power-up memory contents are never relied on, but the model does not check
  that the design ignores them beyond the random start values above.
- Clock periods other than 7.14 ns are not run.
