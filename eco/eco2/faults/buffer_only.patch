deliberate test bug: only beats that pass through the buffer take the gain

--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -149,7 +149,7 @@
   end
 
   always_ff @(posedge output_clk) begin
-    out_data <= load_from_buffer ? buffered_beat : gained_beat;
+    out_data <= load_from_buffer ? buffered_beat : result_beat;
   end
 
   // skid entries
