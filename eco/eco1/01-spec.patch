--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -24,7 +24,7 @@
 ``out_valid``  out   1     east  output beat present
 ``out_data``   out   34    east  output beat
 ``out_ready``  in    1     east  output beat taken at this edge if valid
-``err_frame``  out   1     east  sticky framing error
+``err_frame``  out   1     east  framing error, held until cleared
 ``scan_en``    in    1     north scan shift enable, 0 in functional mode
 ``test_mode``  in    1     north test mode, 0 in functional mode
 ``scan_in``    in    8     north scan chain inputs
@@ -91,11 +91,26 @@
 sample while no line is open (after the 256th, dropped                           set
 or before the first header after reset)
 type 3 beat                                    dropped                           set
-configuration beat                             queued, see below                 no
+clear beat (configuration, target 10, value    queued and echoed                 cleared
+bit 0 high)
+other configuration beat                       queued, see below                 no
 ============================================== ================================= ===========
 
-``err_frame`` rises in the cycle after the offending beat is accepted and only
-reset clears it. A short line is processed and output as a full line whose
+``err_frame`` is a flop that changes only at an edge that accepts a beat. After
+that edge it is high if the beat was one of the three offending kinds above,
+low if it was a clear beat, and unchanged otherwise. A beat is never both. So
+``err_frame`` rises in the cycle after the offending beat is accepted and falls
+in the cycle after the clear beat is accepted, whatever line is open and
+however far the beat is from its echo. Reset also clears it.
+
+A clear beat lets the host acknowledge a framing error and carry on without a
+reset, which would also clear the control register and the coil map. For
+example, the beat ``0x2_A000_0001`` (type 2, target 10, index 0, value 1)
+clears ``err_frame``. A clear beat is otherwise an ordinary configuration beat.
+It takes a place in the configuration queue, waits with ``in_ready`` low while
+the queue is full, and its echo leaves unchanged in its usual place.
+
+A short line is processed and output as a full line whose
 missing channels are 0. For example, a line closed after 100 samples has
 channels 0 to 99 from the input and channels 100 to 255 at zero, whatever the
 buffer held before. A line with no samples at all is a line of zeros.
@@ -118,15 +133,19 @@
 7       mixing coefficient m11, Q2.14      channel 0-255 none (memory)
 8       coil map entry, value bits 5:0     position 0-63 ``map[g] = g``
 9       control register                   ignored       0
-10-15   nothing                            ignored
+10      ``err_frame`` clear, value bit 0   ignored       none
+11-15   nothing                            ignored
 ======= ================================== ============= =================================
 
 The index of every calibration and mixing field is the multiplexer channel
 ``4*m + f``, as the host sees the probe. After reorder the engine looks these
 fields up at ``4*map[g] + f`` for geometric position ``4*g + f``, so the
 tables follow the coil, not the position. A coil map write with index 64 or
-more, and a write to target 10 to 15, changes nothing but is still echoed.
-Value bits 15:6 of a coil map write are ignored.
+more, and a write to target 11 to 15, changes nothing but is still echoed. A
+write to target 10 with value bit 0 high clears ``err_frame`` at the edge that
+accepts it (see Framing and ``err_frame``). With value bit 0 low it changes
+nothing. Its index and its other value bits are ignored. Value bits 15:6 of
+a coil map write are ignored.
 
 Coil map entry ``g`` holds the multiplexer coil that sits at geometric
 position ``g``. Entries need not be distinct. A map that sends two positions
