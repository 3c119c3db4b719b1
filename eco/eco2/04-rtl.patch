--- a/rtl/eca_egress.sv
+++ b/rtl/eca_egress.sv
@@ -3,6 +3,8 @@
 // free, otherwise into a three-entry buffer behind it. The pipeline advances
 // only while the buffer can take every beat still in flight, so a drop of
 // out_ready never loses a beat and the stall itself comes from a flop.
+// Every sample beat takes the output gain 2^s on its way in, ahead of both the
+// output register and the buffer, since a beat goes to either.
 module eca_egress (
   input  logic        clk,
   input  logic        rst_n,
@@ -18,6 +20,9 @@
 );
 
   localparam int DEPTH = 3;
+  localparam logic [1:0] BEAT_SAMPLE = 2'd0;
+  localparam logic [1:0] BEAT_CONFIG = 2'd2;
+  localparam logic [3:0] TARGET_OUTPUT_GAIN = 4'd11;
 
   logic [33:0] buffer [DEPTH];
   logic [33:0] buffered_beat;
@@ -35,6 +40,11 @@
   logic        out_valid_next;
   logic        output_clk;
   logic [DEPTH-1:0] buffer_clk;
+  logic        gain_write;
+  logic        sample_beat;
+  logic [2:0]  gain_i;
+  logic [2:0]  gain_q;
+  logic [33:0] gained_beat;
 
   // transfer decisions
   assign push = advance & result_valid;
@@ -78,6 +88,49 @@
     end
   end
 
+  // Output gain shift s, loaded from the target-11 echo at the edge that
+  // pushes the echo. Its beats leave ahead of every sample that s changes.
+  // One copy for each lane, each selecting the 16 multiplexers of a stage.
+  assign gain_write = push & (result_beat[33:32] == BEAT_CONFIG) & (result_beat[31:28] == TARGET_OUTPUT_GAIN);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gain_i <= 3'd0;
+      gain_q <= 3'd0;
+    end else if (gain_write) begin
+      gain_i <= result_beat[2:0];
+      gain_q <= result_beat[2:0];
+    end
+  end
+
+  // three stages of 1, 2 and 4 bits; a stage that shifts a bit other than the
+  // sign out of the top saturates the lane, to the sign of its input
+  function automatic logic [15:0] gain_lane(input logic [15:0] value, input logic [2:0] shift);
+    logic [15:0] stage;
+    logic        over;
+    stage = value;
+    over = 1'b0;
+    if (shift[0]) begin
+      over = over | (stage[15:14] != {2{stage[15]}});
+      stage = {stage[14:0], 1'b0};
+    end
+    if (shift[1]) begin
+      over = over | (stage[15:13] != {3{stage[15]}});
+      stage = {stage[13:0], 2'b00};
+    end
+    if (shift[2]) begin
+      over = over | (stage[15:11] != {5{stage[15]}});
+      stage = {stage[11:0], 4'b0000};
+    end
+    return over ? {value[15], {15{~value[15]}}} : stage;
+  endfunction
+
+  // sat16(x * 2^s) for both halves of a sample beat; headers and echoes pass
+  assign sample_beat = result_beat[33:32] == BEAT_SAMPLE;
+  assign gained_beat = {result_beat[33:32],
+                        gain_lane(result_beat[31:16], sample_beat ? gain_q : 3'd0),
+                        gain_lane(result_beat[15:0], sample_beat ? gain_i : 3'd0)};
+
   // output register
   eca_clock_gate u_output_gate (
     .clk       (clk),
@@ -96,7 +149,7 @@
   end
 
   always_ff @(posedge output_clk) begin
-    out_data <= load_from_buffer ? buffered_beat : result_beat;
+    out_data <= load_from_buffer ? buffered_beat : gained_beat;
   end
 
   // skid entries
@@ -111,7 +164,7 @@
     logic [33:0] held;
 
     always_ff @(posedge buffer_clk[entry]) begin
-      held <= result_beat;
+      held <= gained_beat;
     end
 
     assign buffer[entry] = held;
