// Single-port 512x64 memory with a registered read word. With HOLD set, a word read at one
// advancing edge is loaded at the next and held until the one after, so the reading stage
// needs no copy of it through a stall. The macro clock runs only in cycles with an access,
// because the kit's timing view lets the output change at any macro clock edge.
module eca_sram_1p #(
  parameter bit HOLD = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        enable;
  logic        macro_clk;
  logic [63:0] macro_data;
  logic        pending;
  logic        load;
  logic        read_clk;

  // shifting must never write a memory
  assign enable = (read | write) & ~scan_en;

  eca_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // word waiting at the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (HOLD) begin
      pending <= (read & ~scan_en) | (pending & ~take);
    end else begin
      pending <= read & ~scan_en;
    end
  end

  assign load = HOLD ? pending & take : pending;

  // read data register
  eca_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // the macro has one port, so a read and a write never share a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

  // With HOLD, every access falls on a taking edge, which loads a waiting word at the edge
  // that may change it.
  assert property (@(posedge clk) disable iff (!rst_n) HOLD && (read || write) |-> take);

endmodule
