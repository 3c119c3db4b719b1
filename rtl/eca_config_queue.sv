// Configuration beats waiting for their line, each with its line number
module eca_config_queue
  import eca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_beat,
  input  logic [2:0]  push_line,

  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_beat,
  output logic [2:0]  head_line,
  output logic [4:0]  count
);

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [31:0] entry_beat [QUEUE_DEPTH];
  logic [2:0]  entry_line [QUEUE_DEPTH];

  // pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // entries
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored_beat;
    logic [2:0]  stored_line;

    eca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_beat <= push_beat;
      stored_line <= push_line;
    end

    assign entry_beat[index] = stored_beat;
    assign entry_line[index] = stored_line;
  end

  assign head_valid = count != 5'd0;
  assign head_beat = entry_beat[read_pointer];
  assign head_line = entry_line[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 5'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
