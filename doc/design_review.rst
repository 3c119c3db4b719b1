Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below came with a
failing case, and the plan was fixed before the RTL was written. The plan's
changes for release 1.2 (the read path through stalls, the gated macro clocks,
the coil map's gate and the frozen outline) were reviewed the same way, and so
was the plan of late change 1 (DR20 to DR25), that of speed grade 166
(DR30 to DR33), that of derivative C128 (DR34 to DR39) and that of late
change 2 (DR40 to DR44). DR45 to DR47 are faults found in the laid-out parts
of release 1.7, the grade and C128, which release 1.8 repairs in all three.
The last column names the testbench run, assertion or layout run that covers
it. The runs are described in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Bank 0 at full rate. Reorder reads and the next line's pair writes
       fall on the same cycles, and a 257-cycle line is odd, so any fixed
       phase flips with one configuration beat, input gap or output stall.
       A single-port macro would see 127 collisions a line.
     - high
     - Reorder reads keep fixed timing and priority. Ingress holds one packed
       word and writes it in the next cycle without a read. The reorder start
       leaves room for that cycle, so the last word of a line is always in the
       bank before the first read.
     - ``stalls`` and ``config`` runs (configuration beats between lines,
       one-cycle ``in_valid`` gaps and ``out_ready`` drops at every phase of a
       pair), under the assertion in the single-port memory wrapper that a
       macro never gets a read and a write in one cycle.
   * - DR2
     - Banks 1 and 2 held two high-pass slots, or a high-pass and a baselined
       slot that rotate at different periods, so over six lines every static
       split of the cycles puts two streams of one bank in one cycle.
     - high
     - Each bank holds at most one high-pass slot (H0 with B0, H1 with B1, H2
       with the spare). High-pass streams use one cycle of each pair and
       baselined streams the other, with a one-cycle holding register.
     - ``stalls`` run over at least seven lines (every rotation), under the
       wrapper assertion and the bank assertion in the line-buffer unit,
       compared bit for bit with the model.
   * - DR3
     - A configuration burst inside a line larger than the queue dropped
       ``in_ready`` while the queue only drained at the end of that line,
       which could then not arrive. Without the deadlock, beats inside a line
       pushed its output back, so a 64-beat coil-map load gave a latency of
       99.
     - high
     - A beat applies from the line that is open when it arrives, or else the
       next one, and its own input cycle makes the output gap for its echo.
       The queue drains whenever reorder passes a line boundary, without more
       input.
     - ``config`` run: more beats inside one line than the queue holds, and a
       full coil-map load inside a line, checked for no hang, constant latency
       and bit-exact output.
   * - DR4
     - The plan said both that every stage takes a new value from line k+1
       and that each stage applies it as the beat passes. For baseline and
       interpolation these give different output lines.
     - medium
     - Reorder, calibration, mixing and high-pass use the new value from input
       line k. Baseline uses it from baselined line k-1 and interpolation from
       output line k-1, right after the echo. The model applies every field at
       exactly these points.
     - ``config`` run: each stage enable, the high-pass shift, a coefficient
       and the coil map changed between lines and inside lines.
   * - DR5
     - The plan took 0.85 ns for the macros' input hold at slow. The Liberty
       gives 1.03 to 1.05 ns on data and mask pins and 0.89 to 0.92 ns on
       address, so with a 0.4 ns clock offset hold slack was about -0.3 ns at
       slow on 640 to 1,000 pins, and the repair cells were missing from the
       size estimate.
     - medium
     - The SRAM clock offset is planned at about 0.8 ns at slow. Bit masks are
       tied high on the six macros that write whole words. Hold cells are
       counted before the window size is chosen.
     - Open until the clock tree is built: the placed and post-tree hold
       reports at slow and fast for every macro input pin, and the sign-off
       hold at both corners.
   * - DR6
     - Fixed macro x positions ended at 2290.48 um in a 2290 um core, and a
       core 15 to 30 um narrower would put three macros outside it.
     - low
     - Macros are placed from the core edge they are set against, found by
       query, with inner gaps of at least 40 um.
     - The floorplan check in CI (macros inside the core, halos,
       orientation).
   * - DR7
     - A short line with a reversed coil map left words of the line two back
       in its bank 0 slot, and reorder read them before any zero fill could
       reach them, so stale samples left where zeros were promised.
     - medium
     - Each bank 0 slot keeps the count of samples written, and reorder
       returns zero for channels at or past it.
     - ``framing`` run: a short line with a reversed coil map after a full
       line in the same slot, and a long line, each checked against the model
       and for ``err_frame``.
   * - DR8
     - With ``in_ready`` a flop, ingress had to decide one cycle early whether
       the next line may start while its slot still had one read left. It
       held back, so every line took at least 258 cycles.
     - high
     - Ingress accepts the next line once that line's first write cannot land
       before the slot's last read.
     - ``workload`` run: ``FIGURE line_cycles`` at 257 with back-to-back
       lines and a non-identity coil map.
   * - DR9
     - The kit has no SRAM view at -40 C.
     - low
     - Timing at fast pairs the -40 C cell views with the -55 C SRAM views,
       and the documents say so.
     - Stated in the plan (Corners) and in the sign-off configuration.
   * - DR10
     - The configuration index of the calibration and mixing fields could
       mean the multiplexer channel or the geometric position. With
       ``map[0] = 5`` and gain I written at index 20, one reading scales
       output position 0 and the other position 5, and a model and RTL that
       share the wrong reading agree with each other.
     - high
     - The index is the multiplexer channel, and both tables are read at
       ``4*map[g] + f``. High-pass state and later stages use the geometric
       position.
     - ``index`` run: ``map[0] = 5``, a gain written at index 20 must scale
       output position 0.
   * - DR11
     - A line cut short after 100 samples, then configuration beats, then the
       next header. By the rule "first line whose last sample enters after
       the beat" the beats belong to the next line, but ingress cannot know
       that until the header arrives. Draining the queue at the boundary
       applies them a line early, and holding them can fill the queue and
       block the header that would release them.
     - high
     - A beat accepted while a line is open belongs to that line, even when a
       later header cuts it short. A beat accepted while no line is open
       belongs to the next line to open.
     - ``framing`` run: beats inside a line that a header later cuts short,
       checked bit for bit with the model.
   * - DR12
     - Found in the RTL. The memory wrappers load their read register in the
       cycle after every read, whatever the stall. When a memory is read in
       two advancing cycles in a row and the pipeline stops right after, the
       first word is overwritten before the next stage takes it.
     - high
     - Releases 1.0 and 1.1 kept a copy of the word at each advancing edge in
       every stream that can read in consecutive cycles (the calibration and
       mixing tables, banks 1 and 2 and the high-pass state), 304 flops with
       their selects. Release 1.2 removes them. The wrapper loads its read
       register only at an advancing edge and holds it until the next, the
       second word waits at the macro output, and the macro clock is gated
       off in every cycle without an access, since the kit's Liberty lets the
       output change at any clock edge (plan, section Memories).
     - The wrapper testbench (``make wrapper-bench``): two reads and a stall
       of 1 to 5 cycles at every offset, a 320-cycle stall with two words
       outstanding, table writes between a read and its take, two-port
       write-backs across stalls and a read of the word just written, and a
       random run; the 1.1 wrapper fails it. The ``stalls``, ``soak1`` and
       ``soak2`` runs, unchanged, and the ``phases`` run.
   * - DR13
     - Found in the RTL. The bank that has just been written with line
       ``n+1`` is read from word 0 by the next line while its last two words
       are still being written, so with back-to-back lines one bank gets two
       accesses in one cycle at every line boundary.
     - high
     - Words 0 and 1 of each high-pass and baselined line are also kept in
       registers, and the next line reads them from there.
     - ``workload`` and ``stalls`` runs under the line-buffer assertion that
       no bank gets two accesses in one cycle.
   * - DR14
     - Found at sign-off of release 1.0 (runs 011 and 013). The layout copies
       flops over 20 sinks, and 54 of the 82 copied registers had no reset
       (``fetch_beat``, ``reordered_data``, ``push_beat``, and
       ``stage_kind[21]`` as the scan predecessor of a copied flop). A copy
       and its source agree only from the first edge at which both load, and
       ``stage_kind`` sits behind a clock gate that stays closed during the
       reset. The sign-off's random RTL comparison started 79 copies apart
       from their sources and found 495 differences, and silicon would start
       them apart too. The four-state check showed that no control output
       was reached.
     - medium
     - Release 1.1 resets every register that the layout may copy: the set
       comes from the synthesized sink counts and the clone limit, and 99
       registers got a reset. The scan stitch keeps a copied flop's
       predecessor either reset or under the limit, and the clone stage
       copies only flops with a reset and stops otherwise.
     - The sign-off ``rtl`` check with no pending row (run 014 on), the reset
       set written at synthesis, and three faults of the sign-off
       configuration, one for each stage that holds the rule.
   * - DR15
     - Found in release 1.2. The outline was fixed at RTL freeze at 53%
       starting utilization, and the floorplan stopped when the netlist gave
       more than 0.05 points off 53%. Without the read-word copies the cells
       take 551,066 um2, 52.30% of the frozen core, and the floorplan
       stopped, although the chip needs the same outline and a smaller
       netlist is no fault.
     - low
     - The floorplan stops when the core is not the frozen one (28 sites and
       3 rows of margin, 2241.12 by 1111.32 um) and reports the utilization.
       The netlist is not padded and the outline does not move.
     - The ``moved_core`` case of the flow faults (``make ci``), a copy of
       the flow with 40 sites of margin, and the ``[frozen]`` check.
   * - DR16
     - From the review of release 1.2. The scan stitch let a predecessor
       without a reset reach exactly 20 sinks with its successor's copies, so
       one sink added by a later repair would make the clone stage copy it
       and stop. With Q (18 sinks, no reset) before A (38, reset) before B
       (40, reset), B's copies raise A's, and A's copies raise Q.
     - low
     - The stitch counts copies from each chain's end, so a copied flop's
       copies reach its predecessor's predecessor, and it keeps a flop
       without a reset one sink under the limit, as the reset set does.
     - The clone stage, which stops on any flop without a reset that it
       would copy, and the ``reset_stitch_without_reset`` fault.
   * - DR17
     - From the review of release 1.2. The plan's macro budgets left out the
       5% derates. They take 0.26 ns from the read path, leaving about 1.9 ns
       for the wire rather than 2.2, and about a tenth of the unshared clock
       path, the new gate in front of each macro included, from hold at the
       macro inputs.
     - low
     - The plan gives both figures with the derates, and hold cells are
       expected on any macro input.
     - Sign-off slack at both corners, and the memory input hold report of
       the clock tree stage.
   * - DR18
     - From the review of release 1.2, read as a block going to a chip. The
       layout had no spare cells, so a fault found after the base layers are
       made could only be mended with new base layers.
     - medium
     - Release 1.3 places 135 clusters of spares (inverters, NAND, NOR,
       AOI, OAI, XOR, mux, a strong buffer and a scan flop with a reset)
       on a grid before placement, with every input tied through a tie
       cell and every spare within 100 um of every row position. The flow
       stops if a spare moves or goes (plan, section Spare cells).
     - ``make layout-check-spares`` on the final layout of run 022 and its
       ``spares_region`` fault, and the sign-off run 022 on the layout with
       the spares.
   * - DR19
     - From the review of release 1.2. Nothing built the reset net. The
       repairs laid 326 buffers on it, in chains up to 32 deep, and its
       worst recovery (+0.863 ns at slow) was the block's worst setup
       figure, at the end of a 2.5 mm branch to a copy of ``advance``.
     - medium
     - Release 1.3 builds a buffer tree for it after the clone stage, with
       the synchronizer at its root, every sink four buffers deep, no
       buffer over the Liberty's fanout of 8 and 156 buffers in all, and
       holds it against later repairs (plan, section Reset tree).
     - ``make reset-net`` and the final stage's report of every run, and
       the sign-off's recovery and removal figures of run 022 (+4.53 ns at
       slow, +0.44 ns at fast).
   * - DR20
     - From the review of late change 1. The plan left each gate that the
       patch replaces in place with its output cut and its inputs on no net.
       ``structure`` then finds undriven pins, and in silicon a floating
       input draws crossover current. Tying those inputs to a spare tie net
       trips the spare check instead.
     - high
     - The patch maps only the difference of the next state, so that the
       clear gates the feedback term and no gate is replaced. A gate that
       has to be replaced keeps its inputs on their nets and loses only its
       output (plan, section Late change 1).
     - ``structure`` of ``hussar_eca_eco1`` with no new allow entry (runs
       025 and 026), and the ECO record view, which lists no replaced gate.
   * - DR21
     - No case of 1.3 has a clear beat after a framing error, and the
       testbench clears its prediction only at reset. A patch that clears
       one edge late, ignores ``in_ready`` or ignores value bit 0 passes the
       bench, the gate-level runs and coverage, and a mutant that removes the
       clear survives.
     - high
     - The patched testbench predicts the clear from each beat. Three new
       runs (``clear``, ``clear_stalls``, ``clear_soak``) cover offending and
       clear beats on consecutive edges in both orders, value bit 0 low and
       targets 11 to 15 after an error, clears behind a full queue, a clear
       at the first edge after reset, and clears under input and output
       stalls. The bench has twelve runs.
     - ``bench``, ``gatesim`` and ``mutants`` of ``hussar_eca_eco1``, and its
       fault ``eco1_clear_late``, a patched RTL that clears one edge late
       and fails the bench (runs 025 and 026).
   * - DR22
     - An incremental route on the routed database moves neighbouring nets
       and clock trunks whatever their wire type, so Metal4 and Via3 change
       and clock arrivals move under a fast hold margin of +0.096 ns. A
       ``[frozen]`` layer list written after the route only names what was
       left alone.
     - high
     - The changed nets are routed in a scratch session with every other net
       held as special wiring, and their wiring is spliced into the edited
       DEF. The held masks (Via3 and up) and ``clock_tree`` stand in
       ``[frozen]`` before the first ECO route, and the edit stops on a
       changed net with wiring on a held layer.
     - ``frozen`` of ``hussar_eca_eco1`` (runs 025 and 026), the fault
       ``eco1_edit_held_layer``, and the ECO record view's list of the masks
       that change.
   * - DR23
     - The record file had rows only for ``hussar_eca``, so the first full
       run of the ECO configuration would fail ``record``.
     - low
     - A first run with ``--record`` gives ``hussar_eca_eco1`` its own rows.
     - ``record`` at the release run 026.
   * - DR24
     - ``in_data[0]`` and ``in_data[31:28]`` gain loads and a path to the
       ``err_frame`` register, so the west interface's Liberty figures and
       antenna areas change although the pins and TopMetal1 do not.
     - low
     - The integration notes say what the chip must time and check again.
     - The LEF and Liberty models of 1.4 compared with 1.3's in the run
       record of run 025.
   * - DR25
     - A flat synthesis of the patched RTL can restructure logic far from
       the change, the product sums above all, where ``equiv`` then fails on
       a point it can't decide.
     - medium
     - The new netlist is compared with 1.3's outside the ``err_frame``
       cone first, and the ECO stops on any difference. Synthesis did build
       3260 other cones of other gates, so the comparison proves every other
       register, memory input and output equal in function.
     - ``make eco1-compare`` in CI and in every ECO build, its fault
       ``eco1_compare_unrelated_cone``, and ``equiv`` of
       ``hussar_eca_eco1`` (runs 025 and 026).
   * - DR30
     - The plan gave a west input about 4 ns by adding the port registers'
       clock arrival to the period. The port budgets count from the mean
       clock arrival, so the arrival cancels and an input has about 2.8 ns.
       The paths from ``in_valid``, ``in_data[0]`` and ``in_data[31:28]``
       through the clear decode to ``err_frame`` had +1.03 ns at 7.14 ns, so
       about -0.11 ns at 6.0 ns as placed in 1.4.
     - high
     - Both port budgets are derived from the mean arrival. The framing
       decode and the ``err_frame`` register sit beside the west pins.
     - The grade's input slacks at slow from the sign-off and from the
       hand-off views with the kit's Liberty, and the ``err_frame``
       register's place, in the run records of runs 030 and 031.
   * - DR31
     - The worst output path of 1.3 in mode ``func`` is a line-buffer flop
       that ends chain 5 and drives ``scan_out[5]`` (1.93 ns of
       clock-to-output and wire). At 6.0 ns it keeps +0.27 ns, and the kit's
       Liberty takes about 0.22 ns of that. ``err_frame`` crosses the die to
       its east pin within the same 2.2 ns.
     - high
     - Outputs get 2.2 ns of clock-to-output and wire from the mean
       arrival. Each scan chain ends on the flop nearest its ``scan_out``
       pin, and ``err_frame`` runs from the west to its east pin as a
       buffered route that the repair builds and the record times.
     - The grade's output slacks of every output group at slow, with both
       Liberty revisions, in the run records of runs 030 and 031, and the
       scan stitch's own check that every chain still ends on its chosen
       flop.
   * - DR32
     - The chip clocks the block and its neighbours at the block's mean
       register insertion (1.883 ns at slow). A lower insertion or a larger
       memory offset in the grade moves that mean, and a chip that only
       re-times the grade loses the difference from its port budgets.
     - medium
     - The memory offset stays 1.3's, and the grade's mean register
       insertion stays within 0.1 ns of 1.3's at slow and fast. The grade's
       clock tree has a strong root cell and leaf clusters of six to keep it
       there.
     - The project's clock check (``make layout-check-clocks``) on the
       grade's layout in every whole run, with the figures in the
       integration notes.
   * - DR33
     - Making the grade's settings variables of 1.3's scripts, with 1.3's
       values as defaults, edits scripts that a frozen design keeps as they
       are, and a matching layout hash would no longer show that 1.3's own
       scripts build 1.3.
     - high
     - The grade builds in a tree of its own, in which its own stage scripts
       and RTL files lie over 1.3's and 1.4's. 1.3's RTL, constraints, flow
       scripts and settings and synthesis script stay byte for byte as in
       1.4's commit ``d3ae7c1``.
     - ``make frozen-sources`` in the release runs up to release 1.7,
       besides the rebuilt layouts' hashes (run 034). Release 1.8 changes
       those sources for its repairs and drops the check.

   * - DR34
     - The stall sweeps gave drop ``k`` the length ``1 + (k mod 3)``, which
       reaches every length at every beat position only because 257 is prime.
       A line of 513 beats is a multiple of 3, so a sweep would reach 513 of
       its 1,539 length and position pairs, its own check would stop the
       generator, and about 1,580 drops would overflow the testbench's table
       of 1,024.
     - medium
     - The drop length follows the sweep's pass, so each pass of 513 drops,
       two beats apart, reaches every position once. The drop table holds
       2,048.
     - The four sweeps at 128 coils pass with the generator's completeness
       check, and ``make c128-sweep-rule-fails`` sees that check fail on
       1.3's rule (1,026 pairs missed), in CI.
   * - DR35
     - With 1.3's memory clock offset of 0.82 ns, a read of the 512-word
       high-pass memory at its slowest load keeps about 0.31 ns at slow
       (0.45 ns for the single-port memories), of which the kit's Liberty
       takes 0.2 ns, on a path with no logic to repair.
     - low
     - The clock tree clocks the memories about 1.0 ns before the registers
       at slow from its first build. Address, data and enables keep about
       4.6 ns.
     - The project's clock check (``make layout-check-clocks``) on the
       derivative's layout, and the read-register paths of all eight
       memories at slow with both Liberty revisions in the record of run 038.
   * - DR36
     - A coil map write at index 261 (bit 19 set, bits 27:20 = 5) must change
       nothing. A decode that checks only bit 27 writes ``map[5]``, and the
       config run's out-of-range write at index 200 does not catch it.
     - medium
     - The index run writes the map at ``128 + g`` and ``256 + g``, and a
       fault ignores bit 19 in the map decode.
     - The ``index`` run, and the fault ``c128_map_decode_bit19`` of
       ``hussar_eca_c128``, which ``index`` and ``soak2`` fail.
   * - DR37
     - 1.4's config run sends 0xA in bits 19:16, which 1.4 ignored. The
       derivative reads bit 19 as index bit 8, so a 64-coil host's beat can
       land 256 channels away.
     - low
     - The interface says that a host must send 0 in bit 19, and bits 18:16
       stay ignored. The derivative's config run sends 0x7 there.
     - The interface (section Configuration) and the integration notes
       (section Derivative C128).
   * - DR38
     - 1.3's reset tree has 125 leaves for about 900 sinks. The derivative
       has about 1,500, so the same rule builds a larger tree with new
       recovery figures.
     - low
     - The plan gives the tree's size (three levels of six below the root,
       259 buffers for 1506 sinks), and recovery and removal are checked
       again.
     - The project's reset check (``make reset-net``) on the derivative's
       layout in every whole run.
   * - DR39
     - With 1.3's margins, 87 grid units give 53.2% at 0.59 mm2 of cells,
       and at 0.60 mm2 no margin at 87 units reaches 53.0%.
     - low
     - The die is the grid unit that comes within 0.05 points of 53.0% with
       equal side margins of at least 10 sites.
     - The derivative's floorplan check at RTL freeze (run 035), with its
       fault ``c128_floorplan_start_utilization``, and the locked outline
       goals.
   * - DR40
     - The plan put the shifters between the interpolation's output register
       and the buffer entries. The egress loads ``out_data`` straight from
       ``result_beat`` whenever the output register is free and the buffer
       empty, so with ``out_ready`` high a sample of 1000 at ``s`` = 1 leaves
       as 1000, and under stalls only the beats that pass through the
       entries are doubled.
     - high
     - The gain register sits in the egress and loads ``s`` from the
       target-11 echo at the edge that pushes it. The shifters act on
       ``result_beat``, ahead of both the output register's multiplexer and
       the entries.
     - ``clear`` (changes with the output free), ``clear_stalls`` and
       ``clear_soak`` (changes with the output held), and the faults
       ``eco2_buffer_only`` and ``eco2_direct_only``.
   * - DR41
     - Each bit of ``s`` selects a stage of 16 multiplexers in each lane, so
       one register bit drives at least 32 selects, over the limit of 24
       sinks, and the ECO runs no clone stage.
     - high
     - One copy of the gain register for each lane, each with its reset.
       The project's fanout check runs on the ECO netlist.
     - The fanout check of the ECO's final layout (``check_flop_fanout`` in
       its final stage, and the layout checks of run 045).
   * - DR42
     - The reset tree's leaves drive 7 or 8 pins and the clock tree's up to
       8 sinks. New flops on the nearest leaves take them to 10 or 11, over
       the kit's fanout of 8.
     - high
     - The gain flops are the spare flops nearest the egress, which are
       already clock sinks. Every new reset pin joins a leaf with free loads:
       the leaves beside the egress are full, so the six flops get a new leaf
       of the tree's own cell on the nearest net of the level above, which
       takes a sixth load.
     - ``electrical`` of ``hussar_eca_eco2`` (run 045) and the gain flops'
       clock and reset arrivals against the trees' spread
       (``make eco2-paths``, run 042).
   * - DR43
     - 1.4's chains hold 784 or 785 flops and the scan checks allow a spread
       of 2. Three new flops on the chain nearest the egress give 787 or 788.
     - high
     - The gain flops are spares already on the chains, so no chain changes
       length.
     - The scan shift through all eight chains on the ECO's netlist and the
       sign-off's scan checks (run 045).
   * - DR44
     - Late change 1's route holds every net not on the changed list as fixed
       wiring. A start cell moved by legalization keeps its old wires, which
       open at its new pins, and a new cell placed under another net's Metal1
       or Via1 shorts to it.
     - high
     - The changed nets also take every net of a moved start cell and every
       net with Metal1, Via1 or Metal2 over or within a micron of a new cell.
       These are unrouted and routed again, and counted by kind.
     - ``routing`` and ``lvs`` of ``hussar_eca_eco2`` (run 045) and the ECO
       record's net counts (run 043).
   * - DR45
     - The interface holds ``L`` constant after short lines too, at most
       ``42 + 2*W``. After two full lines, three headers each cut short by
       the next with one configuration beat behind it, and full lines, the
       header of output line 4 left 38 edges after the last sample of line 5
       (41 on the grade), and 49 with twelve beats behind the third cut
       header only, over the bound of 48. The reorder can owe the rest of its
       line, a closed line in each of the other three records and 16 echoes,
       1044 items (2068 in C128), and the ingress's 10-bit ``backlog`` (11
       bits in C128) wrapped.
     - high
     - The ingress sizes ``backlog`` and its issued-late sum from
       ``4*(LINE_SAMPLES+1) + QUEUE_DEPTH``, 11 bits on 256-sample lines and
       12 in C128.
     - The segment of lines without samples in the ``clear`` run of every
       part, and the fault ``backlog_short`` of every configuration, which
       that run fails.
   * - DR46
     - The interface keeps the calibration and mixing tables through reset,
       and ``rst_n`` falls at any phase of ``clk``. The table enables were
       ``advance`` and the stage's valid bit, whose resets are asynchronous,
       so a reset a few tenths of a nanosecond after an edge with a table
       read, or during a table write, moved ``A_MEN``, ``A_REN``, ``A_WEN``
       and the clock gate's enable between edges, inside the macro's setup
       and hold window in about one reset of nine, and the word was
       undefined.
     - high
     - The enables and the gate enables come from ``rst_clocked_n``, a flop
       that samples the synchronized reset at every edge, and from
       ``table_advance`` and the two valid bits, which take the reset from it
       at an edge (the plan, section Clocks, reset and test).
     - The table memory testbench on all three parts' trees in the landing
       checks, and the fault ``table_enable_async`` of every configuration,
       which it fails.
   * - DR47
     - The requirements ask for setup and hold in every mode at slow and
       fast. Mode ``shift`` held ``scan_en`` at 1 and mode ``func`` at 0, so
       its net to the scan flops, the clock gates' test enables and the
       memory wrappers was a timing path in neither. With a minimum input
       delay of 0 ns against about 1.9 ns of clock insertion, its change
       between shift and capture could miss hold, which only the tester
       would show.
     - medium
     - Mode ``shift`` times ``scan_en`` as an input with the shift budget and
       holds only ``test_mode``. The flow leaves ``scan_en`` free during its
       repairs, so that it has a buffer tree and hold repair.
     - The sign-off's setup and hold checks of mode ``shift`` at slow and
       fast on the layout of every part.

Two questions from the review were not faults. The bench figure
``latency_cycles`` gives the minimum and maximum latency over the runs, which
is what the specification's limits read. The specification's cell figure of
64,000 is a ceiling at twice the estimate, while the window is sized toward
32,000.
