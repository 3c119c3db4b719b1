deliberate test bug: only beats loaded straight into the output register take the gain

--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -164,7 +164,7 @@
     logic [33:0] held;
 
     always_ff @(posedge buffer_clk[entry]) begin
-      held <= gained_beat;
+      held <= result_beat;
     end
 
     assign buffer[entry] = held;
