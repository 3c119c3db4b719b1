--- a/design.json
+++ b/design.json
@@ -46,18 +46,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +cases=build/eco1/src/tests/cases",
-      "+test=stalls +cases=build/eco1/src/tests/cases",
-      "+test=config +cases=build/eco1/src/tests/cases",
-      "+test=framing +cases=build/eco1/src/tests/cases",
-      "+test=reset +cases=build/eco1/src/tests/cases",
-      "+test=index +cases=build/eco1/src/tests/cases",
-      "+test=soak1 +cases=build/eco1/src/tests/cases",
-      "+test=soak2 +cases=build/eco1/src/tests/cases",
-      "+test=testmode +cases=build/eco1/src/tests/cases",
-      "+test=clear +cases=build/eco1/src/tests/cases",
-      "+test=clear_stalls +cases=build/eco1/src/tests/cases",
-      "+test=clear_soak +cases=build/eco1/src/tests/cases"
+      "+test=workload +cases=build/eco2/src/tests/cases",
+      "+test=stalls +cases=build/eco2/src/tests/cases",
+      "+test=config +cases=build/eco2/src/tests/cases",
+      "+test=framing +cases=build/eco2/src/tests/cases",
+      "+test=reset +cases=build/eco2/src/tests/cases",
+      "+test=index +cases=build/eco2/src/tests/cases",
+      "+test=soak1 +cases=build/eco2/src/tests/cases",
+      "+test=soak2 +cases=build/eco2/src/tests/cases",
+      "+test=testmode +cases=build/eco2/src/tests/cases",
+      "+test=clear +cases=build/eco2/src/tests/cases",
+      "+test=clear_stalls +cases=build/eco2/src/tests/cases",
+      "+test=clear_soak +cases=build/eco2/src/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/hussar_eca_tb.sv
+++ b/tb/hussar_eca_tb.sv
@@ -8,8 +8,7 @@
   localparam int MAX_OUTPUTS = 16384;
   localparam int MAX_DROPS = 1024;
   localparam int MAX_LINES = 256;
-  localparam int META_WORDS = 64;
-  localparam int MAX_SEGMENTS = (META_WORDS - 16) / 2;
+  localparam int META_WORDS = 67;
   localparam logic [31:0] MAGIC = 32'h4543_4131;
   localparam int LATENCY_BOUND = 42 + 2 * WINDOW_COILS;
   localparam int STALL_LIMIT = 4000;
@@ -35,6 +34,10 @@
   localparam int META_FALLS_AFTER_RISE = 14;
   localparam int META_RISES_AFTER_FALL = 15;
   localparam int META_SEGMENT_TABLE = 16;
+  localparam int META_GAIN_CLASSES_I = 64;
+  localparam int META_GAIN_CLASSES_Q = 65;
+  localparam int META_GAIN_CHANGES = 66;
+  localparam int MAX_SEGMENTS = (META_GAIN_CLASSES_I - META_SEGMENT_TABLE) / 2;
 
   // Clock
   logic clk = 1'b0;
@@ -128,6 +131,16 @@
   int headers_seen = 0;
   longint close_edge [MAX_LINES];
 
+  // output gain, from the marks of the expected beats
+  logic [23:0] gain_classes_i = '0;
+  logic [23:0] gain_classes_q = '0;
+  int gain_changes = 0;
+  int gain_changes_held = 0;
+  int gain_changes_free = 0;
+  int last_held = -1;
+  int last_sample = -1;
+  logic held_since_empty = 1'b0;
+
   int input_waits = 0;
   int output_waits = 0;
   int latency = -1;
