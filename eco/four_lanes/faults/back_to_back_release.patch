deliberate test bug: the release rule loses its gap of 2 cycles, so the shots of a burst leave in
consecutive cycles and meet in the settle unit and the grid capture register, and every run with a burst must fail
--- a/rtl/gs_release.sv
+++ b/rtl/gs_release.sv
@@ -67,7 +67,7 @@
       end
     end
   end
-  assign shot_release   = shot_due & next_lane_free & ~released_last & axes_ready;
+  assign shot_release   = shot_due & next_lane_free & axes_ready;
   assign head_pop       = shot_release | path_write;
 
   always_comb begin
