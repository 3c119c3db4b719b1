// Control outputs known after a minimum reset from an unknown start
`timescale 1ns/1ps

module hussar_eca_xcheck_tb;

  localparam int MAX_INPUTS = 16384;

  logic clk = 1'b0;
  real period_ns = 7.14;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        rst_n = 1'bx;
  logic        in_valid = 1'bx;
  logic [33:0] in_data = 'x;
  logic        in_ready;
  logic        out_valid;
  logic [33:0] out_data;
  logic        out_ready = 1'bx;
  logic        err_frame;
  logic [7:0]  scan_out;

  hussar_eca dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .err_frame (err_frame),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  logic [63:0] inputs [MAX_INPUTS];
  string test_name = "framing";
  int cycles = 1500;
  int reset_edges = 2;
  int in_index = 0;
  int idle_left = 0;
  int taken = 0;
  int accepted = 0;
  logic checking = 1'b0;
  logic more = 1'b0;

  task automatic fail(input string message);
    $display("[%0t] %s", $realtime, message);
    $display("XCHECK FAIL");
    $error("%s", message);
    $finish;
  endtask

  // Every edge from the first one in reset on
  task automatic check(input string where);
    if (!checking) return;
    if ($isunknown({in_ready, out_valid, err_frame}))
      fail($sformatf("%s: in_ready %b, out_valid %b, err_frame %b", where, in_ready, out_valid,
                     err_frame));
    if (out_valid && $isunknown(out_data))
      fail($sformatf("%s: out_data %h unknown under out_valid", where, out_data));
  endtask

  always @(posedge clk) check("rising edge");

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    for (int i = 0; i < MAX_INPUTS; i++) inputs[i] = '1;
    $readmemh({"tests/cases/", test_name, ".in.hex"}, inputs);
    if (&inputs[0]) fail({"cannot read tests/cases/", test_name, ".in.hex"});

    // Unknown inputs at the start, then rst_n low for the given number of edges
    #(period_ns / 4.0);
    rst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    in_data = '0;
    checking = 1'b1;
    repeat (reset_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle_left = int'(inputs[0][63:48]);

    // The case's beats in order, with its idle cycles, up to its first reset mark
    for (int cycle = 0; cycle < cycles; cycle++) begin
      check("falling edge");
      in_valid = 1'b0;
      in_data = 34'(cycle * 34'h1_2345_6789);
      if (out_valid) taken++;
      more = !(&inputs[in_index]) && !(in_index > 0 && inputs[in_index][47:44] != 0);
      if (more && idle_left > 0) begin
        idle_left--;
      end else if (more && in_ready) begin
        in_valid = 1'b1;
        in_data = inputs[in_index][33:0];
        in_index++;
        accepted++;
        idle_left = int'(inputs[in_index][63:48]);
      end
      @(negedge clk);
    end

    if (accepted == 0 || taken == 0)
      fail($sformatf("%0d beats in and %0d out, too few to judge", accepted, taken));
    $display("%s: %0d cycles, %0d beats in, %0d beats out, no unknown control output", test_name,
             cycles, accepted, taken);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