@@ -212,6 +225,13 @@
     if (&drops[drop_count] !== 1'b1 || (drop_count > 0 && &drops[drop_count - 1]))
       fail({"bad ", stem, ".drops.hex"});
 
+    // gain marks only on samples, with the classes 0 to 2
+    for (int i = 0; i < first; i++)
+      if ((expected[i][41:34] != '0 && expected[i][33:32] != 2'd0) || &expected[i][38:37]
+          || &expected[i][40:39])
+        fail($sformatf("bad %s.out.hex: gain marks %02h on output beat %0d (%09h)", stem,
+                       expected[i][41:34], i, expected[i][33:0]));
+
     // a clear mark only on a clear beat, and never with an error mark
     for (int i = 0; i < input_count; i++)
       if (inputs[i][43] && (inputs[i][42] || inputs[i][33:28] != 6'b10_1010 || !inputs[i][0]))
@@ -234,6 +254,9 @@
     drop_left = 0;
     hold_until_reset = 1'b0;
     dropped = 1'b0;
+    last_held = -1;
+    last_sample = -1;
+    held_since_empty = 1'b0;
     line_open = 1'b0;
     lines_opened = 0;
     lines_closed = 0;
@@ -337,6 +360,23 @@
     end
   endtask
 
+  // A gain change counts as held when a beat from the last sample before it
+  // to the first sample after it waited at the output, and as free when no
+  // beat has waited since the output was last empty, so that no beat can have
+  // passed through the buffer.
+  task automatic count_gain(input logic [63:0] word);
+    int shift;
+    shift = int'(word[36:34]);
+    gain_classes_i[3 * shift + int'(word[38:37])] = 1'b1;
+    gain_classes_q[3 * shift + int'(word[40:39])] = 1'b1;
+    if (word[41]) begin
+      gain_changes++;
+      if (last_held >= 0 && last_held >= last_sample) gain_changes_held++;
+      else if (!held_since_empty) gain_changes_free++;
+    end
+    last_sample = out_index;
+  endtask
+
   task automatic check_output();
     longint at;
     logic [33:0] want;
@@ -354,6 +394,7 @@
         if (out_data !== want)
           fail($sformatf("mismatch at segment %0d beat %0d (%s): expected %09h, got %09h",
                          segment, out_index, describe(out_index), want, out_data));
+        if (want[33:32] == 2'd0) count_gain(expected[segment_first[segment] + out_index]);
         out_index++;
         taken++;
         last_progress = edges;
@@ -362,10 +403,13 @@
         held = 1'b1;
         held_data = out_data;
         output_waits++;
+        last_held = out_index;
+        held_since_empty = 1'b1;
       end
     end else begin
       if (out_valid !== 1'b0) fail($sformatf("out_valid is %b", out_valid));
       held = 1'b0;
+      held_since_empty = 1'b0;
     end
   endtask
 
@@ -469,6 +513,18 @@
     if (rises_after_fall < int'(meta[META_RISES_AFTER_FALL]))
       fail($sformatf("%0d rises at the edge after a fall, the run needs %0d", rises_after_fall,
                      meta[META_RISES_AFTER_FALL]));
+    $display("%s: gain classes I %06h, Q %06h; %0d gain changes, %0d held, %0d free", test_name,
+             gain_classes_i, gain_classes_q, gain_changes, gain_changes_held, gain_changes_free);
+    if ((meta[META_GAIN_CLASSES_I][23:0] & ~gain_classes_i) != '0
+        || (meta[META_GAIN_CLASSES_Q][23:0] & ~gain_classes_q) != '0)
+      fail($sformatf("gain classes I %06h, Q %06h missing", meta[META_GAIN_CLASSES_I][23:0]
+                     & ~gain_classes_i, meta[META_GAIN_CLASSES_Q][23:0] & ~gain_classes_q));
+    if (gain_changes_held < int'(meta[META_GAIN_CHANGES][15:0]))
+      fail($sformatf("%0d gain changes held at the output, the run needs %0d", gain_changes_held,
+                     meta[META_GAIN_CHANGES][15:0]));
+    if (gain_changes_free < int'(meta[META_GAIN_CHANGES][31:16]))
+      fail($sformatf("%0d gain changes with the output free, the run needs %0d",
+                     gain_changes_free, meta[META_GAIN_CHANGES][31:16]));
     $display("BENCH PASS");
     $finish;
   endtask
