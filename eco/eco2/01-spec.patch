--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -136,18 +136,22 @@
 8       coil map entry, value bits 5:0     position 0-63 ``map[g] = g``
 9       control register                   ignored       0
 10      ``err_frame`` clear, value bit 0   ignored       none
-11-15   nothing                            ignored
+11      output gain shift ``s``, value     ignored       0
+        bits 2:0
+12-15   nothing                            ignored
 ======= ================================== ============= =================================
 
 The index of every calibration and mixing field is the multiplexer channel
 ``4*m + f``, as the host sees the probe. After reorder the engine looks these
 fields up at ``4*map[g] + f`` for geometric position ``4*g + f``, so the
 tables follow the coil, not the position. A coil map write with index 64 or
-more, and a write to target 11 to 15, changes nothing but is still echoed. A
+more, and a write to target 12 to 15, changes nothing but is still echoed. A
 write to target 10 with value bit 0 high clears ``err_frame`` at the edge that
 accepts it (see Framing and ``err_frame``). With value bit 0 low it changes
 nothing. Its index and its other value bits are ignored. Value bits 15:6 of
-a coil map write are ignored.
+a coil map write are ignored. A write to target 11 sets the output gain shift
+``s`` to value bits 2:0 (see Output gain). Its index and value bits 15:3 are
+ignored.
 
 Coil map entry ``g`` holds the multiplexer coil that sits at geometric
 position ``g``. Entries need not be distinct. A map that sends two positions
@@ -191,6 +195,7 @@
 high-pass shift                             input line ``k``
 baseline enable                             baselined line ``k-1`` (see Baseline)
 interpolation enable                        output line ``k-1``
+output gain shift ``s``                     output line ``k-1``
 =========================================== ===============================================
 
 The echo of a beat that belongs to line ``k`` leaves after the last sample of
@@ -305,6 +310,24 @@
 With ``a = b = 0`` the output equals ``B(n, q)``. Output line ``n`` uses the
 interpolation enable of the beats that belong to line ``n+1`` and earlier.
 
+Output gain
+~~~~~~~~~~~
+
+With ``P'`` the interpolated sample (or ``B(n, q)`` where interpolation is
+off) and ``s`` the output gain shift, 0 to 7, every sample of output line
+``n`` leaves as
+
+- ``I' = sat(P'I * 2^s)`` and ``Q' = sat(P'Q * 2^s)``
+
+No rounding is needed, since the gain only shifts left. With ``s = 0`` the
+output is that of the engine without the gain, bit for bit. Headers and
+configuration echoes leave unchanged whatever ``s`` is. Output line ``n`` uses
+the gain shift of the beats that belong to line ``n+1`` and earlier, like the
+interpolation enable, so the echo of a target-11 beat leaves ahead of the
+first output line that it changes. Two writes for the same line: the later one
+counts. Reset sets ``s = 0``. For example, with ``s = 3`` a sample
+``(I, Q) = (1000, -5000)`` leaves as ``(8000, -32768)``.
+
 Flow control, throughput and latency
 ------------------------------------
 
