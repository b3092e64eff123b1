deliberate test bug: every state write bounded at 26 cycles from its first word's read, one cycle under the 27
that a measurement waiting for a prediction-only step's chain takes at 8.333 ns, so the lost_sample run must fail
--- a/rtl/gs_kalman_axis.sv
+++ b/rtl/gs_kalman_axis.sv
@@ -900,7 +900,7 @@
       if (consume) begin
         event_waited <= ~measurement_arrive;
       end
-      assert (!snapshot_write || (event_waited && !on_grid) || (state_latency <= 32'd30));
+      assert (!snapshot_write || (event_waited && !on_grid) || (state_latency <= 32'd26));
     end
   end
 
