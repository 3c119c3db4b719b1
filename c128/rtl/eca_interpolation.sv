// Bilinear interpolation between baselined lines n-1 and n.
// The blend runs as two passes with one rounding at the end, first between coils c
// and c+1 of each line with the circumferential fraction b, then between the lines
// with the axial fraction a. Each pass forms 256*x0 + f*(x1 - x0). A fraction of
// zero passes x0 unchanged, so it is used by a disabled stage, by the first pass at
// the last coil, whose coil c+1 is that coil itself, and by slots other than samples.
module eca_interpolation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // lines n and n-1
  input  logic [31:0] current,
  input  logic [31:0] previous,

  // coil c+1 meets coil c
  input  logic        edge_header,
  input  logic        edge_sample,

  // circumferential pass
  input  logic        coil_header,
  input  logic        coil_control,
  input  logic        coil_enable,

  // axial pass and the stage before it
  input  logic        line_lead_sample,
  input  logic        line_header,
  input  logic        line_control,
  input  logic        line_enable,

  input  logic [15:0] fractions,
  output logic [31:0] sample
);

  localparam int COIL_WIDTH = 26;
  localparam int LINE_WIDTH = 34;
  localparam int COIL_BITS = eca_pkg::COIL_BITS;
  localparam int POSITION_BITS = eca_pkg::POSITION_BITS;
  localparam logic [COIL_BITS-1:0] LAST_COIL = COIL_BITS'(eca_pkg::COILS - 1);

  logic [31:0] current_delay [1:4];
  logic [31:0] previous_delay [1:4];
  logic [POSITION_BITS-1:0] edge_position;
  logic        coil_on;
  logic        coil_on_next;
  logic        line_on;
  logic        line_on_next;
  logic [7:0]  coil_fraction;
  logic [7:0]  coil_fraction_next;
  logic [7:0]  line_fraction;
  logic [7:0]  line_fraction_next;
  logic [7:0]  coil_weight;
  logic [7:0]  line_weight;

  logic        stage_clk;

  // weights of the next slot
  assign coil_on_next = coil_control ? coil_enable : coil_on;
  assign line_on_next = line_control ? line_enable : line_on;
  assign coil_fraction_next = coil_header ? fractions[7:0] : coil_fraction;
  assign line_fraction_next = line_header ? fractions[15:8] : line_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_position <= '0;
      coil_on <= 1'b0;
      line_on <= 1'b0;
      coil_weight <= 8'd0;
      line_weight <= 8'd0;
    end else if (advance) begin
      edge_position <= edge_header ? '0 : edge_position + POSITION_BITS'(1);
      coil_on <= coil_on_next;
      line_on <= line_on_next;
      coil_weight <= (coil_on_next && edge_sample && edge_position[POSITION_BITS-1:2] != LAST_COIL)
                   ? coil_fraction_next : 8'd0;
      line_weight <= (line_on_next && line_lead_sample) ? line_fraction_next : 8'd0;
    end
  end

  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    coil_fraction <= coil_fraction_next;
    line_fraction <= line_fraction_next;
  end

  // coil c+1 delay
  always_ff @(posedge stage_clk) begin
    current_delay[1] <= current;
    previous_delay[1] <= previous;
    for (int depth = 2; depth <= 4; depth++) begin
      current_delay[depth] <= current_delay[depth-1];
      previous_delay[depth] <= previous_delay[depth-1];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] current_base;
    logic signed [15:0] previous_base;
    logic signed [16:0] current_step;
    logic signed [16:0] previous_step;
    logic [COIL_WIDTH-1:0] current_sum;
    logic [COIL_WIDTH-1:0] current_carry;
    logic [COIL_WIDTH-1:0] previous_sum;
    logic [COIL_WIDTH-1:0] previous_carry;
    logic [23:0] current_blend;
    logic [23:0] previous_blend;
    logic [23:0] line_base;
    logic [24:0] line_step;
    logic [9:0][LINE_WIDTH-1:0] line_rows;
    logic [LINE_WIDTH-1:0] line_sum;
    logic [LINE_WIDTH-1:0] line_carry;
    logic [32:0] line_total;
    logic [16:0] quotient;
    logic tie;

    // steps between coils
    always_ff @(posedge stage_clk) begin
      current_base <= current_delay[4][16*part+:16];
      previous_base <= previous_delay[4][16*part+:16];
      current_step <= 17'(signed'(current[16*part+:16])) - 17'(signed'(current_delay[4][16*part+:16]));
      previous_step <= 17'(signed'(previous[16*part+:16])) - 17'(signed'(previous_delay[4][16*part+:16]));
    end

    // 256*x0 + b*(x1 - x0)
    for (genvar line = 0; line < 2; line++) begin : g_coil_pass
      logic signed [15:0] base;
      logic signed [16:0] step;
      logic [8:0][COIL_WIDTH-1:0] rows;
      logic [COIL_WIDTH-1:0] sum;
      logic [COIL_WIDTH-1:0] carry;

      assign base = (line == 0) ? current_base : previous_base;
      assign step = (line == 0) ? current_step : previous_step;
      assign rows[8] = COIL_WIDTH'(base) << 8;

      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
        assign rows[bit_index] = coil_weight[bit_index] ? COIL_WIDTH'(step) << bit_index : '0;
      end

      eca_csa_tree #(
        .ROWS  (9),
        .WIDTH (COIL_WIDTH),
        .LOW   ({8'd8, 8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0})
      ) u_tree (
        .clk   (stage_clk),
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
      );

      if (line == 0) begin : g_current
        assign current_sum = sum;
        assign current_carry = carry;
      end else begin : g_previous
        assign previous_sum = sum;
        assign previous_carry = carry;
      end
    end

    // Xn, Xn-1, then Xn-1 - Xn
    always_ff @(posedge stage_clk) begin
      current_blend <= 24'(current_sum + current_carry);
      previous_blend <= 24'(previous_sum + previous_carry);
      line_base <= current_blend;
      line_step <= 25'(signed'(previous_blend)) - 25'(signed'(current_blend));
    end

    // 256*Xn + a*(Xn-1 - Xn) + 2^15
    assign line_rows[8] = LINE_WIDTH'(signed'(line_base)) << 8;
    assign line_rows[9] = LINE_WIDTH'(1 << 15);

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_line_row
      assign line_rows[bit_index] = line_weight[bit_index] ? LINE_WIDTH'(signed'(line_step)) << bit_index : '0;
    end

    eca_csa_tree #(
      .ROWS  (10),
      .WIDTH (LINE_WIDTH),
      .LOW   ({8'd15, 8'd8, 8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0})
    ) u_line_tree (
      .clk   (stage_clk),
      .rows  (line_rows),
      .sum   (line_sum),
      .carry (line_carry)
    );

    always_ff @(posedge stage_clk) begin
      line_total <= 33'(line_sum + line_carry);
    end

    // The blend is convex, so the rounded value always fits 16 bits and needs no
    // saturation. Only a tie of a negative total takes one off the quotient.
    assign quotient = line_total[32:16];
    assign tie = line_total[15:0] == 16'd0;
    assign sample[16*part+:16] = 16'(quotient - 17'(tie && (quotient[16] || quotient == 17'd0)));
  end

endmodule
