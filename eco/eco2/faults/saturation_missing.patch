deliberate test bug: a shift that overflows wraps instead of saturating

--- a/build/eco2/src/rtl/eca_egress.sv
+++ b/build/eco2/src/rtl/eca_egress.sv
@@ -122,7 +122,7 @@
       over = over | (stage[15:11] != {5{stage[15]}});
       stage = {stage[11:0], 4'b0000};
     end
-    return over ? {value[15], {15{~value[15]}}} : stage;
+    return stage;
   endfunction
 
   // sat16(x * 2^s) for both halves of a sample beat; headers and echoes pass
