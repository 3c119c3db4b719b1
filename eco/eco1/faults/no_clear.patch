deliberate test bug: the RTL without the clear, as in release 1.3

--- a/build/eco1/src/rtl/eca_ingress.sv
+++ b/build/eco1/src/rtl/eca_ingress.sv
@@ -45,7 +45,6 @@
   logic             take_header;
   logic             take_config;
   logic             take_reserved;
-  logic             take_clear;
   logic             store;
   logic             close_full;
   logic             close_short;
@@ -90,7 +89,6 @@
   assign take_header = accept & (in_data[33:32] == BEAT_HEADER);
   assign take_config = accept & (in_data[33:32] == BEAT_CONFIG);
   assign take_reserved = accept & (in_data[33:32] == BEAT_RESERVED);
-  assign take_clear = take_config & (in_data[31:28] == 4'd10) & in_data[0];
   assign store = take_sample & line_open;
   assign close_full = store & (sample_count == 8'd255);
   assign close_short = take_header & line_open;
@@ -114,11 +112,9 @@
       if (close_full || close_short) begin
         line_number <= line_number + 3'd1;
       end
+      // a cut line, a sample outside a line and a reserved beat
-      // set by a cut line, a sample outside a line and a reserved beat, cleared by a clear beat
       if (close_short || (take_sample && !line_open) || take_reserved) begin
         err_frame <= 1'b1;
-      end else if (take_clear) begin
-        err_frame <= 1'b0;
       end
     end
   end
