// Reads each line back from bank 0 in geometric order, position 4*g + f from channel 4*map[g] + f.
// Between lines the sequencer sends the queued echoes of the next line, then its header once the
// line is ready, then its positions in order. Every even position reads the word of its channel pair
// and the odd position after it takes the upper half, which leaves bank 0 one read in two cycles.
module eca_reorder
  import eca_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_clocked_n,
  input  logic             scan_en,
  input  logic             advance,

  // configuration queue
  input  logic             head_valid,
  input  logic [31:0]      head_beat,
  input  logic [2:0]       head_line,
  output logic             pop,

  // line records
  input  logic [3:0]       line_ready,
  input  logic [3:0][31:0] line_header,
  input  logic [3:0][POSITION_BITS:0] line_count,
  output logic             line_start,
  output logic [2:0]       sequence_line,

  // bank 0 read
  output logic             bank_read,
  output logic [POSITION_BITS-1:0] bank_read_address,
  input  logic [63:0]      bank_read_data,

  // calibration table request
  output logic             lookup_valid,
  output logic [1:0]       lookup_kind,
  output logic [POSITION_BITS-1:0] lookup_channel,
  output logic [3:0]       lookup_target,
  output logic [15:0]      lookup_value,

  // reordered item
  output logic             reordered_valid,
  output logic [1:0]       reordered_kind,
  output logic             reordered_odd,
  output logic [POSITION_BITS-1:0] reordered_channel,
  output logic [31:0]      reordered_data
);

  // The coil map is read through one-hot selects of the coil's low three bits and of the rest,
  // kept in flops beside the position, so that no decode lies between the counter and the map.
  localparam int SELECT_LOW = 8;
  localparam int SELECT_HIGH = COILS / SELECT_LOW;
  localparam int SELECT_LOW_BITS = $clog2(SELECT_LOW);

  logic        streaming;
  logic [POSITION_BITS-1:0] position;
  logic [SELECT_LOW-1:0]    select_low;
  logic [SELECT_HIGH-1:0]   select_high;
  logic [COIL_BITS-1:0]     coil_map [COILS];
  logic [COIL_BITS-1:0]     mapped_coil;
  logic [POSITION_BITS-1:0] channel;
  logic [POSITION_BITS:0]   samples;
  logic        echo_ready;
  logic        take_echo;
  logic        take_header;

  logic        fetch_valid;
  logic        fetch_read;
  logic [1:0]  fetch_kind;
  logic        fetch_odd;
  logic        fetch_zero;
  logic [POSITION_BITS-1:0] fetch_channel;
  logic [31:0] fetch_beat;

  logic        pending_valid;
  logic [1:0]  pending_kind;
  logic        pending_odd;
  logic        pending_zero;
  logic [POSITION_BITS-1:0] pending_channel;
  logic [31:0] pending_beat;
  logic        lookup_odd;
  logic        lookup_zero;
  logic [31:0] lookup_beat;

  logic [31:0] odd_half;
  logic        stage_clk;

  logic        map_write;
  logic [POSITION_BITS-1:0] map_index;
  logic        map_clk;

  // next item
  assign echo_ready = head_valid && head_line == sequence_line;
  assign take_echo = ~streaming & echo_ready;
  assign take_header = ~streaming & ~echo_ready & line_ready[sequence_line[1:0]];
  assign pop = advance & take_echo;
  assign line_start = advance & take_header;

  // The record of the line keeps its count while the line streams, because the next line with the
  // same record can only close once the sequencer has moved past this one.
  assign samples = line_count[sequence_line[1:0]];

  always_comb begin
    mapped_coil = '0;
    for (int coil = 0; coil < COILS; coil++) begin
      if (select_high[coil / SELECT_LOW] && select_low[coil % SELECT_LOW]) begin
        mapped_coil = mapped_coil | coil_map[coil];
      end
    end
  end

  assign channel = {mapped_coil, position[1:0]};

  // Control state stays on the free clock with plain enables, so that the reset also acts at
  // the first edge while the stage clock is held off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      position <= '0;
      select_low <= SELECT_LOW'(1);
      select_high <= SELECT_HIGH'(1);
      sequence_line <= '0;
    end else if (advance) begin
      if (streaming) begin
        position <= position + POSITION_BITS'(1);
        // The selects move on with the coil, and the last position takes them back to coil 0,
        // where they wait for the next line as the position does.
        if (position[1:0] == 2'b11) begin
          select_low <= {select_low[SELECT_LOW-2:0], select_low[SELECT_LOW-1]};
        end
        if (position[SELECT_LOW_BITS+1:0] == '1) begin
          select_high <= {select_high[SELECT_HIGH-2:0], select_high[SELECT_HIGH-1]};
        end
        if (position == POSITION_BITS'(LINE_SAMPLES - 1)) begin
          streaming <= 1'b0;
          sequence_line <= sequence_line + 3'd1;
        end
      end else if (take_header) begin
        streaming <= 1'b1;
        position <= '0;
      end
    end
  end

  // coil map, written as its echo is fetched
  assign map_index = beat_index(fetch_beat);
  assign map_write = advance && fetch_valid && fetch_kind == BEAT_CONFIG
    && fetch_beat[31:28] == TARGET_COIL_MAP && map_index[POSITION_BITS-1:COIL_BITS] == '0;

  // The gate also opens in reset, so that the map's reset acts at the first edge even when rst_n
  // never fell, as in a simulation that starts in reset.
  eca_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int coil = 0; coil < COILS; coil++) begin
        coil_map[coil] <= COIL_BITS'(coil);
      end
    end else begin
      coil_map[map_index[COIL_BITS-1:0]] <= fetch_beat[COIL_BITS-1:0];
    end
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      pending_valid <= 1'b0;
      reordered_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= streaming | take_echo | take_header;
      fetch_read <= streaming & ~position[0];
      pending_valid <= lookup_valid;
      reordered_valid <= pending_valid;
    end
  end

  // The calibration table's enables are formed from this bit, so it takes the reset at an edge.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= fetch_valid;
    end
  end

  // stage registers
  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (streaming) begin
      fetch_kind <= BEAT_SAMPLE;
    end else if (take_echo) begin
      fetch_kind <= BEAT_CONFIG;
    end else begin
      fetch_kind <= BEAT_HEADER;
    end
    fetch_odd <= streaming & position[0];
    fetch_zero <= {1'b0, channel} >= samples;
    fetch_channel <= streaming ? channel : beat_index(head_beat);

    lookup_kind <= fetch_kind;
    lookup_odd <= fetch_odd;
    lookup_zero <= fetch_zero;
    lookup_channel <= fetch_channel;
    lookup_beat <= fetch_beat;

    pending_kind <= lookup_kind;
    pending_odd <= lookup_odd;
    pending_zero <= lookup_zero;
    pending_channel <= lookup_channel;
    pending_beat <= lookup_beat;

    reordered_kind <= pending_kind;
    reordered_odd <= pending_odd;
    reordered_channel <= pending_channel;
    // The odd position takes the upper half loaded with the even one. The reload at the edge where
    // the odd position moves on does no harm, because that edge still takes the old half.
    odd_half <= bank_read_data[63:32];
  end

  // The layout copies these registers for their fanout, and a copy agrees with its source
  // from the reset on only if both are reset.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_beat <= '0;
      reordered_data <= '0;
    end else begin
      fetch_beat <= take_echo ? head_beat : line_header[sequence_line[1:0]];
      if (pending_kind != BEAT_SAMPLE) begin
        reordered_data <= pending_beat;
      end else if (pending_zero) begin
        reordered_data <= '0;
      end else if (pending_odd) begin
        reordered_data <= odd_half;
      end else begin
        reordered_data <= bank_read_data[31:0];
      end
    end
  end

  assign lookup_target = lookup_beat[31:28];
  assign lookup_value = lookup_beat[15:0];

  // bank 0 read, the slot is the line number bit 0
  assign bank_read = advance & fetch_read;
  assign bank_read_address = {sequence_line[0], fetch_channel[POSITION_BITS-1:1]};

  // no two reads in a row, which leaves a held write its cycle
  assert property (@(posedge clk) disable iff (!rst_n) bank_read |=> !bank_read);

  // selects of the position's coil
  assert property (@(posedge clk) disable iff (!rst_n)
    select_low == SELECT_LOW'(1) << position[SELECT_LOW_BITS+1:2]
    && select_high == SELECT_HIGH'(1) << position[POSITION_BITS-1:SELECT_LOW_BITS+2]);

endmodule
