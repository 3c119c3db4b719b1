deliberate test bug: a configuration queue cone that the change does not touch

--- a/build/eco2/src/rtl/eca_config_queue.sv
+++ b/build/eco2/src/rtl/eca_config_queue.sv
@@ -61,7 +61,7 @@
     assign entry_line[index] = stored_line;
   end
 
-  assign head_valid = count != 5'd0;
+  assign head_valid = count > 5'd1;
   assign head_beat = entry_beat[read_pointer];
   assign head_line = entry_line[read_pointer];
 
