Hussar-ECA interface
====================

Hussar-ECA takes the demodulated eddy-current array stream, one line of 256
complex samples at a time, and returns it reordered, calibrated, mixed,
baselined and interpolated onto a regular grid. This document gives what can
be seen at the ports and in the configuration registers. It is the reference
for the testbench and for the reference model in ``model/``, and every number
that verification needs is given here once.

Ports
-----

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.

============== ===== ===== ===== ==============================================
Port           Dir   Width Edge  Function
============== ===== ===== ===== ==============================================
``clk``        in    1     north core clock, 140 MHz
``rst_n``      in    1     north reset, active low, asserted asynchronously
``in_valid``   in    1     west  input beat present
``in_data``    in    34    west  input beat
``in_ready``   out   1     west  input beat accepted at this edge if valid
``out_valid``  out   1     east  output beat present
``out_data``   out   34    east  output beat
``out_ready``  in    1     east  output beat taken at this edge if valid
``err_frame``  out   1     east  sticky framing error
``scan_en``    in    1     north scan shift enable, 0 in functional mode
``test_mode``  in    1     north test mode, 0 in functional mode
``scan_in``    in    8     north scan chain inputs
``scan_out``   out   8     north scan chain outputs
============== ===== ===== ===== ==============================================

A transfer takes place at each rising edge of ``clk`` where valid and ready
are both high. The input source may change ``in_valid`` and ``in_data`` in any
cycle. Once ``out_valid`` is high it stays high, with ``out_data`` unchanged,
until the beat is taken. ``in_ready``, ``out_valid``, ``out_data`` and
``err_frame`` come straight from flops.

Beat format
-----------

Both streams use the same 34-bit beat. Bits 33:32 give the type.

===== ============= ========================== =====================================
Type  Beat          Bits 31:16                 Bits 15:0
===== ============= ========================== =====================================
0     sample        Q, two's complement        I, two's complement
1     line header   line tag                   axial fraction ``a`` (15:8),
                                               circumferential fraction ``b`` (7:0)
2     configuration target (31:28),            value
                    index (27:20),
                    unused (19:16)
3     reserved      any                        any
===== ============= ========================== =====================================

A line is one header followed by 256 samples. At the input the samples come in
channel order, channel ``4*m + f`` for multiplexer coil ``m`` (0 to 63) and
frequency ``f`` (0 to 3). At the output they come in geometric order, position
``4*g + f`` for geometric coil ``g``. Frequencies 0 and 1 are partners, and so
are 2 and 3.

Output stream
-------------

Output line ``n`` is the header of input line ``n`` with its 32 bits
unchanged, followed by the 256 processed samples of line ``n`` in geometric
order. Every configuration beat is echoed with its 34 bits unchanged. Output
lines leave in input order, and output line ``n`` can only leave once input
line ``n+1`` has entered, because the baseline of line ``n`` needs the line
after it. The last line before a pause in the input therefore stays inside
until the next line arrives.

The first line accepted after reset is line 0. A sample beat never leaves with
type other than 0, and type 3 never leaves.

Framing and ``err_frame``
-------------------------

The engine counts the samples of each line. A line is open from its header
until its 256th sample or the next header, whichever comes first.

============================================== ================================= ===========
Event at the input                             Outcome                           err_frame
============================================== ================================= ===========
header                                         opens the next line               no
sample while a line is open                    stored as the next channel        no
256th sample                                   closes the line                   no
header while a line is open (short line)       closes it, missing channels read  set
                                               as 0, and opens the next line
sample while no line is open (after the 256th, dropped                           set
or before the first header after reset)
type 3 beat                                    dropped                           set
configuration beat                             queued, see below                 no
============================================== ================================= ===========

``err_frame`` rises in the cycle after the offending beat is accepted and only
reset clears it. A short line is processed and output as a full line whose
missing channels are 0. For example, a line closed after 100 samples has
channels 0 to 99 from the input and channels 100 to 255 at zero, whatever the
buffer held before. A line with no samples at all is a line of zeros.

Configuration
-------------

A configuration beat writes one 16-bit field.

