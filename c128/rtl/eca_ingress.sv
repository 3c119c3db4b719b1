// Frames the input and fills bank 0 two channels a word, in the slot given by bit 0 of the line
// number. Headers go to one of four line records and configuration beats to the queue, tagged with
// the line they belong to. in_ready is a flop that promises room for a beat of any type at the next
// edge, and it is worked out for each type of beat that this edge may accept.
module eca_ingress
  import eca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [BEAT_WIDTH-1:0] in_data,
  output logic                  in_ready,
  output logic                  err_frame,

  // configuration queue
  output logic                  push,
  output logic [31:0]           push_beat,
  output logic [2:0]            push_line,
  input  logic [4:0]            queue_count,

  // line records
  output logic [3:0]            line_ready,
  output logic [3:0][31:0]      line_header,
  output logic [3:0][POSITION_BITS:0] line_count,
  input  logic                  line_start,
  input  logic [2:0]            sequence_line,

  // bank 0 write, one word held
  input  logic                  bank_read,
  output logic                  bank_write,
  output logic [POSITION_BITS-1:0] bank_write_address,
  output logic [63:0]           bank_write_data
);

  // Full lines must start exactly two edges after their last sample. To hold that, the ingress
  // models the reorder as a server of one item a cycle, with a header and a position for each
  // channel of a line and one echo for each configuration beat, each counted from the edge before
  // its first chance to be issued. The reorder can owe at most the rest of the line it reads, a
  // closed line in each of the other three records and a full queue of echoes.
  localparam int BACKLOG_MOST = 4 * (LINE_SAMPLES + 1) + QUEUE_DEPTH;
  localparam int BACKLOG_BITS = $clog2(BACKLOG_MOST + 1);
  localparam int LATE_BITS = BACKLOG_BITS + 1;
  localparam logic [BACKLOG_BITS-1:0] LINE_ITEMS = BACKLOG_BITS'(LINE_SAMPLES + 1);
  localparam logic [POSITION_BITS-1:0] LAST_SAMPLE = POSITION_BITS'(LINE_SAMPLES - 1);
  localparam int COUNT_BITS = POSITION_BITS + 1;
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(LINE_SAMPLES);

  logic             accept;
  logic             take_sample;
  logic             take_header;
  logic             take_config;
  logic             take_reserved;
  logic             take_clear;
  logic             store;
  logic             close_full;
  logic             close_short;
  logic [2:0]       open_line;

  logic             line_open;
  logic [POSITION_BITS-1:0] sample_count;
  logic [2:0]       line_number;
  logic [3:0]       record_valid;
  logic [3:0]       record_ready;
  logic             full_pending;
  logic [1:0]       full_record;
  logic [BACKLOG_BITS-1:0] backlog;
  logic             short_pending;

  logic             pack_even;
  logic             pack_pair;
  logic             capture_header;
  logic             capture_config;
  logic [1:0]       capture_record;
  logic [POSITION_BITS-1:0] pack_address;
  logic [31:0]      beat;
  logic [31:0]      even_half;
  logic             write_pending;

  logic             beat_clk;
  logic             even_clk;
  logic             pair_clk;

  logic [3:0]       header_set;
  logic [3:0]       ready_set;

  logic             room_idle;
  logic             room_sample;
  logic             room_header;
  logic             room_config;
  logic             ready_next;

  // beat at this edge
  assign accept = in_valid & in_ready;
  assign take_sample = accept & (in_data[33:32] == BEAT_SAMPLE);
  assign take_header = accept & (in_data[33:32] == BEAT_HEADER);
  assign take_config = accept & (in_data[33:32] == BEAT_CONFIG);
  assign take_reserved = accept & (in_data[33:32] == BEAT_RESERVED);
  assign take_clear = take_config & (in_data[31:28] == 4'd10) & in_data[0];
  assign store = take_sample & line_open;
  assign close_full = store & (sample_count == LAST_SAMPLE);
  assign close_short = take_header & line_open;
  assign open_line = line_open ? line_number + 3'd1 : line_number;

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      sample_count <= '0;
      line_number <= '0;
      err_frame <= 1'b0;
    end else begin
      if (take_header) begin
        line_open <= 1'b1;
        sample_count <= '0;
      end else if (store) begin
        line_open <= ~close_full;
        sample_count <= sample_count + POSITION_BITS'(1);
      end
      if (close_full || close_short) begin
        line_number <= line_number + 3'd1;
      end
      // set by a cut line, a sample outside a line and a reserved beat, cleared by a clear beat
      if (close_short || (take_sample && !line_open) || take_reserved) begin
        err_frame <= 1'b1;
      end else if (take_clear) begin
        err_frame <= 1'b0;
      end
    end
  end

  // line records
  always_comb begin
    header_set = '0;
    ready_set = '0;
    if (take_header) begin
      header_set[open_line[1:0]] = 1'b1;
    end
    if (close_short) begin
      ready_set[line_number[1:0]] = 1'b1;
    end
    if (full_pending) begin
      ready_set[full_record] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_ready <= '0;
      full_pending <= 1'b0;
      full_record <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (header_set[index]) begin
          record_valid[index] <= 1'b1;
        end else if (line_start && sequence_line[1:0] == 2'(index)) begin
          record_valid[index] <= 1'b0;
        end
        if (ready_set[index]) begin
          record_ready[index] <= 1'b1;
        end else if (line_start && sequence_line[1:0] == 2'(index)) begin
          record_ready[index] <= 1'b0;
        end
      end
      full_pending <= close_full;
      if (close_full) begin
        full_record <= line_number[1:0];
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_record
    logic        header_clk;
    logic        count_clk;
    logic [31:0] header;
    logic [POSITION_BITS:0] count;

    eca_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (capture_header && capture_record == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= beat;
    end

    // a full line is counted an edge late, in time for its start
    eca_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (ready_set[index]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= full_pending ? FULL_COUNT : {1'b0, sample_count};
    end

    assign line_header[index] = header;
    assign line_count[index] = count;
  end

  assign line_ready = record_ready;

  // reorder backlog
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      short_pending <= 1'b0;
    end else begin
      // A cut line can start one edge after its header. It is counted an edge late, together
      // with the item the reorder issues at that edge, to keep the input pins out of this sum.
      if (short_pending) begin
        backlog <= backlog + LINE_ITEMS - BACKLOG_BITS'(1) + BACKLOG_BITS'(capture_config);
      end else if (full_pending) begin
        backlog <= backlog - BACKLOG_BITS'(backlog != '0) + LINE_ITEMS + BACKLOG_BITS'(capture_config);
      end else begin
        backlog <= backlog - BACKLOG_BITS'(backlog != '0) + BACKLOG_BITS'(capture_config);
      end
      short_pending <= close_short;
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_even <= 1'b0;
      pack_pair <= 1'b0;
      capture_header <= 1'b0;
      capture_config <= 1'b0;
    end else begin
      pack_even <= store & ~sample_count[0];
      // an odd channel completes a word, and a cut line writes its last even channel alone
      pack_pair <= (store | close_short) & sample_count[0];
      capture_header <= take_header;
      capture_config <= take_config;
    end
  end

  eca_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // The layout copies this register for its fanout, and a copy agrees with its source
  // from the reset on only if both are reset.
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= in_data[31:0];
    end
  end

  always_ff @(posedge beat_clk) begin
    pack_address <= {line_number[0], sample_count[POSITION_BITS-1:1]};
    capture_record <= open_line[1:0];
    push_line <= line_number;
  end

  assign push = capture_config;
  assign push_beat = beat;

  // pair packing
  eca_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (pack_even),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_half <= beat;
  end

  eca_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pack_pair),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    bank_write_data <= {beat, even_half};
    bank_write_address <= pack_address;
  end

  // a read takes the cycle and the word waits one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pack_pair | (write_pending & bank_read);
    end
  end

  assign bank_write = write_pending;

  // Room for any beat at the next edge, for each beat this edge may take. A sample that completes a
  // word must wait until the reorder is past the line that last used the slot, and the last sample
  // must wait until the backlog lets its line start on time. Pops and record releases at this edge
  // are left out, which can only hold in_ready low a cycle longer.
  function automatic logic room(
    input logic                     open,
    input logic [POSITION_BITS-1:0] count,
    input logic [2:0]               number,
    input logic [3:0]               valid,
    input logic                     queue_full,
    input logic                     close_late
  );
    logic [2:0] ahead;
    logic       write_ok;
    logic       header_ok;
    logic       sample_ok;
    ahead = number - sequence_line;
    write_ok = ahead <= 3'd1;
    if (open) begin
      header_ok = !valid[2'(number + 3'd1)] && (!count[0] || write_ok);
      sample_ok = (!count[0] || write_ok) && (count != LAST_SAMPLE || !close_late);
    end else begin
      header_ok = !valid[number[1:0]];
      sample_ok = 1'b1;
    end
    return header_ok && sample_ok && !queue_full;
  endfunction

  always_comb begin
    logic [5:0] waiting;
    logic [LATE_BITS-1:0] issued_late;
    waiting = 6'(queue_count) + 6'(capture_config);
    issued_late = LATE_BITS'(backlog) + LATE_BITS'(capture_config);
    room_idle = room(line_open, sample_count, line_number, record_valid,
      waiting >= 6'd16, issued_late > LATE_BITS'(3));
    room_config = room(line_open, sample_count, line_number, record_valid,
      waiting >= 6'd15, issued_late > LATE_BITS'(2));
    room_sample = room(sample_count != LAST_SAMPLE, sample_count + POSITION_BITS'(1),
      (sample_count == LAST_SAMPLE) ? line_number + 3'd1 : line_number, record_valid,
      waiting >= 6'd16, issued_late > LATE_BITS'(3));
    room_header = room(1'b1, '0, open_line, record_valid | (4'b0001 << open_line[1:0]),
      waiting >= 6'd16, issued_late > LATE_BITS'(3));
    if (take_header) begin
      ready_next = room_header;
    end else if (take_config) begin
      ready_next = room_config;
    end else if (store) begin
      ready_next = room_sample;
    end else begin
      ready_next = room_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // schedule checks
  assert property (@(posedge clk) disable iff (!rst_n) !(pack_pair && write_pending && bank_read));
  assert property (@(posedge clk) disable iff (!rst_n)
    (store && sample_count[0]) |-> (line_number - sequence_line) <= 3'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
    take_header |-> !record_valid[open_line[1:0]]);

endmodule
