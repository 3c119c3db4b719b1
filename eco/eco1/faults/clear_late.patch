deliberate test bug: the clear acts one edge late

--- a/build/eco1/src/rtl/eca_ingress.sv
+++ b/build/eco1/src/rtl/eca_ingress.sv
@@ -46,6 +46,7 @@
   logic             take_config;
   logic             take_reserved;
   logic             take_clear;
+  logic             clear_late;
   logic             store;
   logic             close_full;
   logic             close_short;
@@ -103,6 +104,7 @@
       sample_count <= '0;
       line_number <= '0;
       err_frame <= 1'b0;
+      clear_late <= 1'b0;
     end else begin
       if (take_header) begin
         line_open <= 1'b1;
@@ -114,10 +116,11 @@
       if (close_full || close_short) begin
         line_number <= line_number + 3'd1;
       end
+      clear_late <= take_clear;
       // set by a cut line, a sample outside a line and a reserved beat, cleared by a clear beat
       if (close_short || (take_sample && !line_open) || take_reserved) begin
         err_frame <= 1'b1;
-      end else if (take_clear) begin
+      end else if (clear_late) begin
         err_frame <= 1'b0;
       end
     end
