deliberate test bug: reset leaves the gain shift as it was

--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -93,11 +93,8 @@
   // One copy for each lane, each selecting the 16 multiplexers of a stage.
   assign gain_write = push & (result_beat[33:32] == BEAT_CONFIG) & (result_beat[31:28] == TARGET_OUTPUT_GAIN);
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      gain_i <= 3'd0;
-      gain_q <= 3'd0;
-    end else if (gain_write) begin
+  always_ff @(posedge clk) begin
+    if (gain_write) begin
       gain_i <= result_beat[2:0];
       gain_q <= result_beat[2:0];
     end
