// Pipelined base*2^14 +/- a*x +/- b*y, rounded at bit 14 and saturated to 16 bits.
// The first stage forms each product as radix-4 Booth rows of the coefficient, selected by the
// digits of the value, and compresses them to a sum and a carry word. The second stage
// compresses the base and the four words, with their signs, to one sum and one carry word. The
// third adds those two, and the fourth rounds half away from zero and saturates.
module eca_product_sum #(
  parameter bit NEGATE_A = 1'b0,
  parameter bit NEGATE_B = 1'b0
) (
  input  logic               stage_clk,
  input  logic signed [15:0] base,
  input  logic signed [15:0] coefficient_a,
  input  logic signed [15:0] value_a,
  input  logic signed [15:0] coefficient_b,
  input  logic signed [15:0] value_b,
  output logic signed [15:0] result
);

  // Words are taken modulo 2^33, which holds every sum here with its sign.
  localparam int WIDTH = 33;

  // Each row is written as {~sign, low 16 bits}, which adds 2^(16+2i) to it in place of the
  // sign extension. The constant takes those eight terms back off.
  localparam logic [WIDTH-1:0] ROW_OFFSET = 33'h1_aaab_0000;

  // A product in carry-save form is negated as ~sum + ~carry + 2. The twos go into the low
  // bits of the shifted base, which are always zero.
  localparam logic [WIDTH-1:0] NEGATE_OFFSET = WIDTH'(NEGATE_A ? 2 : 0) + WIDTH'(NEGATE_B ? 2 : 0);

  typedef logic [WIDTH-1:0] word_t;

  function automatic logic [2*WIDTH-1:0] compress(input word_t first, input word_t second,
                                                  input word_t third);
    word_t sum;
    word_t carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [2*WIDTH-1:0] booth_product(input logic [15:0] coefficient,
                                                       input logic [15:0] value);
    word_t       operand [9];
    word_t       level [8];
    logic [16:0] digits;
    logic [16:0] magnitude;
    logic [16:0] row;
    logic        one;
    logic        two;
    logic        negative;
    word_t       correction;

    // Booth rows
    digits = {value, 1'b0};
    correction = ROW_OFFSET;
    for (int digit = 0; digit < 8; digit++) begin
      one = digits[2*digit + 1] ^ digits[2*digit];
      two = (digits[2*digit + 2] & ~digits[2*digit + 1] & ~digits[2*digit])
        | (~digits[2*digit + 2] & digits[2*digit + 1] & digits[2*digit]);
      negative = digits[2*digit + 2];
      if (one) begin
        magnitude = {coefficient[15], coefficient};
      end else if (two) begin
        magnitude = {coefficient, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = negative ? ~magnitude : magnitude;
      operand[digit] = word_t'({~row[16], row[15:0]}) << (2 * digit);
      correction[2*digit] = negative;
    end
    operand[8] = correction;

    // nine words to two
    {level[0], level[1]} = compress(operand[0], operand[1], operand[2]);
    {level[2], level[3]} = compress(operand[3], operand[4], operand[5]);
    {level[4], level[5]} = compress(operand[6], operand[7], operand[8]);
    {level[0], level[1]} = compress(level[0], level[1], level[2]);
    {level[2], level[6]} = compress(level[3], level[4], level[5]);
    {level[0], level[1]} = compress(level[0], level[1], level[2]);
    {level[0], level[1]} = compress(level[0], level[1], level[6]);
    return {level[0], level[1]};
  endfunction

  logic signed [15:0] product_base;
  word_t              product_a_sum;
  word_t              product_a_carry;
  word_t              product_b_sum;
  word_t              product_b_carry;

  word_t              term_base;
  word_t              term_a_sum;
  word_t              term_a_carry;
  word_t              term_b_sum;
  word_t              term_b_carry;
  word_t              partial_level [6];
  word_t              partial_sum;
  logic [WIDTH-1:2]   partial_carry;
  logic signed [32:0] total;

  logic signed [19:0] rounded;
  logic               round_up;

  // products in carry-save form
  always_ff @(posedge stage_clk) begin
    product_base <= base;
    {product_a_sum, product_a_carry} <= booth_product(coefficient_a, value_a);
    {product_b_sum, product_b_carry} <= booth_product(coefficient_b, value_b);
  end

  // signed terms
  always_comb begin
    term_base = word_t'(33'(product_base) <<< 14) | NEGATE_OFFSET;
    term_a_sum = NEGATE_A ? ~product_a_sum : product_a_sum;
    term_a_carry = NEGATE_A ? ~product_a_carry : product_a_carry;
    term_b_sum = NEGATE_B ? ~product_b_sum : product_b_sum;
    term_b_carry = NEGATE_B ? ~product_b_carry : product_b_carry;
  end

  // five words to two
  always_comb begin
    {partial_level[0], partial_level[1]} = compress(term_a_sum, term_a_carry, term_b_sum);
    {partial_level[2], partial_level[3]} = compress(partial_level[0], partial_level[1], term_b_carry);
    {partial_level[4], partial_level[5]} = compress(partial_level[2], partial_level[3], term_base);
  end

  // The two lowest bits of the carry word are always zero, so they get no register.
  always_ff @(posedge stage_clk) begin
    partial_sum <= partial_level[4];
    partial_carry <= partial_level[5][WIDTH-1:2];
  end

  // final adder
  always_ff @(posedge stage_clk) begin
    total <= partial_sum + {partial_carry, 2'b00};
  end

  // round half away from zero, then saturate
  assign round_up = total[13] & (~total[32] | (|total[12:0]));
  assign rounded = 20'($signed(total[32:14])) + 20'(round_up);

  always_ff @(posedge stage_clk) begin
    if (rounded > 20'sd32767) begin
      result <= 16'sh7fff;
    end else if (rounded < -20'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= rounded[15:0];
    end
  end

endmodule
