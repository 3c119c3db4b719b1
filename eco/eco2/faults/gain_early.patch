deliberate test bug: the gain shift is loaded when the input accepts the write, one output line early

--- a/build/eco2/src/rtl/hussar_eca.sv
+++ b/build/eco2/src/rtl/hussar_eca.sv
@@ -25,6 +25,9 @@
   logic        stream_valid;
   logic [33:0] stream_beat;
   logic [7:0]  stream_position;
+  logic        gain_accept;
+
+  assign gain_accept = in_valid & in_ready & (in_data[33:28] == 6'b10_1011);
 
   eca_reset_sync u_reset_sync (
     .clk           (clk),
@@ -60,6 +63,8 @@
     .stream_valid    (stream_valid),
     .stream_beat     (stream_beat),
     .stream_position (stream_position),
+    .gain_accept     (gain_accept),
+    .gain_value      (in_data[2:0]),
     .advance         (advance),
     .table_advance   (table_advance),
     .out_valid       (out_valid),
--- a/build/eco2/src/rtl/eca_back.sv
+++ b/build/eco2/src/rtl/eca_back.sv
@@ -14,6 +14,8 @@
   input  logic        stream_valid,
   input  logic [33:0] stream_beat,
   input  logic [7:0]  stream_position,
+  input  logic        gain_accept,
+  input  logic [2:0]  gain_value,
   output logic        advance,
   output logic        table_advance,
 
@@ -220,6 +222,8 @@
     .scan_en       (scan_en),
     .result_valid  (result_valid),
     .result_beat   (result_beat),
+    .gain_accept   (gain_accept),
+    .gain_value    (gain_value),
     .advance       (advance),
     .table_advance (table_advance),
     .out_valid     (out_valid),
--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -13,6 +13,8 @@
 
   input  logic        result_valid,
   input  logic [33:0] result_beat,
+  input  logic        gain_accept,
+  input  logic [2:0]  gain_value,
   output logic        advance,
   output logic        table_advance,
 
@@ -104,15 +106,15 @@
   // Output gain shift s, loaded from the target-11 echo at the edge that
   // pushes the echo. Its beats leave ahead of every sample that s changes.
   // One copy for each lane, each selecting the 16 multiplexers of a stage.
-  assign gain_write = push & (result_beat[33:32] == BEAT_CONFIG) & (result_beat[31:28] == TARGET_OUTPUT_GAIN);
+  assign gain_write = gain_accept;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gain_i <= 3'd0;
       gain_q <= 3'd0;
     end else if (gain_write) begin
-      gain_i <= result_beat[2:0];
-      gain_q <= result_beat[2:0];
+      gain_i <= gain_value;
+      gain_q <= gain_value;
     end
   end
 
