// Calibrates each sample as y = g*x + o, with the complex gain and offset of its channel's table
// entry. The table is read two stages ahead of the sample and written by the echoes of targets 0
// to 3 in their own slot. Headers, echoes and samples with the stage off run with unit gain and no
// offset, which passes their 32 bits through unchanged.
module eca_calibration
  import eca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        table_advance,

  // table request
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_kind,
  input  logic [7:0]  lookup_channel,
  input  logic [3:0]  lookup_target,
  input  logic [15:0] lookup_value,

  // reordered item
  input  logic        reordered_valid,
  input  logic [1:0]  reordered_kind,
  input  logic        reordered_odd,
  input  logic [7:0]  reordered_channel,
  input  logic [31:0] reordered_data,

  // mixing table request, two stages ahead of the calibrated item
  output logic        total_valid,
  output logic [1:0]  total_kind,
  output logic [7:0]  total_channel,
  output logic [3:0]  total_target,
  output logic [15:0] total_value,

  // calibrated item
  output logic        calibrated_valid,
  output logic [1:0]  calibrated_kind,
  output logic        calibrated_odd,
  output logic [31:0] calibrated_data
);

  logic               table_read;
  logic               table_write;
  logic [63:0]        table_mask;
  logic [63:0]        table_data;
  logic               stage_clk;

  logic               calibration_enable;
  logic               use_table;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [15:0] offset_i;
  logic signed [15:0] offset_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  logic               product_valid;
  logic [1:0]         product_kind;
  logic               product_odd;
  logic [7:0]         product_channel;
  logic [3:0]         product_target;
  logic [15:0]        product_value;
  logic               partial_valid;
  logic [1:0]         partial_kind;
  logic               partial_odd;
  logic [7:0]         partial_channel;
  logic [3:0]         partial_target;
  logic [15:0]        partial_value;
  logic               total_odd;

  // Table access, in the slot of the item. The enables come only from flops that take the reset
  // at an edge of clk, so that the memory's enables and clock gate change only just after an edge,
  // also when rst_n falls between edges. rst_clocked_n also ends every access from the edge after
  // the one that takes the reset, so that neither an item held in a stall nor a stage loaded from
  // registers already in reset is written to the table.
  assign table_read = rst_clocked_n && table_advance && lookup_valid && lookup_kind == BEAT_SAMPLE;
  assign table_write = rst_clocked_n && table_advance && lookup_valid && lookup_kind == BEAT_CONFIG
    && lookup_target <= TARGET_OFFSET_Q;
  assign table_mask = {
    {16{lookup_target == TARGET_OFFSET_Q}},
    {16{lookup_target == TARGET_OFFSET_I}},
    {16{lookup_target == TARGET_GAIN_Q}},
    {16{lookup_target == TARGET_GAIN_I}}
  };

  eca_sram_1p u_cal_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (advance),
    .read       (table_read),
    .write      (table_write),
    .address    (lookup_channel),
    .write_data ({4{lookup_value}}),
    .write_mask (table_mask),
    .read_data  (table_data)
  );

  // stage enable, set as the control echo passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calibration_enable <= 1'b0;
    end else if (advance && reordered_valid && reordered_kind == BEAT_CONFIG
        && reordered_data[31:28] == TARGET_CONTROL) begin
      calibration_enable <= reordered_data[CONTROL_CALIBRATION];
    end
  end

  // coefficients
  assign use_table = reordered_kind == BEAT_SAMPLE && calibration_enable;
  assign gain_i = use_table ? table_data[15:0] : 16'sd16384;
  assign gain_q = use_table ? table_data[31:16] : 16'sd0;
  assign offset_i = use_table ? table_data[47:32] : 16'sd0;
  assign offset_q = use_table ? table_data[63:48] : 16'sd0;
  assign sample_i = reordered_data[15:0];
  assign sample_q = reordered_data[31:16];

  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // yI = gI*xI - gQ*xQ + oI*2^14
  eca_product_sum #(
    .NEGATE_A (1'b0),
    .NEGATE_B (1'b1)
  ) u_in_phase (
    .stage_clk     (stage_clk),
    .base          (offset_i),
    .coefficient_a (gain_i),
    .value_a       (sample_i),
    .coefficient_b (gain_q),
    .value_b       (sample_q),
    .result        (calibrated_data[15:0])
  );

  // yQ = gI*xQ + gQ*xI + oQ*2^14
  eca_product_sum #(
    .NEGATE_A (1'b0),
    .NEGATE_B (1'b0)
  ) u_quadrature (
    .stage_clk     (stage_clk),
    .base          (offset_q),
    .coefficient_a (gain_i),
    .value_a       (sample_q),
    .coefficient_b (gain_q),
    .value_b       (sample_i),
    .result        (calibrated_data[31:16])
  );

  // item beside the arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      calibrated_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= reordered_valid;
      partial_valid <= product_valid;
      calibrated_valid <= total_valid;
    end
  end

  // The mixing table's enables are formed from this bit, so it takes the reset at an edge.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= partial_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    product_kind <= reordered_kind;
    product_odd <= reordered_odd;
    product_channel <= reordered_channel;
    product_target <= reordered_data[31:28];
    product_value <= reordered_data[15:0];

    partial_kind <= product_kind;
    partial_odd <= product_odd;
    partial_channel <= product_channel;
    partial_target <= product_target;
    partial_value <= product_value;

    total_kind <= partial_kind;
    total_odd <= partial_odd;
    total_channel <= partial_channel;
    total_target <= partial_target;
    total_value <= partial_value;

    calibrated_kind <= total_kind;
    calibrated_odd <= total_odd;
  end

endmodule
