deliberate test bug: value bit 3 of a target-11 write is taken as a fourth shift bit

--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -42,8 +42,8 @@
   logic [DEPTH-1:0] buffer_clk;
   logic        gain_write;
   logic        sample_beat;
-  logic [2:0]  gain_i;
-  logic [2:0]  gain_q;
+  logic [3:0]  gain_i;
+  logic [3:0]  gain_q;
   logic [33:0] gained_beat;
 
   // transfer decisions
@@ -95,17 +95,17 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      gain_i <= 3'd0;
-      gain_q <= 3'd0;
+      gain_i <= 4'd0;
+      gain_q <= 4'd0;
     end else if (gain_write) begin
-      gain_i <= result_beat[2:0];
-      gain_q <= result_beat[2:0];
+      gain_i <= result_beat[3:0];
+      gain_q <= result_beat[3:0];
     end
   end
 
   // three stages of 1, 2 and 4 bits; a stage that shifts a bit other than the
   // sign out of the top saturates the lane, to the sign of its input
-  function automatic logic [15:0] gain_lane(input logic [15:0] value, input logic [2:0] shift);
+  function automatic logic [15:0] gain_lane(input logic [15:0] value, input logic [3:0] shift);
     logic [15:0] stage;
     logic        over;
     stage = value;
@@ -122,14 +122,18 @@
       over = over | (stage[15:11] != {5{stage[15]}});
       stage = {stage[11:0], 4'b0000};
     end
+    if (shift[3]) begin
+      over = over | (stage[15:7] != {9{stage[15]}});
+      stage = {stage[7:0], 8'h00};
+    end
     return over ? {value[15], {15{~value[15]}}} : stage;
   endfunction
 
   // sat16(x * 2^s) for both halves of a sample beat; headers and echoes pass
   assign sample_beat = result_beat[33:32] == BEAT_SAMPLE;
   assign gained_beat = {result_beat[33:32],
-                        gain_lane(result_beat[31:16], sample_beat ? gain_q : 3'd0),
-                        gain_lane(result_beat[15:0], sample_beat ? gain_i : 3'd0)};
+                        gain_lane(result_beat[31:16], sample_beat ? gain_q : 4'd0),
+                        gain_lane(result_beat[15:0], sample_beat ? gain_i : 4'd0)};
 
   // output register
   eca_clock_gate u_output_gate (
