// Hussar-ECA eddy-current array conditioning engine, derivative C128 for 128-coil probes
module hussar_eca_c128 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [33:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_ready,
  output logic        err_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_sync_n;
  logic        rst_clocked_n;
  logic        advance;
  logic        table_advance;
  logic        stream_valid;
  logic [33:0] stream_beat;
  logic [eca_pkg::POSITION_BITS-1:0] stream_position;

  eca_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_sync_n    (rst_sync_n),
    .rst_clocked_n (rst_clocked_n)
  );

  // ingress, reorder, calibration and mixing
  eca_front u_front (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .rst_clocked_n   (rst_clocked_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .err_frame       (err_frame),
    .advance         (advance),
    .table_advance   (table_advance),
    .stream_valid    (stream_valid),
    .stream_beat     (stream_beat),
    .stream_position (stream_position)
  );

  // high-pass, baseline, interpolation and egress
  eca_back u_back (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .rst_clocked_n   (rst_clocked_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_beat     (stream_beat),
    .stream_position (stream_position),
    .advance         (advance),
    .table_advance   (table_advance),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
