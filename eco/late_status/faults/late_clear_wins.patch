deliberate test bug: a clear of STATUS bit 4 wins over a late shot counted in the cycle of the clearing write,
so the C14 probes of the collisions run must fail
--- a/rtl/gs_front_end.sv
+++ b/rtl/gs_front_end.sv
@@ -277,7 +277,7 @@
       miss_count <= '0;
     end else begin
       hold_seen  <= hold_event | (hold_seen & ~hold_clear);
-      late_seen  <= late_event | (late_seen & ~late_clear);
+      late_seen  <= (late_event | late_seen) & ~late_clear;
       late_count <= saturating_add(late_count, {1'b0, late_event});
       drop_count <= saturating_add(drop_count, drop_events);
       hold_count <= saturating_add(hold_count, {1'b0, hold_event});