======= ================================== ============= =================================
Target  Field                              Index         Reset value
======= ================================== ============= =================================
0       calibration gain I, Q2.14          channel 0-255 none (memory)
1       calibration gain Q, Q2.14          channel 0-255 none (memory)
2       calibration offset I, two's        channel 0-255 none (memory)
        complement, in LSB
3       calibration offset Q, two's        channel 0-255 none (memory)
        complement, in LSB
4       mixing coefficient m00, Q2.14      channel 0-255 none (memory)
5       mixing coefficient m01, Q2.14      channel 0-255 none (memory)
6       mixing coefficient m10, Q2.14      channel 0-255 none (memory)
7       mixing coefficient m11, Q2.14      channel 0-255 none (memory)
8       coil map entry, value bits 5:0     position 0-63 ``map[g] = g``
9       control register                   ignored       0
10-15   nothing                            ignored
======= ================================== ============= =================================

The index of every calibration and mixing field is the multiplexer channel
``4*m + f``, as the host sees the probe. After reorder the engine looks these
fields up at ``4*map[g] + f`` for geometric position ``4*g + f``, so the
tables follow the coil, not the position. A coil map write with index 64 or
more, and a write to target 10 to 15, changes nothing but is still echoed.
Value bits 15:6 of a coil map write are ignored.

Coil map entry ``g`` holds the multiplexer coil that sits at geometric
position ``g``. Entries need not be distinct. A map that sends two positions
to the same coil outputs that coil twice.

The control register holds the stage enables and the high-pass shift.

====== ======================================================
Bits   Field
====== ======================================================
0      calibration enable
1      mixing enable
2      high-pass enable
3      baseline enable
4      interpolation enable
11:8   high-pass shift ``k``, 0 to 15
others ignored
====== ======================================================

A stage whose enable is 0 passes its input through unchanged and keeps its
cycles, so the latency does not depend on the configuration. Every enable is 0
after reset, and a fresh engine outputs the reordered input.

The calibration and mixing tables are memories and keep their contents through
reset. Their contents after power-up are unknown, so the host must write every
entry of a stage's fields before it enables that stage.

When a configuration beat takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration beat belongs to line ``k``, where ``k`` is the line that is
open when the beat is accepted or, if no line is open, the next line to open.
A beat accepted inside line ``k`` therefore belongs to ``k`` even when a later
header cuts that line short.

=========================================== ===============================================
Field                                       First line that uses the new value
=========================================== ===============================================
coil map, calibration and mixing tables     input line ``k``
calibration, mixing and high-pass enables   input line ``k``
high-pass shift                             input line ``k``
baseline enable                             baselined line ``k-1`` (see Baseline)
interpolation enable                        output line ``k-1``
=========================================== ===============================================

The echo of a beat that belongs to line ``k`` leaves after the last sample of
output line ``k-2`` and before the header of output line ``k-1``, so it is
ahead of the first output line that the new value can change. Echoes leave in
the order the beats arrived. Two beats that write the same field for the same
line leave both, and the later value is used. Beats that belong to line 0 or 1
leave before the header of output line 0.

Beats wait in a queue of 16 entries. The queue drains once reorder has
finished the line before the one they belong to, which needs no further input,
so a full queue never deadlocks. While the queue is full ``in_ready`` is low,
so a burst of more than 16 beats inside one line holds the input for up to one
line time after full lines, and after short lines until reorder has caught up,
up to about four line times. The engine's own input cycles for the beats make
the output gap for their echoes, so the latency below does not change.

Processing
----------

Every stage rounds once, at its output, to nearest with ties away from zero,
and saturates to 16 bits. With ``x`` an integer and ``s`` a shift,

- ``rnd(x, s)`` is ``x / 2^s`` rounded to nearest, ties away from zero, which
  is ``(x + 2^(s-1) - (x < 0 ? 1 : 0)) >>> s`` in two's complement;
- ``sat(x)`` is ``x`` limited to -32768 to 32767.

``>>>`` is an arithmetic shift, which rounds toward minus infinity. I and Q
are processed alike unless a formula says otherwise. Where this text and the
reference model disagree on a bit, the reference model is wrong and is fixed.

Reorder
~~~~~~~

Position ``q = 4*g + f`` of line ``k`` takes input channel ``4*map[g] + f`` of
line ``k``, or 0 if line ``k`` was closed with fewer samples than that channel
number plus one.

