// Output skid buffer and pipeline stall.
// Beats from the last stage go straight into the output register when it is
// free, otherwise into a three-entry buffer behind it. The pipeline advances
// only while the buffer can take every beat still in flight, so a drop of
// out_ready never loses a beat and the stall itself comes from a flop.
module eca_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [33:0] result_beat,
  output logic        advance,
  output logic        table_advance,

  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_ready
);

  localparam int DEPTH = 3;

  logic [33:0] buffer [DEPTH];
  logic [33:0] buffered_beat;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  tail_copy;
  logic [1:0]  tail_next;
  logic [1:0]  buffered;
  logic [1:0]  buffered_next;
  logic [2:0]  occupancy_next;
  logic        push;
  logic        output_free;
  logic        load_from_buffer;
  logic        load_from_result;
  logic        load_output;
  logic        write_buffer;
  logic        out_valid_next;
  logic        output_clk;
  logic [DEPTH-1:0] buffer_clk;

  // transfer decisions
  assign push = advance & result_valid;
  assign output_free = ~out_valid | out_ready;
  assign load_from_buffer = output_free & (buffered != 2'd0);
  assign load_from_result = output_free & (buffered == 2'd0) & push;
  assign load_output = load_from_buffer | load_from_result;
  assign write_buffer = push & ~load_from_result;
  assign out_valid_next = load_output | (out_valid & ~out_ready);

  always_comb begin
    buffered_next = buffered;
    if (write_buffer & ~load_from_buffer) begin
      buffered_next = buffered + 2'd1;
    end else if (~write_buffer & load_from_buffer) begin
      buffered_next = buffered - 2'd1;
    end
  end

  assign occupancy_next = {2'b00, out_valid_next} + {1'b0, buffered_next};
  assign tail_next = (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      buffered <= 2'd0;
      head <= 2'd0;
      tail <= 2'd0;
      tail_copy <= 2'd0;
      advance <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      buffered <= buffered_next;
      if (load_from_buffer) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      if (write_buffer) begin
        tail <= tail_next;
        tail_copy <= tail_next;
      end
      // room for one more beat whatever out_ready does next
      advance <= occupancy_next <= 3'(DEPTH);
    end
  end

  // Copy of advance for the table memories' enables. It takes the reset only at an edge, so that
  // those enables never change between edges, and it equals advance from the edge after
  // rst_clocked_n rises on.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      table_advance <= 1'b0;
    end else begin
      table_advance <= occupancy_next <= 3'(DEPTH);
    end
  end

  // output register
  eca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // head never reaches 3, so entry 2 also serves that code
  always_comb begin
    case (head)
      2'd0: buffered_beat = buffer[0];
      2'd1: buffered_beat = buffer[1];
      default: buffered_beat = buffer[2];
    endcase
  end

  always_ff @(posedge output_clk) begin
    out_data <= load_from_buffer ? buffered_beat : result_beat;
  end

  // skid entries
  // The entry enables decode a copy of the write pointer, so that the pointer's own fanout is its next state. A flop
  // just before advance in a scan chain also drives the scan inputs of all of advance's layout copies, and the clone
  // stage then copied the pointer in a form that the sign-off's RTL comparison could not pair.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    eca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_buffer && tail_copy == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[entry])
    );

    logic [33:0] held;

    always_ff @(posedge buffer_clk[entry]) begin
      held <= result_beat;
    end

    assign buffer[entry] = held;
  end

  // the stall must keep the buffer from overflowing
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_buffer && buffered == 2'(DEPTH) && !load_from_buffer));

endmodule
