--- a/rtl/gedrite_sec_pkg.sv
+++ b/rtl/gedrite_sec_pkg.sv
@@ -1,7 +1,7 @@
 package gedrite_sec_pkg;
 
   // build size
-  localparam int LANES = 3;
+  localparam int LANES = 4;
   localparam int SCAN_CHAINS = 9;
 
   // packet opcodes, pkt_data[95:92]
--- a/tb/gedrite_sec_tb.sv
+++ b/tb/gedrite_sec_tb.sv
@@ -300,7 +300,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       abort("no +test=NAME given");
-    case_dir = {"build/eco/late_status/tests/cases/", test_name};
+    case_dir = {"tests/cases/four_lanes/", test_name};
     verbose = $test$plusargs("verbose");
 
     foreach (run_config[i])
--- a/model/test_gedrite_sec.py
+++ b/model/test_gedrite_sec.py
@@ -606,6 +606,45 @@
         self.assertEqual([record["late"] for record in result["records"]], [False, False] + [True] * 5)
         self.assertEqual(result["late_count"], 5)
 
+    def test_four_lane_rule(self):
+        # due times at random, in bursts and at the full rate: gaps of at least 2 cycles, any five consecutive
+        # releases at least 12 apart, lanes in turn, and 40 Mshot/s while shots wait
+        import random
+        rng = random.Random(4)
+        times = []
+        time = 200
+        for _ in range(400):
+            time += rng.choice([0, 0, 1, 2, 3, 5, 12])
+            times.append(time)
+        result = gs.release_schedule(self.shots(times), lanes=4, lead=24)
+        cycles = [record["release_cycle"] for record in result["records"]]
+        lanes = [record["lane"] for record in result["records"]]
+        self.assertTrue(all(b - a >= 2 for a, b in zip(cycles, cycles[1:])))
+        self.assertTrue(all(e - a >= 12 for a, e in zip(cycles, cycles[4:])))
+        self.assertEqual(lanes, [k % 4 for k in range(len(times))])
+        burst = gs.release_schedule(self.shots([100] * 400), lanes=4, lead=24)
+        burst_cycles = [record["release_cycle"] for record in burst["records"]]
+        self.assertEqual(burst_cycles[:8], [76, 78, 80, 82, 88, 90, 92, 94])
+        spans = {e - a for a, e in zip(burst_cycles, burst_cycles[4:])}
+        self.assertEqual(spans, {12})
+        self.assertEqual(4 * 120 / min(spans), 40.0)
+
+    def test_records_in_a_burst_gap(self):
+        # a burst leaves at 0, 2, 4, 6 with one write in the last gap; a second write there holds the head
+        # for a cycle more, so the fourth shot leaves one cycle late
+        def burst(writes):
+            records = self.shots([100, 102, 104])
+            records += [{"kind": "path", "address": 1, "data": 5}] * writes
+            records += self.shots([106])
+            result = gs.release_schedule(records, lanes=4, lead=24)
+            return [record for record in result["records"] if record["kind"] == "shot"]
+        one = burst(1)
+        self.assertEqual([record["release_cycle"] for record in one], [76, 78, 80, 82])
+        self.assertFalse(any(record["late"] for record in one))
+        two = burst(2)
+        self.assertEqual([record["release_cycle"] for record in two], [76, 78, 80, 83])
+        self.assertEqual([record["late"] for record in two], [False, False, False, True])
+
     def test_late_count_saturates(self):
         # LATE_COUNT stops at 0xFFFF, and a late shot after a clear of STATUS bit 4 sets it again
         result = gs.release_schedule(self.shots([100] * (gs.COUNTER_MAX + 3)), lanes=6, lead=0)