Calibration
~~~~~~~~~~~

With ``x`` the reordered sample at position ``q`` and ``(gI, gQ, oI, oQ)`` the
table entry of channel ``c = 4*map[g] + f``,

- ``yI = sat(rnd(gI*xI - gQ*xQ + oI*2^14, 14))``
- ``yQ = sat(rnd(gI*xQ + gQ*xI + oQ*2^14, 14))``

For example, gain ``(16384, 0)`` and offset ``(0, 0)`` pass the sample
unchanged, and gain ``(0, 16384)`` rotates it by 90 degrees, so that
``(xI, xQ) = (100, 7)`` gives ``(-7, 100)``.

Mixing
~~~~~~

With ``y`` the calibrated sample at position ``q``, ``p`` the calibrated
sample of the same coil at the partner frequency (position ``q xor 1``) and
``(m00, m01, m10, m11)`` the table entry of channel ``c``,

- ``zI = sat(rnd(yI*2^14 - m00*pI - m01*pQ, 14))``
- ``zQ = sat(rnd(yQ*2^14 - m10*pI - m11*pQ, 14))``

``p`` is the partner's calibrated value, never its mixed value.

High-pass
~~~~~~~~~

Each position ``q`` and component has a 24-bit state ``s`` with 8 fraction
bits. With ``z`` the mixed sample and ``k`` the shift,

- ``e = z*2^8 - s``
- ``h = sat(rnd(e, 8))`` if the high-pass is enabled, else ``h = z``
- then ``s = s + (e >>> k)``

In the first line after reset the state is loaded instead, ``s = z*2^8``, so
``h = 0`` where the stage is enabled. The state is updated in every line
whatever the enable, so a later enable starts from a settled state. The update
never leaves the 24-bit range, because the new state lies between ``s`` and
``z*2^8``.

Baseline
~~~~~~~~

