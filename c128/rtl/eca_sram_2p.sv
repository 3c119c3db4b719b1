// Two-port 512x32 state memory, read on port A and written on port B. A word read at one
// advancing edge is loaded at the next and held until the one after, as in the single-port
// wrapper, and each port's clock runs only in cycles with an access on it. Only the low
// READ_BITS of the word are registered.
module eca_sram_2p #(
  parameter int READ_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 take,
  input  logic                 read,
  input  logic [8:0]           read_address,
  output logic [READ_BITS-1:0] read_data,
  input  logic                 write,
  input  logic [8:0]           write_address,
  input  logic [31:0]          write_data
);

  logic        read_enable;
  logic        write_enable;
  logic        read_port_clk;
  logic        write_port_clk;
  logic [31:0] macro_data;
  logic [31:0] macro_b_data;
  logic        pending;
  logic        load;
  logic        read_clk;

  // shifting must never write a memory
  assign read_enable = read & ~scan_en;
  assign write_enable = write & ~scan_en;

  eca_clock_gate u_read_port_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_port_clk)
  );

  eca_clock_gate u_write_port_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_port_clk)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (read_port_clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (write_port_clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_data),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // word waiting at the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read_enable | (pending & ~take);
    end
  end

  assign load = pending & take;

  // read data register
  eca_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data[READ_BITS-1:0];
  end

  // the kit gives no outcome for a read and a write of one address
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read && write && read_address == write_address));

  // reads fall on taking edges
  assert property (@(posedge clk) disable iff (!rst_n) read |-> take);

endmodule
