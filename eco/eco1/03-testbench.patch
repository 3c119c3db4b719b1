--- a/design.json
+++ b/design.json
@@ -46,15 +46,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=stalls",
-      "+test=config",
-      "+test=framing",
-      "+test=reset",
-      "+test=index",
-      "+test=soak1",
-      "+test=soak2",
-      "+test=testmode"
+      "+test=workload +cases=build/eco1/src/tests/cases",
+      "+test=stalls +cases=build/eco1/src/tests/cases",
+      "+test=config +cases=build/eco1/src/tests/cases",
+      "+test=framing +cases=build/eco1/src/tests/cases",
+      "+test=reset +cases=build/eco1/src/tests/cases",
+      "+test=index +cases=build/eco1/src/tests/cases",
+      "+test=soak1 +cases=build/eco1/src/tests/cases",
+      "+test=soak2 +cases=build/eco1/src/tests/cases",
+      "+test=testmode +cases=build/eco1/src/tests/cases",
+      "+test=clear +cases=build/eco1/src/tests/cases",
+      "+test=clear_stalls +cases=build/eco1/src/tests/cases",
+      "+test=clear_soak +cases=build/eco1/src/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/hussar_eca_tb.sv
+++ b/tb/hussar_eca_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of hussar_eca, one run per +test=NAME from tests/cases
+// Self-checking testbench of hussar_eca, one run per +test=NAME from tests/cases or +cases=DIR
 `timescale 1ns/1ps
 
 module hussar_eca_tb;
@@ -30,6 +30,10 @@
   localparam int META_LFSR_FROM = 9;
   localparam int META_LFSR_SEED = 10;
   localparam int META_TEST_MODE = 11;
+  localparam int META_OFFER_WAITING = 12;
+  localparam int META_HELD_CLEARS = 13;
+  localparam int META_FALLS_AFTER_RISE = 14;
+  localparam int META_RISES_AFTER_FALL = 15;
   localparam int META_SEGMENT_TABLE = 16;
 
   // Clock
@@ -102,6 +106,12 @@
   logic err_expected = 1'b0;
   int err_beat = -1;
   longint err_edge = -1;
+  logic waited = 1'b0;
+  int err_rises = 0;
+  int err_falls = 0;
+  int held_clears = 0;
+  int falls_after_rise = 0;
+  int rises_after_fall = 0;
   logic held = 1'b0;
   logic [33:0] held_data = '0;
   int drop_index = 0;
@@ -156,6 +166,7 @@
   endtask
 
   task automatic load();
+    string cases;
     string stem;
     int first;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -164,7 +175,9 @@
       $error("no +test=NAME given");
       $finish;
     end
-    stem = {"tests/cases/", test_name};
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    stem = {cases, "/", test_name};
     for (int i = 0; i < META_WORDS; i++) meta[i] = '0;
     for (int i = 0; i < MAX_INPUTS; i++) inputs[i] = '1;
     for (int i = 0; i < MAX_OUTPUTS; i++) expected[i] = '1;
@@ -198,6 +211,13 @@
       fail({"bad ", stem, ".out.hex"});
     if (&drops[drop_count] !== 1'b1 || (drop_count > 0 && &drops[drop_count - 1]))
       fail({"bad ", stem, ".drops.hex"});
+
+    // a clear mark only on a clear beat, and never with an error mark
+    for (int i = 0; i < input_count; i++)
+      if (inputs[i][43] && (inputs[i][42] || inputs[i][33:28] != 6'b10_1010 || !inputs[i][0]))
+        fail($sformatf("bad %s.in.hex: clear mark on input beat %0d (%09h)", stem, i,
+                       inputs[i][33:0]));
+
     test_mode = meta[META_TEST_MODE][0];
     lfsr = meta[META_LFSR_SEED][15:0] == 16'h0 ? 16'h0001 : meta[META_LFSR_SEED][15:0];
   endtask
@@ -209,6 +229,7 @@
     err_expected = 1'b0;
     err_beat = -1;
     err_edge = -1;
+    waited = 1'b0;
     held = 1'b0;
     drop_left = 0;
     hold_until_reset = 1'b0;
@@ -360,16 +381,26 @@
       line_open = 1'b0;
       if (current_line < MAX_LINES) close_edge[current_line] = at;
     end
-    if (word[42] && !err_expected) begin
-      err_expected = 1'b1;
+    if ((word[42] || word[43]) && word[42] != err_expected) begin
+      if (at == err_edge + 1) begin
+        if (word[42]) rises_after_fall++;
+        else falls_after_rise++;
+      end
+      if (word[42]) err_rises++;
+      else err_falls++;
+      if (word[43] && waited) held_clears++;
+      err_expected = word[42];
       err_beat = in_index;
       err_edge = at;
     end
+    waited = 1'b0;
     last_progress = edges;
   endtask
 
   // Idle cycles carry noise, and so does a beat offered while in_ready is
-  // low, because no transfer can take place at that edge.
+  // low, because no transfer can take place at that edge. Runs that ask for
+  // it offer the waiting beat itself in some of those cycles instead, which
+  // must not be taken either.
   task automatic drive_input();
     logic [63:0] word;
     noise = noise ^ (noise << 13);
@@ -395,8 +426,15 @@
       if (in_index < input_count) idle_left = field(inputs[in_index], 48, 16);
     end else begin
       in_valid = noise[40];
+      if (meta[META_OFFER_WAITING][0] && noise[41]) begin
+        in_valid = 1'b1;
+        in_data = word[33:0];
+      end
       if (in_ready !== 1'b0) fail($sformatf("in_ready is %b", in_ready));
-      if (!in_sync) input_waits++;
+      if (!in_sync) begin
+        input_waits++;
+        waited = 1'b1;
+      end
       if (!in_sync && in_index >= int'(meta[META_READY_FROM])
           && in_index < int'(meta[META_READY_TO]))
         fail($sformatf("in_ready low at input beat %0d of the back-to-back lines", in_index));
@@ -418,6 +456,19 @@
              test_name, input_count, taken, latency_lines, latency);
     $display("%s: %0d cycles with in_ready low under a beat, %0d with a beat held at the output",
              test_name, input_waits, output_waits);
+    $display("%s: err_frame rose %0d and fell %0d times, %0d falls after a wait on in_ready",
+             test_name, err_rises, err_falls, held_clears);
+    $display("%s: %0d falls at the edge after a rise, %0d rises at the edge after a fall",
+             test_name, falls_after_rise, rises_after_fall);
+    if (held_clears < int'(meta[META_HELD_CLEARS]))
+      fail($sformatf("%0d falls after a wait on in_ready, the run needs %0d", held_clears,
+                     meta[META_HELD_CLEARS]));
+    if (falls_after_rise < int'(meta[META_FALLS_AFTER_RISE]))
+      fail($sformatf("%0d falls at the edge after a rise, the run needs %0d", falls_after_rise,
+                     meta[META_FALLS_AFTER_RISE]));
+    if (rises_after_fall < int'(meta[META_RISES_AFTER_FALL]))
+      fail($sformatf("%0d rises at the edge after a fall, the run needs %0d", rises_after_fall,
+                     meta[META_RISES_AFTER_FALL]));
     $display("BENCH PASS");
     $finish;
   endtask
@@ -440,9 +491,10 @@
       check_reset();
       if (in_reset) continue;
       if (err_frame !== err_expected)
-        fail($sformatf("err_frame %b, expected %b%s", err_frame, err_expected, err_expected
+        fail($sformatf("err_frame %b, expected %b%s", err_frame, err_expected, err_beat >= 0
                        ? $sformatf(" from edge %0d, which accepted input beat %0d (%09h)",
-                                   err_edge, err_beat, inputs[err_beat][33:0]) : ""));
+                                   err_edge, err_beat, inputs[err_beat][33:0])
+                       : " since the reset"));
       if (!reset_done && in_index < input_count && idle_left == 0
           && field(inputs[in_index], 44, 4) != 0) begin
         start_reset(field(inputs[in_index], 44, 4));