The baselined line ``n`` is computed from high-pass lines ``n-1``, ``n`` and
``n+1``. A line before line 0 reads as 0. With ``W`` the window
(``WINDOW_COILS``, odd, 3 to 9), ``r = (W-1)/2``, position ``q = 4*c + f`` and
``H(j, c')`` the high-pass value of line ``j`` at position
``4*clamp(c') + f``, where ``clamp`` limits a coil to 0 to 63,

- ``V(c') = H(n-1, c') + 2*H(n, c') + H(n+1, c')``
- ``S = sum over i = 0 .. W-1 of C(W-1, i) * V(c - r + i)``
- ``B(n, q) = sat(rnd(H(n, c)*2^(W+1) - S, W+1))`` if the baseline is
  enabled, else ``B(n, q) = H(n, c)``

``C(W-1, i)`` is the binomial coefficient, so ``W = 5`` weights the coils
1 4 6 4 1. The weights sum to ``2^(W+1)``. At coil 0 with ``W = 5`` the window
reads coils 0, 0, 0, 1, 2.

Baselined line ``n`` is computed while input line ``n+1`` passes, so it uses
the baseline enable of the beats that belong to line ``n+1`` and earlier.

Interpolation
~~~~~~~~~~~~~

Output line ``n`` uses the fractions ``a`` and ``b`` of header ``n``. With
``c1 = min(c+1, 63)`` and a baselined line before line 0 read as 0,

- ``P = (256-a)*(256-b)*B(n, 4c+f) + (256-a)*b*B(n, 4*c1+f)
  + a*(256-b)*B(n-1, 4c+f) + a*b*B(n-1, 4*c1+f)``
- the output is ``sat(rnd(P, 16))`` if interpolation is enabled, else
  ``B(n, q)``

With ``a = b = 0`` the output equals ``B(n, q)``. Output line ``n`` uses the
interpolation enable of the beats that belong to line ``n+1`` and earlier.

Flow control, throughput and latency
------------------------------------

``in_ready`` is low during reset and first rises at the third rising edge
after ``rst_n`` rises. After that it is low only while the configuration queue
is full, and while both line slots of the input buffer hold lines that reorder
has not finished reading, the line being written included. With ``out_ready``
high and full lines sent back to back with ``in_valid`` high, ``in_ready``
stays high and one line with its header enters and leaves every 257 cycles,
whatever the coil map and the fractions.

When ``out_ready`` falls, the engine stops its pipeline from reorder to the
output and loses nothing. Input continues until the input buffer is full.

The latency ``L`` is counted from the rising edge that accepts the 256th
sample of input line ``n+1`` to the first rising edge at which ``out_valid``
is high with the header of output line ``n`` on ``out_data``. It is a constant
of the design, the same for every configuration, coil map, fraction, input gap
and configuration burst, also after short lines, and it is at most
``42 + 2*W`` cycles (52 at ``W = 5``). It holds while ``out_ready`` has stayed
high since reset. After ``out_ready`` has been low, ``L`` grows by at most the
cycles that the pipeline was stopped, and is ``L`` again once the input has
been idle for those cycles plus four line times of 257 cycles. ``L`` is
defined for full lines ``n+1`` only, and the plan gives its value (section
Latency and throughput).

Reset
-----

``rst_n`` low resets the control state at once: line counts, slot states, the
configuration queue, the coil map, the control register, the high-pass
first-line flag, the pipeline's valid bits, the output buffer and
``err_frame``. It also clears to zero the few datapath registers that the
layout copies because they reach many gates: the fetched and reordered words
of the reorder stage, the accepted input beat, the mixing partner and table
selects and the two line-buffer write selects (the plan, section Registers that the layout
copies). They are reset only so that those copies agree with their sources,
and every testbench run gives the same outputs as without the reset. It does
not reset the other datapath registers or any memory, so the calibration and
mixing tables keep their contents. ``rst_n`` is released through a two-flop
synchronizer. ``in_ready`` and ``out_valid`` are low throughout reset and stay
low until the synchronizer has released it. Lines in flight are lost, and the
first line after reset is line 0 again.

Three registers take the reset at a rising edge of ``clk`` instead, so that
the enables and clock gates of the calibration and mixing tables change only
just after an edge: the valid bits of the two table stages and the copy of
the pipeline's advance signal that enables the tables. A flop samples the
synchronized reset at every rising edge and blocks every table access from
the edge at which it takes the reset, and the three registers clear at the
edge after that. A table access that is set up when ``rst_n`` falls is
therefore completed at the next rising edge, and no access follows it.

The minimum reset length is two rising edges of ``clk`` with ``rst_n`` low.
This clears every pipeline and handshake, because they reset asynchronously
or, for the three registers above, at the second edge, and the synchronizer
takes two edges to release. With ``test_mode`` high the synchronizer is
bypassed and ``rst_n`` acts directly, so ``in_ready`` first rises at the first
rising edge after ``rst_n`` rises.

Resources that requests share
-----------------------------

These cases can meet on one memory or register. The outcome of each is fixed
as below, and none of them can be seen at the ports other than through
``in_ready``.

- The input buffer (bank 0) takes one ingress write and one reorder read per
  pair of cycles. When both fall in one cycle the read goes first and the
  write waits one cycle in a holding register.
- A line slot of bank 0 is written again only after reorder has issued its
  last read of the line it held. Ingress lowers ``in_ready`` rather than
  overwrite a word still to be read.
- Banks 1 to 3 carry three high-pass streams and two baselined streams. Each
  bank holds at most one high-pass line, so a fixed split of each pair of
  cycles gives no bank two accesses in one cycle, whatever the rotation.
- The high-pass state memories read a position on one port and write it back
  on the other a few cycles later. A position is read again only one line
  later, so a read and a write never meet on one address.
- A calibration or mixing table write uses a configuration beat's own
  pipeline slot and the memory's bit mask, so it never meets a sample's read
  and needs no read-modify-write. It writes one 16-bit field and leaves the
  other three.
- A configuration beat and a sample are never accepted in the same cycle.
  A coil map write is applied between reorder lines, never during one.

Test mode
---------

With ``scan_en`` high the memories' enables are held low, so shifting never
writes a memory, and the clock gates pass the clock. Capture cycles can write
the memories, so the tables must be written again after a scan test.
``test_mode`` bypasses the reset synchronizer. Both are 0 in functional
operation. Scan chains are stitched in the layout, so ``scan_out`` is 0 in the
RTL.
