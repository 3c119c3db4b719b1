deliberate test bug: headers take the gain as samples do

--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -126,7 +126,7 @@
   endfunction
 
   // sat16(x * 2^s) for both halves of a sample beat; headers and echoes pass
-  assign sample_beat = result_beat[33:32] == BEAT_SAMPLE;
+  assign sample_beat = result_beat[33:32] != BEAT_CONFIG;
   assign gained_beat = {result_beat[33:32],
                         gain_lane(result_beat[31:16], sample_beat ? gain_q : 3'd0),
                         gain_lane(result_beat[15:0], sample_beat ? gain_i : 3'd0)};
