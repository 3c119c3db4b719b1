// Back half of the engine: high-pass, line buffers, baseline, interpolation and egress.
// Every item of the stream moves down a fixed line of stages, so the output is the
// input delayed by a fixed number of advancing cycles. On the way, each sample slot
// of line n+1 takes output line n's sample at the same position, header n+1 is replaced
// by the stored header n, echoes pass unchanged, and line 0's header and samples drop.
// Past the high-pass the line keeps only each item's kind and control fields, and an
// echo's beat travels in the datapath, which the baseline and the blends pass unchanged.
module eca_back (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

  input  logic        stream_valid,
  input  logic [33:0] stream_beat,
  input  logic [7:0]  stream_position,
  output logic        advance,
  output logic        table_advance,

  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_ready
);

  localparam int RADIUS = (eca_pkg::WINDOW_COILS - 1) / 2;

  // stages after the stream registers
  localparam int HIGH_STAGE = 4;
  localparam int CENTER_STAGE = HIGH_STAGE + 1 + 4 * RADIUS;
  localparam int BASE_STAGE = CENTER_STAGE + 3;
  localparam int BASE_LEAD_STAGE = BASE_STAGE - 4;
  localparam int EDGE_STAGE = BASE_STAGE + 4;
  localparam int COIL_STAGE = EDGE_STAGE + 1;
  localparam int LINE_STAGE = EDGE_STAGE + 4;
  localparam int LAST_STAGE = EDGE_STAGE + 6;

  logic        stage_clk;
  logic        header_clk;

  logic        high_valid;
  logic [33:0] high_beat;
  logic [7:0]  high_position;
  logic [31:0] high_now;
  logic [31:0] high_prev;
  logic [31:0] baselined;
  logic [31:0] baselined_prev;
  logic [31:0] interpolated;

  logic        stage_valid [HIGH_STAGE:LAST_STAGE];
  logic [1:0]  stage_kind [HIGH_STAGE:LAST_STAGE];
  logic        stage_config [HIGH_STAGE:LAST_STAGE];
  logic        stage_baseline_on [HIGH_STAGE:LAST_STAGE];
  logic        stage_interpolation_on [HIGH_STAGE:LAST_STAGE];
  logic        stage_header [HIGH_STAGE:LAST_STAGE];
  logic        stage_sample [HIGH_STAGE:LAST_STAGE];
  logic        stage_control [HIGH_STAGE:LAST_STAGE];

  logic        lead_header;
  logic        lead_sample;
  logic [31:0] header_latest;
  logic [31:0] header_previous;
  logic [1:0]  last_count;
  logic        drop;
  logic        result_valid;
  logic [33:0] result_beat;

  assign lead_header = stream_valid & (stream_beat[33:32] == eca_pkg::BEAT_HEADER);
  assign lead_sample = stream_valid & (stream_beat[33:32] == eca_pkg::BEAT_SAMPLE);

  eca_highpass u_highpass (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (stream_valid),
    .in_beat      (stream_beat),
    .in_position  (stream_position),
    .out_valid    (high_valid),
    .out_beat     (high_beat),
    .out_position (high_position)
  );

  // item line
  assign stage_valid[HIGH_STAGE] = high_valid;
  assign stage_kind[HIGH_STAGE] = high_beat[33:32];
  assign stage_config[HIGH_STAGE] = (high_beat[33:32] == eca_pkg::BEAT_CONFIG)
                                  & (high_beat[31:28] == eca_pkg::TARGET_CONTROL);
  assign stage_baseline_on[HIGH_STAGE] = high_beat[eca_pkg::CONTROL_BASELINE];
  assign stage_interpolation_on[HIGH_STAGE] = high_beat[eca_pkg::CONTROL_INTERPOLATION];

  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  for (genvar stage = HIGH_STAGE + 1; stage <= LAST_STAGE; stage++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else if (advance) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_kind[stage] <= stage_kind[stage-1];
      stage_config[stage] <= stage_config[stage-1];
      stage_baseline_on[stage] <= stage_baseline_on[stage-1];
      stage_interpolation_on[stage] <= stage_interpolation_on[stage-1];
    end
  end

  for (genvar stage = HIGH_STAGE; stage <= LAST_STAGE; stage++) begin : g_kind
    assign stage_header[stage] = stage_valid[stage] & (stage_kind[stage] == eca_pkg::BEAT_HEADER);
    assign stage_sample[stage] = stage_valid[stage] & (stage_kind[stage] == eca_pkg::BEAT_SAMPLE);
    assign stage_control[stage] = stage_valid[stage] & stage_config[stage];
  end

  eca_line_buffers u_line_buffers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .lead_header      (lead_header),
    .lead_sample      (lead_sample),
    .lead_position    (stream_position),
    .high_header      (stage_header[HIGH_STAGE]),
    .high_sample      (stage_sample[HIGH_STAGE]),
    .high_position    (high_position),
    .high_data        (high_beat[31:0]),
    .high_now         (high_now),
    .high_prev        (high_prev),
    .base_lead_header (stage_header[BASE_LEAD_STAGE]),
    .base_lead_sample (stage_sample[BASE_LEAD_STAGE]),
    .base_header      (stage_header[BASE_STAGE]),
    .base_sample      (stage_sample[BASE_STAGE]),
    .base_data        (baselined),
    .base_prev        (baselined_prev)
  );

  eca_baseline u_baseline (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .high_sample        (stage_sample[HIGH_STAGE]),
    .high_next          (high_beat[31:0]),
    .high_now           (high_now),
    .high_prev          (high_prev),
    .center_lead_sample (stage_sample[CENTER_STAGE-1]),
    .center_header      (stage_header[CENTER_STAGE]),
    .center_control     (stage_control[CENTER_STAGE]),
    .center_enable      (stage_baseline_on[CENTER_STAGE]),
    .baselined          (baselined)
  );

  // header n while line n+1 passes
  eca_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (advance & lead_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_latest <= stream_beat[31:0];
    header_previous <= header_latest;
  end

  eca_interpolation u_interpolation (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .current          (baselined),
    .previous         (baselined_prev),
    .edge_header      (stage_header[EDGE_STAGE]),
    .edge_sample      (stage_sample[EDGE_STAGE]),
    .coil_header      (stage_header[COIL_STAGE]),
    .coil_control     (stage_control[COIL_STAGE]),
    .coil_enable      (stage_interpolation_on[COIL_STAGE]),
    .line_lead_sample (stage_sample[LINE_STAGE-1]),
    .line_header      (stage_header[LINE_STAGE]),
    .line_control     (stage_control[LINE_STAGE]),
    .line_enable      (stage_interpolation_on[LINE_STAGE]),
    .fractions        (header_previous[15:0]),
    .sample           (interpolated)
  );

  // Line 0 has no output line before it, so its header and samples are dropped.
  assign drop = (stage_header[LAST_STAGE] && last_count == 2'd0)
              || (stage_sample[LAST_STAGE] && last_count == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= 2'd0;
      result_valid <= 1'b0;
    end else if (advance) begin
      if (stage_header[LAST_STAGE] && last_count != 2'd2) begin
        last_count <= last_count + 2'd1;
      end
      result_valid <= stage_valid[LAST_STAGE] & ~drop;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (stage_header[LAST_STAGE]) begin
      result_beat <= {eca_pkg::BEAT_HEADER, header_previous};
    end else begin
      result_beat <= {stage_kind[LAST_STAGE], interpolated};
    end
  end

  eca_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_clocked_n (rst_clocked_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_beat   (result_beat),
    .advance       (advance),
    .table_advance (table_advance),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

endmodule
