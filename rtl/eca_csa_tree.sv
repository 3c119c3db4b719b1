// Carry-save reduction of rows to a registered sum row and carry row
module eca_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  // Each row's lowest bit that can be set, so that the register leaves out the
  // carry bits that always stay zero.
  parameter logic [ROWS-1:0][7:0] LOW = '0
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int MOST_ROWS = 64;

  // rows after each level
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int larger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // lowest bit of the carry
  function automatic int carry_low();
    int low [MOST_ROWS];
    int next [MOST_ROWS];
    int count;
    int groups;
    int a;
    int b;
    int c;
    for (int row = 0; row < MOST_ROWS; row++) begin
      low[row] = (row < ROWS) ? int'(LOW[row]) : 0;
      next[row] = 0;
    end
    count = ROWS;
    while (count > 2) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        a = low[3*group];
        b = low[3*group+1];
        c = low[3*group+2];
        next[2*group] = smaller(smaller(a, b), c);
        next[2*group+1] = larger(smaller(a, b), smaller(larger(a, b), c)) + 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        next[row-groups] = low[row];
      end
      count = count - groups;
      for (int row = 0; row < MOST_ROWS; row++) begin
        low[row] = next[row];
      end
    end
    return (low[1] < 1) ? 1 : low[1];
  endfunction

  localparam int LEVELS = level_count();
  localparam int CARRY_LOW = carry_low();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      // full adders
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      // rows passed on
      for (genvar index = 3 * GROUPS; index < ABOVE; index++) begin : g_pass
        assign row[index-GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  // output register
  logic [WIDTH-1:CARRY_LOW] carry_high;

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS].row[0];
    carry_high <= g_level[LEVELS].row[1][WIDTH-1:CARRY_LOW];
  end

  assign carry = {carry_high, CARRY_LOW'(0)};

endmodule
