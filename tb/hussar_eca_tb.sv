// Self-checking testbench of hussar_eca, one run per +test=NAME from tests/cases
`timescale 1ns/1ps

module hussar_eca_tb;
  import eca_pkg::*;

  localparam int MAX_INPUTS = 16384;
  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_DROPS = 1024;
  localparam int MAX_LINES = 256;
  localparam int META_WORDS = 64;
  localparam int MAX_SEGMENTS = (META_WORDS - 16) / 2;
  localparam logic [31:0] MAGIC = 32'h4543_4131;
  localparam int LATENCY_BOUND = 42 + 2 * WINDOW_COILS;
  localparam int STALL_LIMIT = 4000;
  localparam int TAIL_CYCLES = 800;
  localparam int INITIAL_RESET_EDGES = 3;
  localparam logic [15:0] UNTIL_RESET = 16'hFFFF;

  // meta word places, as written by model/gen_cases.py
  localparam int META_MAGIC = 0;
  localparam int META_WINDOW = 1;
  localparam int META_INPUTS = 2;
  localparam int META_SEGMENTS = 3;
  localparam int META_DROPS = 4;
  localparam int META_READY_FROM = 5;
  localparam int META_READY_TO = 6;
  localparam int META_LINE_CYCLES_FROM = 7;
  localparam int META_CYCLE_LIMIT = 8;
  localparam int META_LFSR_FROM = 9;
  localparam int META_LFSR_SEED = 10;
  localparam int META_TEST_MODE = 11;
  localparam int META_SEGMENT_TABLE = 16;

  // Clock
  logic clk = 1'b0;
  real period_ns = 7.14;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [33:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [33:0] out_data;
  logic        out_ready = 1'b1;
  logic        err_frame;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

  hussar_eca dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .err_frame (err_frame),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // Case files
  logic [63:0] inputs   [MAX_INPUTS];
  logic [63:0] expected [MAX_OUTPUTS];
  logic [63:0] drops    [MAX_DROPS];
  logic [31:0] meta     [META_WORDS];

  string test_name = "";
  int input_count = 0;
  int segment_count = 0;
  int drop_count = 0;
  int segment_first [MAX_SEGMENTS];
  int segment_length [MAX_SEGMENTS];
  int segment_minimum [MAX_SEGMENTS];

  // Run state
  longint edges = 0;
  int segment = 0;
  int out_index = 0;
  int taken = 0;
  int in_index = 0;
  int idle_left = 0;
  logic reset_done = 1'b0;
  int reset_edges = 0;
  longint reset_mark = 0;
  longint release_mark = 0;
  logic in_reset = 1'b1;
  logic in_sync = 1'b0;
  longint last_progress = 0;
  int tail = 0;

  logic err_expected = 1'b0;
  int err_beat = -1;
  longint err_edge = -1;
  logic held = 1'b0;
  logic [33:0] held_data = '0;
  int drop_index = 0;
  int drop_left = 0;
  logic hold_until_reset = 1'b0;
  logic dropped = 1'b0;
  logic [15:0] lfsr = 16'h0001;
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  logic line_open = 1'b0;
  int lines_opened = 0;
  int lines_closed = 0;
  int current_line = 0;
  int headers_seen = 0;
  longint close_edge [MAX_LINES];

  int input_waits = 0;
  int output_waits = 0;
  int latency = -1;
  int latency_lines = 0;
  longint last_header_edge = -1;
  int line_cycles = -1;

  function automatic int field(input logic [63:0] word, input int low, input int width);
    return int'((word >> low) & ((64'd1 << width) - 1));
  endfunction

  function automatic string describe(input int index);
    int line;
    int position;
    line = -1;
    position = -1;
    for (int i = segment_first[segment]; i <= segment_first[segment] + index; i++) begin
      if (expected[i][33:32] == 2'd1) begin
        line++;
        position = -1;
      end else if (expected[i][33:32] == 2'd0) begin
        position++;
      end
    end
    if (expected[segment_first[segment] + index][33:32] == 2'd2)
      return $sformatf("configuration echo after output line %0d", line);
    if (position < 0) return $sformatf("header of output line %0d", line);
    return $sformatf("output line %0d position %0d", line, position);
  endfunction

  task automatic fail(input string message);
    $display("[%0t] edge %0d: %s", $realtime, edges + 1, message);
    $display("BENCH FAIL");
    $error("%s: %s", test_name, message);
    $finish;
  endtask

  task automatic load();
    string stem;
    int first;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $error("no +test=NAME given");
      $finish;
    end
    stem = {"tests/cases/", test_name};
    for (int i = 0; i < META_WORDS; i++) meta[i] = '0;
    for (int i = 0; i < MAX_INPUTS; i++) inputs[i] = '1;
    for (int i = 0; i < MAX_OUTPUTS; i++) expected[i] = '1;
    for (int i = 0; i < MAX_DROPS; i++) drops[i] = '1;
    $readmemh({stem, ".meta.hex"}, meta);
    if (meta[META_MAGIC] !== MAGIC) fail({"cannot read ", stem, ".meta.hex"});
    if (meta[META_WINDOW] != WINDOW_COILS)
      fail($sformatf("cases made for WINDOW_COILS = %0d, the package has %0d, run make cases",
                     meta[META_WINDOW], WINDOW_COILS));
    input_count = int'(meta[META_INPUTS]);
    segment_count = int'(meta[META_SEGMENTS]);
    drop_count = int'(meta[META_DROPS]);
    if (input_count < 1 || input_count >= MAX_INPUTS) fail("input count out of range");
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) fail("segment count out of range");
    if (drop_count >= MAX_DROPS) fail("drop count out of range");
    first = 0;
    for (int s = 0; s < segment_count; s++) begin
      segment_first[s] = first;
      segment_length[s] = int'(meta[META_SEGMENT_TABLE + 2 * s]);
      segment_minimum[s] = int'(meta[META_SEGMENT_TABLE + 2 * s + 1]);
      first += segment_length[s];
    end
    if (first >= MAX_OUTPUTS) fail("output count out of range");
    $readmemh({stem, ".in.hex"}, inputs);
    $readmemh({stem, ".out.hex"}, expected);
    $readmemh({stem, ".drops.hex"}, drops);

    // A short file leaves the all-ones fill, which no generated word has
    if (&inputs[input_count - 1] || !(&inputs[input_count])) fail({"bad ", stem, ".in.hex"});
    if (first > 0 && (&expected[first - 1] || !(&expected[first])))
      fail({"bad ", stem, ".out.hex"});
    if (&drops[drop_count] !== 1'b1 || (drop_count > 0 && &drops[drop_count - 1]))
      fail({"bad ", stem, ".drops.hex"});
    test_mode = meta[META_TEST_MODE][0];
    lfsr = meta[META_LFSR_SEED][15:0] == 16'h0 ? 16'h0001 : meta[META_LFSR_SEED][15:0];
  endtask

  always @(posedge clk) edges <= edges + 1;

  // Control state that a reset clears on both sides
  task automatic restart_tracking();
    err_expected = 1'b0;
    err_beat = -1;
    err_edge = -1;
    held = 1'b0;
    drop_left = 0;
    hold_until_reset = 1'b0;
    dropped = 1'b0;
    line_open = 1'b0;
    lines_opened = 0;
    lines_closed = 0;
    headers_seen = 0;
    last_header_edge = -1;
    for (int i = 0; i < MAX_LINES; i++) close_edge[i] = -1;
  endtask

  task automatic start_reset(input int length);
    if (out_index < segment_minimum[segment])
      fail($sformatf("only %0d of at least %0d beats left before the reset", out_index,
                     segment_minimum[segment]));
    rst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    in_reset = 1'b1;
    reset_mark = edges;
    reset_edges = length;
    reset_done = 1'b1;
    segment++;
    out_index = 0;
    restart_tracking();
    last_progress = edges;
  endtask

  // While rst_n is low, and until the synchronizer has released it
  task automatic check_reset();
    if (in_reset) begin
      if (edges - reset_mark >= 1) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b in reset", in_ready, out_valid));
        if (err_frame !== 1'b0) fail($sformatf("err_frame %b in reset", err_frame));
      end
      if (edges - reset_mark >= reset_edges) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        in_sync = 1'b1;
        release_mark = edges;
        last_progress = edges;
      end
    end else if (in_sync) begin
      if (test_mode == 1'b1) begin
        // the synchronizer is bypassed, so the first edge already releases the engine
        if (in_ready !== 1'b1 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b at the first edge after rst_n rose in test mode",
                         in_ready, out_valid));
        in_sync = 1'b0;
      end else if (edges - release_mark < 3) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b at edge %0d after rst_n rose", in_ready,
                         out_valid, edges - release_mark));
      end else begin
        if (in_ready !== 1'b1) fail("in_ready not high at the third edge after rst_n rose");
        in_sync = 1'b0;
      end
    end
  endtask

  task automatic drive_ready();
    while (drop_index < drop_count && int'(drops[drop_index][23:16]) < segment) drop_index++;
    out_ready = 1'b1;
    if (hold_until_reset || drop_left > 0) begin
      out_ready = 1'b0;
      if (drop_left > 0) drop_left--;
    end else if (drop_index < drop_count && int'(drops[drop_index][23:16]) == segment
                 && int'(drops[drop_index][63:32]) <= out_index) begin
      if (drops[drop_index][15:0] == UNTIL_RESET) hold_until_reset = 1'b1;
      else drop_left = int'(drops[drop_index][15:0]) - 1;
      drop_index++;
      out_ready = 1'b0;
    end else if (meta[META_LFSR_FROM] != 0
                 && (segment > 0 || out_index >= int'(meta[META_LFSR_FROM]))) begin
      out_ready = lfsr[1:0] != 2'b00;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    if (!out_ready) dropped = 1'b1;
  endtask

  task automatic header_seen(input longint at);
    int line;
    line = headers_seen;
    headers_seen++;
    if (line + 1 >= MAX_LINES) fail("too many lines for the bench");
    if (lines_closed < line + 2)
      fail($sformatf("header of output line %0d before input line %0d closed", line, line + 1));
    if (!dropped && close_edge[line + 1] >= 0) begin
      int measured;
      measured = int'(at - close_edge[line + 1]);
      if (latency < 0) latency = measured;
      else if (measured != latency)
        fail($sformatf("latency %0d at output line %0d, earlier lines had %0d", measured, line,
                       latency));
      if (measured > LATENCY_BOUND)
        fail($sformatf("latency %0d above the bound of %0d", measured, LATENCY_BOUND));
      latency_lines++;
    end
    if (segment == 0 && meta[META_LINE_CYCLES_FROM] != 0) begin
      if (line >= int'(meta[META_LINE_CYCLES_FROM]) && last_header_edge >= 0 && !dropped)
        if (int'(at - last_header_edge) > line_cycles) line_cycles = int'(at - last_header_edge);
      last_header_edge = at;
    end
  endtask

  task automatic check_output();
    longint at;
    logic [33:0] want;
    at = edges + 1;
    if (held && (out_valid !== 1'b1 || out_data !== held_data))
      fail($sformatf("output beat %09h withdrawn or changed to %b/%09h before it was taken",
                     held_data, out_valid, out_data));
    if (out_valid === 1'b1) begin
      if (out_index >= segment_length[segment])
        fail($sformatf("unexpected output beat %09h after all %0d expected", out_data,
                       segment_length[segment]));
      if (!held && out_data[33:32] == 2'd1) header_seen(at);
      if (out_ready) begin
        want = expected[segment_first[segment] + out_index][33:0];
        if (out_data !== want)
          fail($sformatf("mismatch at segment %0d beat %0d (%s): expected %09h, got %09h",
                         segment, out_index, describe(out_index), want, out_data));
        out_index++;
        taken++;
        last_progress = edges;
        held = 1'b0;
      end else begin
        held = 1'b1;
        held_data = out_data;
        output_waits++;
      end
    end else begin
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b", out_valid));
      held = 1'b0;
    end
  endtask

  task automatic accepted(input logic [63:0] word, input longint at);
    if (word[33:32] == 2'd1) begin
      if (line_open) lines_closed++;
      line_open = 1'b1;
      current_line = lines_opened;
      lines_opened++;
    end
    if (word[41]) begin
      lines_closed++;
      line_open = 1'b0;
      if (current_line < MAX_LINES) close_edge[current_line] = at;
    end
    if (word[42] && !err_expected) begin
      err_expected = 1'b1;
      err_beat = in_index;
      err_edge = at;
    end
    last_progress = edges;
  endtask

  // Idle cycles carry noise, and so does a beat offered while in_ready is
  // low, because no transfer can take place at that edge.
  task automatic drive_input();
    logic [63:0] word;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    in_data = noise[33:0];
    if (in_index >= input_count) begin
      in_valid = 1'b0;
      return;
    end
    word = inputs[in_index];
    if (idle_left > 0) begin
      in_valid = 1'b0;
      idle_left--;
      return;
    end
    if (in_ready === 1'b1) begin
      in_valid = 1'b1;
      in_data = word[33:0];
      accepted(word, edges + 1);
      in_index++;
      reset_done = 1'b0;
      if (in_index < input_count) idle_left = field(inputs[in_index], 48, 16);
    end else begin
      in_valid = noise[40];
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b", in_ready));
      if (!in_sync) input_waits++;
      if (!in_sync && in_index >= int'(meta[META_READY_FROM])
          && in_index < int'(meta[META_READY_TO]))
        fail($sformatf("in_ready low at input beat %0d of the back-to-back lines", in_index));
    end
  endtask

  task automatic finish_run();
    if (latency_lines == 0) fail("no line gave a latency figure");
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE window_coils %0d", WINDOW_COILS);
    if (meta[META_LINE_CYCLES_FROM] != 0) begin
      if (line_cycles < 0) fail("no line gave a line_cycles figure");
      $display("FIGURE line_cycles %0d", line_cycles);
      if (line_cycles != LINE_SAMPLES + 1)
        fail($sformatf("line_cycles %0d, must be %0d", line_cycles, LINE_SAMPLES + 1));
    end
    $display("FIGURE cycles %0d", edges);
    $display("%s: %0d input beats, %0d output beats, %0d lines measured, latency %0d",
             test_name, input_count, taken, latency_lines, latency);
    $display("%s: %0d cycles with in_ready low under a beat, %0d with a beat held at the output",
             test_name, input_waits, output_waits);
    $display("BENCH PASS");
    $finish;
  endtask

  // One step per falling edge: outputs are stable, and every transfer
  // decided here happens at the next rising edge.
  initial begin
    load();
    restart_tracking();
    reset_mark = 0;
    reset_edges = INITIAL_RESET_EDGES;
    idle_left = field(inputs[0], 48, 16);
    forever begin
      @(negedge clk);
      if (edges > longint'(meta[META_CYCLE_LIMIT]))
        fail($sformatf("cycle limit of %0d reached", meta[META_CYCLE_LIMIT]));
      if (edges - last_progress > STALL_LIMIT)
        fail($sformatf("no beat moved for %0d cycles, %0d of %0d inputs sent, %0d of %0d outputs",
                       STALL_LIMIT, in_index, input_count, out_index, segment_length[segment]));
      check_reset();
      if (in_reset) continue;
      if (err_frame !== err_expected)
        fail($sformatf("err_frame %b, expected %b%s", err_frame, err_expected, err_expected
                       ? $sformatf(" from edge %0d, which accepted input beat %0d (%09h)",
                                   err_edge, err_beat, inputs[err_beat][33:0]) : ""));
      if (!reset_done && in_index < input_count && idle_left == 0
          && field(inputs[in_index], 44, 4) != 0) begin
        start_reset(field(inputs[in_index], 44, 4));
        continue;
      end
      drive_ready();
      check_output();
      drive_input();
      if (in_index >= input_count && segment == segment_count - 1
          && out_index == segment_length[segment]) begin
        tail++;
        if (tail >= TAIL_CYCLES) finish_run();
        last_progress = edges;
      end
    end
  end

endmodule
