// Reset synchronizer, asserted at once and released after two edges, and its clocked copy
module eca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_clocked_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset directly
  assign rst_sync_n = test_mode ? rst_n : stages[1];

  // The table memories' enables take the reset from this flop, at an edge of clk, so that a reset
  // falling between edges never cuts their setup or hold. It is the only flop with the reset net
  // on its data input.
  always_ff @(posedge clk) begin
    rst_clocked_n <= rst_sync_n;
  end

endmodule
