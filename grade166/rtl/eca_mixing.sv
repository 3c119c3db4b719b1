// Mixes each sample as z = y - M*p, where p is the calibrated sample of the same coil at the
// partner frequency. The aligned stage holds each item for one cycle. There an even position
// finds its partner one stage behind, and an odd position finds it in the copy of the item before.
// M comes from the channel's table entry, and anything that is not a sample, or any sample while
// the stage is off, runs with M = 0.
module eca_mixing
  import eca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        table_advance,

  // table request
  input  logic        total_valid,
  input  logic [1:0]  total_kind,
  input  logic [7:0]  total_channel,
  input  logic [3:0]  total_target,
  input  logic [15:0] total_value,

  // calibrated item
  input  logic        calibrated_valid,
  input  logic [1:0]  calibrated_kind,
  input  logic        calibrated_odd,
  input  logic [31:0] calibrated_data,

  // stream to the back
  output logic        stream_valid,
  output logic [33:0] stream_beat,
  output logic [7:0]  stream_position
);

  logic               table_read;
  logic               table_write;
  logic [63:0]        table_mask;
  logic [63:0]        table_data;
  logic               stage_clk;

  logic               aligned_valid;
  logic [1:0]         aligned_kind;
  logic               partner_before;
  logic               partner_after;
  logic [31:0]        aligned_data;
  logic [31:0]        previous_data;
  logic [31:0]        partner;

  logic               mixing_enable;
  logic               control_echo;
  logic               enable_next;
  logic               use_table;
  logic signed [15:0] m00;
  logic signed [15:0] m01;
  logic signed [15:0] m10;
  logic signed [15:0] m11;

  logic               product_valid;
  logic [1:0]         product_kind;
  logic               partial_valid;
  logic [1:0]         partial_kind;
  logic               sum_valid;
  logic [1:0]         sum_kind;
  logic               stream_sample;

  // Table access, in the slot of the item, from flops that take the reset at an edge of clk as
  // calibration's table access does
  assign table_read = rst_clocked_n && table_advance && total_valid && total_kind == BEAT_SAMPLE;
  assign table_write = rst_clocked_n && table_advance && total_valid && total_kind == BEAT_CONFIG
    && total_target >= TARGET_M00 && total_target <= TARGET_M11;
  assign table_mask = {
    {16{total_target == TARGET_M11}},
    {16{total_target == TARGET_M10}},
    {16{total_target == TARGET_M01}},
    {16{total_target == TARGET_M00}}
  };

  eca_sram_1p u_mix_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (advance),
    .read       (table_read),
    .write      (table_write),
    .address    (total_channel),
    .write_data ({4{total_value}}),
    .write_mask (table_mask),
    .read_data  (table_data)
  );

  // partner alignment
  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // stage enable, set as the control echo passes
  assign control_echo = aligned_valid && aligned_kind == BEAT_CONFIG
    && aligned_data[31:28] == TARGET_CONTROL;
  assign enable_next = control_echo ? aligned_data[CONTROL_MIXING] : mixing_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixing_enable <= 1'b0;
    end else if (advance) begin
      mixing_enable <= enable_next;
    end
  end

  // The selects are decoded as the item enters, to keep them off the product stage.
  always_ff @(posedge stage_clk) begin
    aligned_kind <= calibrated_kind;
    aligned_data <= calibrated_data;
    previous_data <= aligned_data;
    partner_after <= calibrated_kind == BEAT_SAMPLE && !calibrated_odd;
  end

  // The layout copies these registers for their fanout, and a copy agrees with its source
  // from the reset on only if both are reset.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_before <= 1'b0;
      use_table <= 1'b0;
    end else begin
      partner_before <= calibrated_kind == BEAT_SAMPLE && calibrated_odd;
      use_table <= calibrated_kind == BEAT_SAMPLE && enable_next;
    end
  end

  always_comb begin
    if (partner_before) begin
      partner = previous_data;
    end else if (partner_after) begin
      partner = calibrated_data;
    end else begin
      partner = '0;
    end
  end

  // coefficients
  assign m00 = use_table ? table_data[15:0] : 16'sd0;
  assign m01 = use_table ? table_data[31:16] : 16'sd0;
  assign m10 = use_table ? table_data[47:32] : 16'sd0;
  assign m11 = use_table ? table_data[63:48] : 16'sd0;

  // zI = yI*2^14 - m00*pI - m01*pQ
  eca_product_sum #(
    .NEGATE_A (1'b1),
    .NEGATE_B (1'b1)
  ) u_in_phase (
    .stage_clk     (stage_clk),
    .base          (aligned_data[15:0]),
    .coefficient_a (m00),
    .value_a       (partner[15:0]),
    .coefficient_b (m01),
    .value_b       (partner[31:16]),
    .result        (stream_beat[15:0])
  );

  // zQ = yQ*2^14 - m10*pI - m11*pQ
  eca_product_sum #(
    .NEGATE_A (1'b1),
    .NEGATE_B (1'b1)
  ) u_quadrature (
    .stage_clk     (stage_clk),
    .base          (aligned_data[31:16]),
    .coefficient_a (m10),
    .value_a       (partner[15:0]),
    .coefficient_b (m11),
    .value_b       (partner[31:16]),
    .result        (stream_beat[31:16])
  );

  // item beside the arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      stream_valid <= 1'b0;
    end else if (advance) begin
      aligned_valid <= calibrated_valid;
      product_valid <= aligned_valid;
      partial_valid <= product_valid;
      sum_valid <= partial_valid;
      stream_valid <= sum_valid;
    end
  end

  // Samples follow their header without a gap, which lets the position count from the item before.
  assign stream_sample = stream_valid && stream_beat[33:32] == BEAT_SAMPLE;

  always_ff @(posedge stage_clk) begin
    product_kind <= aligned_kind;
    partial_kind <= product_kind;
    sum_kind <= partial_kind;
    stream_beat[33:32] <= sum_kind;
    stream_position <= stream_sample ? stream_position + 8'd1 : 8'd0;
  end

endmodule
