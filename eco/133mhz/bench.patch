--- a/tb/gedrite_sec_tb.sv
+++ b/tb/gedrite_sec_tb.sv
@@ -300,7 +300,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       abort("no +test=NAME given");
-    case_dir = {"build/eco/late_status/tests/cases/", test_name};
+    case_dir = {"tests/cases/133mhz/", test_name};
     verbose = $test$plusargs("verbose");
 
     foreach (run_config[i])
