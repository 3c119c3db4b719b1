// Scan shift through the eight chains of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED = 256;

  logic clk = 1'b0;
  real period_ns = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic              out_valid;
  logic [33:0]       out_data;
  logic              err_frame;

  // Shift mode, with the reset released and the functional inputs quiet
  hussar_eca dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   (34'd0),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (1'b0),
    .err_frame (err_frame),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  logic [CHAINS-1:0] inverted = '0;
  bit sent [CHAINS][MAX_LENGTH + CHECKED + 1];
  logic [31:0] lfsr [CHAINS];
  int longest = 0;
  int failures = 0;
  int compared [CHAINS];

  task automatic fail(input string message);
    $display("%s", message);
    $display("SCAN FAIL");
    $error("%s", message);
    $finish;
  endtask

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        fail($sformatf("no +length%0d given", chain));
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        fail($sformatf("chain %0d: length %0d out of range", chain, length[chain]));
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      compared[chain] = 0;
    end
    if ($value$plusargs("inverted=%d", value)) inverted = CHAINS'(value);

    // Each chain gets its own pseudo-random stream, so a delay one edge off,
    // a crossed chain or a stuck bit all show as mismatches.
    @(negedge clk);
    for (int edge_count = 1; edge_count <= longest + CHECKED; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1]
                       ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][edge_count] = lfsr[chain][0];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - length[chain] + 1;
        if (first >= 1 && compared[chain] < CHECKED) begin
          if (scan_out[chain] !== (sent[chain][first] ^ inverted[chain])) begin
            $display("chain %0d: bit %0d expected %b at edge %0d, got %b", chain, first,
                     sent[chain][first] ^ inverted[chain], edge_count, scan_out[chain]);
            failures++;
          end
          compared[chain]++;
        end
      end
      if (failures > 20) fail("too many mismatches");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != CHECKED) fail($sformatf("chain %0d: only %0d bits compared", chain,
                                                     compared[chain]));
      $display("chain %0d: %0d bits out after %0d edges", chain, compared[chain], length[chain]);
    end
    if (failures != 0) fail($sformatf("%0d bits wrong", failures));
    $display("SCAN PASS");
    $finish;
  end

endmodule
