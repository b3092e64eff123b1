deliberate test bug: the pairing window counted at the clock ratio of 120 MHz (4 link periods of 3 cycles, and one
for the crossing), so axis words that the source sends 4 periods apart, 13 or 14 cycles at 7.5 ns, no longer always pair
--- a/rtl/gedrite_sec_pkg.sv
+++ b/rtl/gedrite_sec_pkg.sv
@@ -51,7 +51,7 @@
 
   // sample timing, core cycles
   localparam int SAMPLE_PERIOD = 40;
-  localparam int PAIR_WINDOW   = 16;
+  localparam int PAIR_WINDOW   = 13;
   localparam int STALE_AGE     = 80;
   localparam int OUTAGE_AGE    = 160;
   localparam int MISS_FIRST    = 60;
