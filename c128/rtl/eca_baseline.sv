// Baseline removal over three high-pass lines and a window of W coils.
// The vertical sums H(n-1) + 2H(n) + H(n+1) of every slot enter a delay line, and
// the window of the centre slot is taken from taps four slots apart, with the taps
// beyond the first or last coil replaced by the edge coil. The binomial weights, the centre
// term and the rounding constant are summed in carry-save form, then one adder,
// the rounding and the saturation give the baselined sample three stages on. Other
// slots carry their beat down the centre line with no taps, which passes it unchanged.
module eca_baseline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // high-pass output stage
  input  logic        high_sample,
  input  logic [31:0] high_next,
  input  logic [31:0] high_now,
  input  logic [31:0] high_prev,

  // stage before the centre
  input  logic        center_lead_sample,

  // centre stage
  input  logic        center_header,
  input  logic        center_control,
  input  logic        center_enable,

  output logic [31:0] baselined
);

  localparam int WINDOW = eca_pkg::WINDOW_COILS;
  localparam int RADIUS = (WINDOW - 1) / 2;
  localparam int SPAN = 4 * (WINDOW - 1);
  localparam int CENTER = 4 * RADIUS;
  localparam int SHIFT = WINDOW + 1;
  localparam int WIDTH = WINDOW + 19;
  localparam int COILS = eca_pkg::COILS;
  localparam int COIL_BITS = eca_pkg::COIL_BITS;
  localparam int POSITION_BITS = eca_pkg::POSITION_BITS;

  function automatic int binomial(int n, int k);
    int result;
    result = 1;
    for (int step = 0; step < k; step++) begin
      result = result * (n - step) / (step + 1);
    end
    return result;
  endfunction

  // weight rows before a tap's bit
  function automatic int rows_before(int tap, int bit_index);
    int count;
    count = 0;
    for (int earlier = 0; earlier < WINDOW; earlier++) begin
      for (int position = 0; position < 8; position++) begin
        if ((earlier < tap || (earlier == tap && position < bit_index))
            && ((binomial(WINDOW - 1, earlier) >> position) & 1) == 1) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // row layout
  localparam int WEIGHT_ROWS = rows_before(WINDOW, 0);
  localparam int NEWEST_ROW = WEIGHT_ROWS;
  localparam int ROWS = WEIGHT_ROWS + 3;

  // A row -(x << k) is taken as (~x << k) + 2^k. The powers of two, which add up to
  // 2^(W-1) over the weights and 2 for the newest carry row, join the rounding 2^W.
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'((1 << WINDOW) + (1 << (WINDOW - 1)) + 2);

  // lowest bit of each row
  function automatic logic [ROWS-1:0][7:0] row_lows();
    logic [ROWS-1:0][7:0] lows;
    lows = '0;
    lows[0] = 8'(SHIFT);
    for (int tap = 0; tap < WINDOW; tap++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (((binomial(WINDOW - 1, tap) >> bit_index) & 1) == 1) begin
          lows[1+rows_before(tap, bit_index)] = 8'(bit_index);
        end
      end
    end
    lows[NEWEST_ROW+1] = 8'd1;
    lows[ROWS-1] = 8'd1;
    return lows;
  endfunction

  logic        stage_clk;
  logic [POSITION_BITS-1:0] center_position;
  logic [POSITION_BITS-1:0] center_position_next;
  logic [COIL_BITS-1:0]     coil_next;
  logic        enable;
  logic        enable_next;
  logic        window_on;

  // window selects of the next centre
  logic [WINDOW-1:0] keep_next;
  logic [RADIUS-1:0] left_next;
  logic [RADIUS-1:0] right_next;
  logic [WINDOW-1:0] keep;
  logic [RADIUS-1:0] left;
  logic [RADIUS-1:0] right;

  assign center_position_next = center_header ? '0 : center_position + POSITION_BITS'(1);
  assign coil_next = center_position_next[POSITION_BITS-1:2];
  assign enable_next = center_control ? center_enable : enable;
  assign window_on = enable_next & center_lead_sample;

  always_comb begin
    for (int edge_coil = 0; edge_coil < RADIUS; edge_coil++) begin
      left_next[edge_coil] = window_on && coil_next == COIL_BITS'(edge_coil);
      right_next[edge_coil] = window_on && coil_next == COIL_BITS'(COILS - 1 - edge_coil);
    end
    for (int tap = 0; tap < WINDOW; tap++) begin
      keep_next[tap] = window_on;
      for (int edge_coil = 0; edge_coil < RADIUS; edge_coil++) begin
        if (tap < RADIUS - edge_coil && left_next[edge_coil]) begin
          keep_next[tap] = 1'b0;
        end
        if (tap > RADIUS + edge_coil && right_next[edge_coil]) begin
          keep_next[tap] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_position <= '0;
      enable <= 1'b0;
      keep <= '0;
      left <= '0;
      right <= '0;
    end else if (advance) begin
      center_position <= center_position_next;
      enable <= enable_next;
      keep <= keep_next;
      left <= left_next;
      right <= right_next;
    end
  end

  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [17:0] prev_term;
    logic [17:0] now_term;
    logic [17:0] next_term;
    logic [17:0] newest_sum;
    logic [17:0] newest_carry;
    logic signed [17:0] sums [1:SPAN];
    logic signed [15:0] centers [CENTER+1];
    logic [17:0] taps [WINDOW];
    logic [17:0] window [WINDOW];
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] stage_sum;
    logic [WIDTH-1:0] stage_carry;
    logic [WIDTH-1:0] total;
    logic [WIDTH-SHIFT-1:0] quotient;
    logic tie;
    logic nonpositive;
    logic above;
    logic below;

    // The vertical sum is one carry-save level for a stage. Its carry row is kept
    // before the shift, so that each row widens by its own sign bit.
    assign prev_term = 18'(signed'(high_prev[16*part+:16]));
    assign now_term = {high_now[16*part+15], high_now[16*part+:16], 1'b0};
    assign next_term = 18'(signed'(high_next[16*part+:16]));

    // vertical sums and centre line
    always_ff @(posedge stage_clk) begin
      newest_sum <= prev_term ^ now_term ^ next_term;
      newest_carry <= (prev_term & now_term) | (prev_term & next_term) | (now_term & next_term);
      sums[1] <= 18'(newest_sum + {newest_carry[16:0], 1'b0});
      centers[0] <= high_sample ? high_now[16*part+:16] : high_next[16*part+:16];
      for (int depth = 2; depth <= SPAN; depth++) begin
        sums[depth] <= sums[depth-1];
      end
      for (int depth = 1; depth <= CENTER; depth++) begin
        centers[depth] <= centers[depth-1];
      end
    end

    // taps of the window
    for (genvar tap = 0; tap < WINDOW - 1; tap++) begin : g_tap
      assign taps[tap] = sums[SPAN-4*tap];
    end

    assign taps[WINDOW-1] = newest_sum;

    // edge coils beyond the array
    always_comb begin
      for (int tap = 0; tap < WINDOW; tap++) begin
        window[tap] = taps[tap] & {18{keep[tap]}};
        for (int edge_coil = 0; edge_coil < RADIUS; edge_coil++) begin
          if (tap < RADIUS - edge_coil) begin
            window[tap] = window[tap] | (taps[RADIUS-edge_coil] & {18{left[edge_coil]}});
          end
          if (tap > RADIUS + edge_coil) begin
            window[tap] = window[tap] | (taps[RADIUS+edge_coil] & {18{right[edge_coil]}});
          end
        end
      end
    end

    // centre, weights and constant
    assign rows[0] = WIDTH'(centers[CENTER]) << SHIFT;
    assign rows[NEWEST_ROW+1] = ~(WIDTH'(signed'(newest_carry)) & {WIDTH{keep[WINDOW-1]}}) << 1;
    assign rows[ROWS-1] = CONSTANT;

    for (genvar tap = 0; tap < WINDOW; tap++) begin : g_weight
      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
        if (((binomial(WINDOW - 1, tap) >> bit_index) & 1) == 1) begin : g_row
          assign rows[1+rows_before(tap, bit_index)] = ~WIDTH'(signed'(window[tap])) << bit_index;
        end
      end
    end

    eca_csa_tree #(
      .ROWS  (ROWS),
      .WIDTH (WIDTH),
      .LOW   (row_lows())
    ) u_tree (
      .clk   (stage_clk),
      .rows  (rows),
      .sum   (stage_sum),
      .carry (stage_carry)
    );

    always_ff @(posedge stage_clk) begin
      total <= stage_sum + stage_carry;
    end

    // Total is x + 2^W, so only a tie of a negative x takes one off the quotient.
    assign quotient = total[WIDTH-1:SHIFT];
    assign tie = total[SHIFT-1:0] == '0;
    assign nonpositive = quotient[WIDTH-SHIFT-1] || quotient == '0;
    assign above = !quotient[WIDTH-SHIFT-1] && quotient[WIDTH-SHIFT-2:15] != '0;
    assign below = quotient[WIDTH-SHIFT-1] && (quotient[WIDTH-SHIFT-2:15] != '1
                                               || (quotient[14:0] == '0 && tie));

    always_ff @(posedge stage_clk) begin
      if (above) begin
        baselined[16*part+:16] <= 16'h7fff;
      end else if (below) begin
        baselined[16*part+:16] <= 16'h8000;
      end else begin
        baselined[16*part+:16] <= quotient[15:0] - {15'd0, tie && nonpositive};
      end
    end
  end

endmodule
