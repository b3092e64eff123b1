--- a/model/gedrite_sec.py
+++ b/model/gedrite_sec.py
@@ -302,6 +302,19 @@
         return self.count >= (warmup & 0xF) and self.age(timebase) < STALE_AGE
 
 
+# sensor crossing
+
+SNS_PERIOD_PS = 25000
+SYNC_STAGES = 4
+
+
+def read_cycle(edge_ps, period_ps):
+    """Cycle in which the core reads the word taken at an sns_clk edge, where cycle n begins at the clk edge at
+    period_ps // 2 + n * period_ps: the FIFO write one sns_clk period after the edge, then the first clk edge
+    and the write pointer's four synchronizer stages."""
+    return (edge_ps + SNS_PERIOD_PS - period_ps // 2) // period_ps + SYNC_STAGES
+
+
 # sensor path
 
 Measurement = namedtuple("Measurement", "axis kind first_cycle second_cycle z innovation snapshot state count")
--- a/model/test_gedrite_sec.py
+++ b/model/test_gedrite_sec.py
@@ -430,6 +430,94 @@
         self.assertEqual(path.miss_cycles[0], [110])
 
 
+class SensorTimingTest(unittest.TestCase):
+
+    # the 133 MHz grade: 40 cycles of 7.5 ns are 12 link periods, and a link period is 3.33 cycles
+    PERIOD_PS = 7500
+    LINK_PS = gs.SNS_PERIOD_PS
+
+    def edge(self, cycle, offset_ps):
+        return self.PERIOD_PS // 2 + cycle * self.PERIOD_PS + offset_ps
+
+    def read(self, edge_ps):
+        return gs.read_cycle(edge_ps, self.PERIOD_PS)
+
+    def spread(self, offset_ps, periods):
+        first = self.edge(100, offset_ps)
+        return self.read(first + periods * self.LINK_PS) - self.read(first)
+
+    def words(self, samples, offset_ps, order, skip=(), start=0):
+        # a sample's words on the edges after its instant, one period earlier every 25 samples
+        words = []
+        for n in range(samples):
+            if n in skip:
+                continue
+            first = self.edge(100, offset_ps) + (start + 12 * n - n // 25) * self.LINK_PS
+            for tag in range(4):
+                data = 2_000_000 * ((tag & 1) + 1) + (gs.FUSION[tag & 1][3] if tag >> 1 else 0)
+                words.append((self.read(first + order[tag] * self.LINK_PS), tag, data & gs.MASK32))
+        return words
+
+    def test_read_cycle_at_phase_limits(self):
+        # a word is read 7 cycles after its port cycle when its edge falls in the first two thirds of a clk
+        # cycle, and 8 in the last third
+        for cycle in (0, 31, 4001):
+            for offset, delay in ((0, 7), (4999, 7), (5000, 8), (7499, 8)):
+                self.assertEqual(self.read(self.edge(cycle, offset)), cycle + delay)
+            self.assertEqual(gs.read_cycle(8333 // 2 + cycle * 8333, 8333), cycle + 7)
+            self.assertEqual(gs.read_cycle(8333 // 2 + cycle * 8333 + 8331, 8333), cycle + 7)
+
+    def test_pairing_window(self):
+        # first words on both sides of each point at which one of the two reads moves by a cycle
+        limits = (0, 2499, 2500, 4999, 5000, 7499)
+        self.assertEqual({self.spread(offset, 3) for offset in limits}, {10})
+        self.assertEqual({self.spread(offset, 4) for offset in limits}, {13, 14})
+        self.assertEqual({self.spread(offset, 5) for offset in limits}, {16, 17})
+        self.assertEqual({self.spread(offset, 6) for offset in limits}, {20})
+
+        # the source's limit pairs with two cycles to spare, 6 periods never pair, and 5 periods meet the
+        # window's edge, so the cases keep to 4 and 6
+        for periods, paired in ((4, {1}), (5, {0, 1}), (6, {0})):
+            outcomes = set()
+            for offset in limits:
+                path = gs.SensorPath()
+                first = self.edge(100, offset)
+                path.read(self.read(first), 0, 100)
+                path.read(self.read(first + periods * self.LINK_PS), 2, 100 + 1024)
+                outcomes.add(len(path.snapshots[0]))
+            self.assertEqual(outcomes, paired)
+
+        # one channel's words 10 periods apart keep an axis's measurements 32 cycles apart with a cycle of
+        # jitter, and words of two samples never pair
+        self.assertEqual(min(self.spread(offset, 10) for offset in limits), 33)
+        self.assertGreater(min(self.spread(offset, 11 - 4) for offset in limits), gs.PAIR_WINDOW + 1)
+
+    def test_missed_sample_ages(self):
+        # at the phase limit and with the drift, the next measurement pairs below the first miss age
+        for offset in (0, 2500, 5000, 7499):
+            path = gs.SensorPath().run(self.words(80, offset, (0, 1, 4, 5)))
+            self.assertEqual((path.miss_count, path.drop_count), (0, 0))
+            for axis in range(2):
+                records = path.snapshots[axis]
+                ages = [later.second_cycle - earlier.first_cycle for earlier, later in zip(records, records[1:])]
+                self.assertLessEqual(max(ages), 56)
+
+        # a lost sample takes one step at 60, and a silence of 43 periods (the wrap run's) the three steps
+        # before its next measurement pairs, short of the outage at 160
+        for offset in (0, 5000):
+            path = gs.SensorPath().run(self.words(20, offset, (0, 1, 3, 2), skip={10}))
+            last = path.snapshots[0][9].first_cycle
+            self.assertEqual(path.miss_cycles[0], [last + 60])
+            words = self.words(6, offset, (0, 1, 3, 2)) + self.words(1, offset, (0, 1, 3, 2), start=5 * 12 + 43)
+            path = gs.SensorPath().run(words)
+            before = path.snapshots[0][-2]
+            after = path.snapshots[0][-1]
+            self.assertEqual(path.miss_cycles[0], [before.first_cycle + age for age in gs.MISS_AGES])
+            self.assertEqual(path.idle_cycles[0], [])
+            self.assertEqual(after.kind, "update")
+            self.assertTrue(gs.MISS_AGES[-1] < after.second_cycle - before.first_cycle < gs.OUTAGE_AGE)
+
+
 class ShotPathTest(unittest.TestCase):
 
     def test_predictor(self):
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -6,7 +6,8 @@
 copy of this folder that make patches for metal revision 2), and checks every port
 against its own scoreboard. ``tests/gen_cases.py`` writes those files with the reference model, and the runs are
 regenerated with ``python3 tests/gen_cases.py`` whenever the model, the stimulus or ``LANES`` changes. The generator
-reads ``LANES`` from the RTL package, and its runs hold for every value from 3 to 6. A run is selected with
+reads ``LANES`` from the RTL package, and its runs hold for every value from 3 to 6. It times the runs for a clk
+period of 8,333 ps, or for the one given with ``--period-ps`` (7,500 ps for the 133 MHz grade). A run is selected with
 ``+test=RUN`` and ends with ``BENCH PASS`` only when every check passed.
 
 Checking
@@ -18,18 +19,30 @@
 marked by the generator, and for it only the order, the 18-cycle latency and a window of release cycles are checked.
 
 The Kalman snapshots are the only values that the testbench does not compute itself. The generator runs the model on
-the sensor words at their nominal read cycle (6 cycles after the ``sns_clk`` edge that took them) and lists, per axis,
-each snapshot with the index of its first word. For every word the testbench tries the newest snapshots of each axis
-whose first word reached the port before the release, with sample times within 3 cycles of the nominal one. It computes
-the predictor, lane and settle results in its own code and accepts the first bit-exact match. A snapshot whose first
-word reached the port 40 cycles before the release must be in use by then. Once a sample time is matched without
-ambiguity it is fixed for later shots. The settling delay is checked against the previous word's main-field values as
-they were sent.
+each sensor word one cycle before the core reads it, and lists, per axis, each snapshot with the index of its first
+word. The read cycle follows from the edge time and the period: one ``sns_clk`` period for the FIFO write, then the
+first clk edge and four synchronizer stages for the write pointer. At 8.333 ns a word is read 7 cycles after its port
+cycle, so the model takes it at the nominal read of 6 cycles. At 7.5 ns it is read 7 cycles after an edge in the first
+two thirds of a clk cycle and 8 cycles after one in the last third, and the core's sample times lie 2 or 3 cycles after
+the nominal read. For every word the testbench tries the newest snapshots of each axis whose first word reached the
+port before the release, with sample times within 3 cycles of the nominal one. It computes the predictor, lane and
+settle results in its own code and accepts the first bit-exact match. A snapshot whose first word reached the port 40
+cycles before the release must be in use by then. Once a sample time is matched without ambiguity it is fixed for
+later shots. The settling delay is checked against the previous word's main-field values as they were sent.
 
 The sensor words keep to the source's timing. The four words of a sampling instant are taken at the four ``sns_clk``
-edges after it, so an axis's two words are at most 3 periods apart, and words of one channel are at least 12 periods
-apart. The generator stops on a run that breaks either rule, except for words marked as deliberate errors (a repeated
-word) and the samples of ``sample_timing`` at the phase limit, whose axis words are 4 periods apart.
+edges after it, so an axis's two words are at most 3 periods apart. Words of one channel are at least one period less
+than the shortest sample apart: 12 periods at 8.333 ns, where a sample is 13.3 periods, and 10 periods (33 cycles) at
+7.5 ns, where a sample is exactly 12. The simulated clocks would then hold each instant at one place between two
+edges, so at 7.5 ns the source runs 1 ns short of a sample, its instant crosses an edge every 25 samples and two
+samples come 11 periods apart there. The spacing keeps an axis's measurements 32 cycles apart, the bound of the
+background chain, with a cycle of jitter. The generator stops on a run that breaks either rule, except for words
+marked as deliberate errors (a repeated word) and the samples of ``sample_timing`` at the phase limit, whose axis
+words are 4 periods apart.
+
+A word that finds its partner waiting is read at most 15 cycles after it, and pairs, or at least 18 cycles after it,
+and does not, so that a cycle of jitter in the crossing leaves the outcome of the 16-cycle window unchanged. The
+generator checks this margin at the run's phase and stops on a run that breaks it.
 
 Each read response is checked in order, as an exact value, a range or under a mask, as the generator can predict it
 from the model and the release schedule. The counters that depend on the exact cycle of an event in the core (drops,
@@ -110,20 +123,27 @@
                     clamped jump, interleaved words of both axes in every order, releases at every cycle of the
                     sample period, bursts all due at once and patterns for 3, 4 and 6 lanes, a lost encoder word
                     and a lost interferometer word, a repeated word and a stopped encoder channel. Prints the
-                    Kalman figure.
+                    Kalman figure. With four lanes or more, two path writes in the last 2-cycle gap of a burst of
+                    four due on time make its fourth shot leave one cycle late, and ``LATE_COUNT`` (exact) and
+                    STATUS bit 4, cleared before the burst, are read against the model.
 sample_timing       Start and warm-up (no release before ``WARMUP`` updates), axis words 4 periods apart in both
-                    orders and 5 periods apart, a lost measurement, late shots corrected for T + ``LEAD``,
-                    ``sns_rst_n`` while a word waits for its partner, and shots due within 3 cycles of a state
-                    reaching an age of 80 cycles, checked against the locked sample times.
+                    orders, and beyond the source's limit three samples with axis words 5 periods (15 cycles)
+                    apart that still pair, one cycle inside the window. At 7.5 ns 5 periods read 16 or 17
+                    cycles apart, within the margin of the window's end, so there one sample has its axis words
+                    6 periods (20 cycles) apart, and they are dropped. Then a lost measurement, late shots
+                    corrected for T + ``LEAD``, ``sns_rst_n`` while a word waits for its partner, and shots due
+                    within 3 cycles of a state reaching an age of 80 cycles, checked against the locked sample
+                    times.
 wrap                The timebase loaded 3,014 cycles before 2^32, then shots at the full rate into the wrap
                     with one due at T = 0, four shots due before the wrap (release times up to 0xFFFFFFFF)
                     queued behind it and released after it on free lanes, and shots with ``LEAD`` at 1900 whose
                     T + ``LEAD`` and release times pass 2^32 while T does not. One sample's X words are read 7
-                    cycles before and 2 after the wrap, and the next sample comes at an age of 144 cycles, so
-                    both axes take the prediction-only steps at 60, 100 and 140 after the wrap and the new
-                    measurement waits for the last chain. Shots due at nominal ages 79, 81 and 83 of the
-                    snapshot sampled before the wrap, ``MISS_COUNT`` between the steps, and ``TIMEBASE`` after
-                    the load and after the wrap. Every release cycle but those three is exact.
+                    cycles before and 2 or more after the wrap, and the next sample comes at an age of about
+                    144 cycles (48 periods at 8.333 ns, 43 at 7.5 ns), so both axes take the prediction-only
+                    steps at 60, 100 and 140 after the wrap and the new measurement waits for the last chain.
+                    Shots due at nominal ages 79, 81 and 83 of the snapshot sampled before the wrap,
+                    ``MISS_COUNT`` between the steps, and ``TIMEBASE`` after the load and after the wrap. Every
+                    release cycle but those three is exact.
 ==================  ===========================================================================================
 
 The timebase can only reach 2^32 in a short run if it is loaded. The run's ``config.hex`` gives a cycle and a value,
@@ -167,7 +187,9 @@
   new measurement, and therefore the exact release of a shot held for readiness and the exact ``HOLD_COUNT``. These
   are checked as windows. The cycle an axis stops being ready (age 80) is checked exactly in ``sample_timing``.
 * The pairing window and the idle age to the cycle. Sensor words lie on a 3-cycle grid of the core clock, so a window
-  of 15 to 17 cycles and an idle age of 159 to 161 give the same results at the ports. A window of 14 is caught.
+  of 15 to 17 cycles and an idle age of 159 to 161 give the same results at the ports. A window of 14 is caught. At
+  7.5 ns the grid is 3.3 cycles and the words keep the margin, so windows of 14 to 17 cycles give the same results,
+  and a window of 13 is caught.
 * Saturations that no input reaches: the lower clamp of ``tau`` (a snapshot is never younger than its release), the
   lower end of ``uv``, the clamp of ``Jq`` (jumps stay below 2^24), the Newton-step clamp, the upper end of ``u00``,
   ``u11`` and ``u22`` (the gain has the sign of its covariance term), and ``a22``, ``m02`` and ``m12``, which are
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -13,17 +13,25 @@
 import gedrite_sec as model  # noqa: E402
 
 MASK32 = (1 << 32) - 1
-PERIOD_PS = 8333
-LOW_PS = PERIOD_PS // 2
 SNS_PS = 25000
 SAMPLE_CYCLES = 40
-SAMPLE_PS = SAMPLE_CYCLES * PERIOD_PS
 WORKLOAD_CYCLES = 2700
 
-# the core reads a word 4 to 8 cycles after the edge that took it
-READ_NOMINAL = 6
+# The model takes each word one cycle before the core reads it (model.read_cycle), which at 8.333 ns is the
+# testbench's nominal read, 6 cycles after the port cycle.
 TIME_JITTER = 3
 
+# source timing in link periods: an axis's two words at most 3 apart, 4 at the phase limit
+AXIS_SPREAD = 3
+AXIS_SPREAD_LIMIT = 4
+
+# Two words of an axis that meet in the pairing slots read at most 15 cycles apart, one inside the window,
+# or at least 18, one beyond its end, so that the crossing's cycle of jitter leaves the outcome as it is.
+PAIR_MARGIN = 1
+
+# measurements of an axis this many cycles apart never find the background chain running
+CHAIN_BOUND = 32
+
 # state write after the nominal read of a measurement's second word
 WRITE_EARLY = 2
 WRITE_LATE = 20
@@ -37,7 +45,8 @@
 HEAD_EARLY = 1
 HEAD_LATE = 17
 
-MIN_RESET_PS = 100000
+MIN_RESET_CYCLES = 12
+MIN_RESET_EDGES = 4
 READ_WINDOW = 6
 EVENT_JITTER = 4
 
@@ -59,6 +68,34 @@
 WRAP = 1 << 32
 
 
+def set_period(period_ps):
+    # every time of the cases that follows from the core clock
+    global PERIOD_PS, LOW_PS, SAMPLE_PS, DRIFT_PS, SAMPLE_EDGES_MIN, CHANNEL_SPACING, MIN_RESET_PS
+    PERIOD_PS = period_ps
+    LOW_PS = period_ps // 2
+    SAMPLE_PS = SAMPLE_CYCLES * period_ps
+
+    # Where a sample is a whole number of link periods (12 at 7.5 ns), the simulated clocks would hold each
+    # instant at one place between two edges, while the chip's asynchronous clocks move it across them. The
+    # source then runs its samples 1 ns short, so that the instant moves one period earlier every 25 samples
+    # and the first edges of two samples come 11 periods apart there.
+    DRIFT_PS = 1000 if SAMPLE_PS % SNS_PS == 0 else 0
+    SAMPLE_EDGES_MIN = (SAMPLE_PS - DRIFT_PS) // SNS_PS
+
+    # The source keeps one channel's words a period less than the shortest sample apart, 12 periods at
+    # 8.333 ns (interface, Sensor link) and 10 at 7.5 ns. An axis's measurements then come at least 32
+    # cycles apart with the crossing's jitter, and its words at the phase limit still pair with the margin.
+    CHANNEL_SPACING = SAMPLE_EDGES_MIN - 1
+    if CHANNEL_SPACING * SNS_PS // period_ps - 1 < CHAIN_BOUND:
+        raise SystemExit(f"at {period_ps} ps a channel's words {CHANNEL_SPACING} periods apart break the chain's bound")
+    if -(-AXIS_SPREAD_LIMIT * SNS_PS // period_ps) + PAIR_MARGIN > model.PAIR_WINDOW:
+        raise SystemExit(f"at {period_ps} ps an axis's words at the phase limit read beyond the pairing window")
+    MIN_RESET_PS = max(MIN_RESET_CYCLES * period_ps, MIN_RESET_EDGES * SNS_PS)
+
+
+set_period(8333)
+
+
 def build_lanes():
     with open(os.path.join(ROOT, "rtl", "gedrite_sec_pkg.sv")) as source:
         text = source.read()
@@ -169,6 +206,13 @@
     def port_cycle(self, edge):
         return self.cycle_at(self.edge_ps(edge))
 
+    def read_cycle(self, edge):
+        return model.read_cycle(self.edge_ps(edge), PERIOD_PS)
+
+    def sample_T(self, edge):
+        # the model's time of the word taken at this edge
+        return self.T(self.read_cycle(edge) - 1)
+
     def distance_to_edges(self, ps):
         clk = (ps - LOW_PS) % PERIOD_PS
         sns = (ps - self.phase_ps) % SNS_PS
@@ -209,10 +253,12 @@
         self.core_resets.append((0, release))
         return release
 
-    def reset(self, which, cycle, length_ps=MIN_RESET_PS):
+    def reset(self, which, cycle, length_ps=None):
         at = self.quiet_ps(cycle)
-        release = at + length_ps
-        if self.distance_to_edges(release) < 900 or (release - LOW_PS) % PERIOD_PS > 4000:
+        release = at + (length_ps or MIN_RESET_PS)
+
+        # a release near a clock edge or late in its cycle moves to the next cycle's quiet time
+        if self.distance_to_edges(release) < 900 or (release - LOW_PS) % PERIOD_PS > PERIOD_PS - LOW_PS - 167:
             release = self.quiet_ps(self.cycle_at(release) + 1)
         if which in ("core", "both"):
             self.resets += [(at, 0, 0), (release, 0, 1)]
@@ -321,10 +367,11 @@
     def cut_words(self, first_edge, last_edge):
         self.words = [word for word in self.words if not first_edge <= word["edge"] <= last_edge]
 
-    def sample_edge(self, first_edge, k):
-        return first_edge + math.floor(k * SAMPLE_PS / SNS_PS + 0.5)
+    def sample_edge(self, first_edge, k, drift=True):
+        interval = SAMPLE_PS - (DRIFT_PS if drift else 0)
+        return first_edge + (2 * k * interval + SNS_PS) // (2 * SNS_PS)
 
-    def samples(self, stage, first_edge, count, offsets=(0, 1, 2, 3), skip=(), drop=(), extreme=False):
+    def samples(self, stage, first_edge, count, offsets=(0, 1, 2, 3), skip=(), drop=(), extreme=False, drift=True):
         # offsets give each tag's edge within the sample, drop lists (sample, tag) words left out
         last_edge = first_edge
         previous = {}
@@ -332,19 +379,19 @@
         for k in range(count):
             if k in skip:
                 continue
-            base = self.sample_edge(first_edge, k)
+            base = self.sample_edge(first_edge, k, drift)
             if isinstance(offsets, list):
-                # the next order in turn that keeps each channel 12 periods from its last word
+                # the next order in turn that keeps each channel its spacing from its last word
                 for attempt in range(len(offsets)):
                     order = offsets[(choice + attempt) % len(offsets)]
-                    if all(base + order[tag] - previous.get(tag, -100) >= 12 for tag in range(4)):
+                    if all(base + order[tag] - previous.get(tag, -100) >= CHANNEL_SPACING for tag in range(4)):
                         choice += attempt + 1
                         break
                 else:
                     order = (0, 1, 2, 3)
             else:
                 order = offsets(k) if callable(offsets) else offsets
-            if not extreme and (min(order) < 0 or max(order) > 3):
+            if not extreme and (min(order) < 0 or max(order) > AXIS_SPREAD):
                 raise RuntimeError(f"{self.name}: sample {k} spreads its words over edges {order}")
             previous = {tag: base + order[tag] for tag in range(4)}
             values = stage.words(self.edge_ps(base))
@@ -355,10 +402,21 @@
             last_edge = base + max(order)
         return last_edge
 
+    def clear_edge(self, edge, order=(0, 1, 2, 3)):
+        # the first edge from this one at which a sample in this order keeps every channel's spacing
+        last = {}
+        for word in self.words:
+            if not word["deliberate"]:
+                last[word["tag"]] = max(last.get(word["tag"], -100), word["edge"])
+        while any(edge + order[tag] - last.get(tag, -100) < CHANNEL_SPACING for tag in range(4)):
+            edge += 1
+        return edge
+
     def steady_samples(self, stage, first_edge, count):
         # a stage at rest and without noise, written to the files as one sample that the testbench repeats
+        # without the drift
         self.steady = first_edge
-        return self.samples(stage, first_edge, count)
+        return self.samples(stage, first_edge, count, drift=False)
 
     def repeated_shots(self, cycle, count, due, subfield):
         # one shot packet sent count times and written as one line, every copy due long before it is released
@@ -382,11 +440,11 @@
                 return "lost"
             if release < ps and edge <= self.edge_from(release + 1) + 1:
                 return "lost"
-            # read 4 to 8 cycles after its edge, and reading stops 2 cycles after the reset
+            # reading stops 2 cycles after the reset, and the word's read may come a cycle late
             gap = self.cycle_at(at) - self.cycle_at(ps)
             if 0 <= gap <= 1:
                 return "lost"
-            if 2 <= gap <= 8:
+            if 2 <= gap <= model.read_cycle(ps, PERIOD_PS) + 1 - self.cycle_at(ps):
                 return "uncertain"
         return "read"
 
@@ -536,8 +594,9 @@
             word["port"] = self.cycle_at(ps)
             word["status"] = self.word_status(ps)
             word["epoch"] = sum(1 for at, _ in self.core_resets[1:] if at <= ps)
-            word["T"] = word["port"] + READ_NOMINAL - self.epochs[word["epoch"]].zero_cycle
+            word["T"] = model.read_cycle(ps, PERIOD_PS) - 1 - self.epochs[word["epoch"]].zero_cycle
         self.check_source()
+        self.check_pairing()
         for record in self.packets:
             later = self.epochs[record["epoch"] + 1:]
             if later and record["cycle"] >= later[0].assert_cycle - 3:
@@ -597,21 +656,40 @@
             tag = word["tag"]
             if word["status"] != "read" or word["deliberate"]:
                 continue
-            if tag in last and word["edge"] - last[tag] < 12:
+            if tag in last and word["edge"] - last[tag] < CHANNEL_SPACING:
                 raise RuntimeError(f"{self.name}: tag {tag} words at edges {last[tag]} and {word['edge']}")
             last[tag] = word["edge"]
 
-            # an axis's two words at most 3 periods apart, samples being at least 13 periods apart
+            # an axis's two words lie within the spread in one sample, and further apart across two
             if word["extreme"]:
                 continue
             partner = normal.get(tag ^ 2)
-            if partner is not None and 3 < word["edge"] - partner <= 6:
+            if partner is not None and AXIS_SPREAD < word["edge"] - partner < SAMPLE_EDGES_MIN - AXIS_SPREAD:
                 raise RuntimeError(f"{self.name}: axis words at edges {partner} and {word['edge']}")
             normal[tag] = word["edge"]
         edges = [word["edge"] for word in self.words]
         if len(edges) != len(set(edges)):
             raise RuntimeError(f"{self.name}: two sensor words on one edge")
 
+    def check_pairing(self):
+        # a word that finds its partner waiting reads either inside the window or beyond it, by the margin
+        for number in range(len(self.epochs)):
+            for axis in (0, 1):
+                waiting = {}
+                for word in sorted(self.words, key=lambda word: word["T"]):
+                    if word["epoch"] != number or word["tag"] & 1 != axis or word["status"] != "read":
+                        continue
+                    channel = word["tag"] >> 1
+                    other = waiting.pop(1 - channel, None)
+                    if other is not None:
+                        distance = word["T"] - other
+                        if model.PAIR_WINDOW - PAIR_MARGIN < distance <= model.PAIR_WINDOW + PAIR_MARGIN:
+                            raise RuntimeError(f"{self.name}: axis words read {distance} cycles apart at edge "
+                                               f"{word['edge']}, on the pairing window's edge")
+                        if distance <= model.PAIR_WINDOW:
+                            continue
+                    waiting[channel] = word["T"]
+
     def plan_releases(self):
         self.holds_certain = []
         self.holds_maybe = []
@@ -742,6 +820,11 @@
                 if name == "HOLD_COUNT":
                     floor = min(sum(1 for cycle in self.holds_certain if since <= cycle < low - 1), 0xFFFF)
                     ceiling = min(sum(1 for cycle in self.holds_maybe if since <= cycle <= high), 0xFFFF)
+                elif name == "LATE_COUNT":
+                    floor = min(sum(1 for first, last in self.lates_certain
+                                    if since <= first and last + EVENT_JITTER < low), 0xFFFF)
+                    ceiling = min(sum(1 for first, last in self.lates_maybe
+                                      if since <= last and first - EVENT_JITTER <= high), 0xFFFF)
                 else:
                     events = [event for event in events if event >= since]
                     extra = [event for event in extra if event >= since]
@@ -868,7 +951,7 @@
             first = next(index for index, word in enumerate(self.words) if word["edge"] >= self.steady)
             samples = (len(self.words) - first) // 4
             data = [word["data"] for word in self.words[first:first + 4]]
-            expected = [(self.sample_edge(self.steady, k) + tag, tag, data[tag]) for k in range(samples)
+            expected = [(self.sample_edge(self.steady, k, False) + tag, tag, data[tag]) for k in range(samples)
                         for tag in range(4)]
             if [(word["edge"], word["tag"], word["data"]) for word in self.words[first:]] != expected:
                 raise RuntimeError(f"{self.name}: the steady words are not one sample repeated")
@@ -1109,7 +1192,7 @@
     case.control_write(case.cycle_of(reset_T + 220), "STATUS", 1)
     case.read(case.cursor + 1, "STATUS", ("status",))
     case.read(case.cursor + 1, "DROP_COUNT", ("counter", "DROP_COUNT"))
-    recovered = reset_T + 240 + 12 * SAMPLE_CYCLES
+    recovered = case.T(case.cycle_at(release)) + 12 * SAMPLE_CYCLES
     case.read(case.cycle_of(recovered), "STATUS", ("status",))
     case.read(case.cursor + 1, "HOLD_COUNT", ("counter", "HOLD_COUNT"))
     case.control_write(case.cursor + 1, "STATUS", 1)
@@ -1179,7 +1262,7 @@
     for word in sorted(case.words, key=lambda word: word["edge"]):
         if word["tag"] & 1 != axis:
             continue
-        read = case.port_cycle(word["edge"]) + READ_NOMINAL
+        read = case.read_cycle(word["edge"]) - 1
         channel = word["tag"] >> 1
         other = waiting.get(1 - channel)
         if other is not None and read - other <= model.PAIR_WINDOW:
@@ -1316,7 +1399,7 @@
     tail = case.sample_edge(case.sample_edge(first_edge, 36), 40)
     gap = next(k for k in range(1000) if case.T(case.port_cycle(case.sample_edge(tail, k))) > due)
     case.samples(stage, tail, gap + 30, skip={gap + 1, gap + 2})
-    stale = case.T(case.port_cycle(case.sample_edge(tail, gap))) + READ_NOMINAL + model.STALE_AGE + 10
+    stale = case.sample_T(case.sample_edge(tail, gap)) + model.STALE_AGE + 10
     case.shot(case.cycle_of(stale) - 40, stale, case.rng.choice(subfields))
     cycle = case.cycle_of(stale + 100)
     case.read(cycle, "STATUS", ("status_late",), isolated=True)
@@ -1532,7 +1615,7 @@
     case.samples(stage, first_edge, count, offsets=orders)
 
     # R6: a lost word, a repeated word and a stopped encoder channel
-    lost = case.sample_edge(first_edge, count)
+    lost = case.clear_edge(case.sample_edge(first_edge, count))
     case.samples(stage, lost, 6, drop={(1, 3), (3, 0)})
     repeat = case.sample_edge(lost, 6)
     values = stage.words(case.edge_ps(repeat))
@@ -1581,6 +1664,22 @@
     case.read(case.cycle_of(due) + 10, "LATE_COUNT", ("late", 0))
     due += 40
 
+    # Two path writes in the last 2-cycle gap of a burst of four hold the head for a cycle more, so the fourth
+    # shot leaves one cycle late. LATE_COUNT and STATUS bit 4, cleared before the burst, are read against the
+    # model. With three lanes the fourth shot waits for a lane anyway, so the burst is built for four or more.
+    if LANES >= 4:
+        case.control_write(case.cycle_of(due), "STATUS", model.STATUS_LATE)
+        case.read(case.cursor + 1, "STATUS", ("status",))
+        due += 100
+        for k in range(4):
+            case.shot(case.cycle_of(due) - 80, due + 2 * k, case.rng.choice(subfields))
+            if k == 2:
+                case.path_write(case.cursor, "STAGE_REF_X", 1_000_000 + case.rng.randint(-9000, 9000))
+                case.path_write(case.cursor, "STAGE_REF_Y", -2_500_000 + case.rng.randint(-9000, 9000))
+        case.read(case.cycle_of(due) + 40, "LATE_COUNT", ("counter", "LATE_COUNT"))
+        case.read(case.cursor + 1, "STATUS", ("status",))
+        due += 100
+
     # held shots while the encoder channel is stopped
     stop_port = case.port_cycle(stopped)
     for k in range(3):
@@ -1616,11 +1715,20 @@
         return ((0, 1, 4, 5), (4, 5, 0, 1), (0, 5, 4, 1), (4, 1, 0, 5))[k // 9]
     case.samples(stage, first_edge, 35, offsets=limits, skip={8, 17, 26}, extreme=True)
 
-    # beyond the source's limit, an axis's words 5 periods (15 cycles) apart still pair
-    for k in (36, 37, 38):
-        base = case.sample_edge(first_edge, k) + 1
+    # Beyond the source's limit an axis's words 5 periods apart still pair where they read inside the window
+    # by the margin, 15 cycles apart at 8.333 ns. At 7.5 ns they would read 16 or 17 cycles apart, on the
+    # window's edge, so there the middle sample's words go 6 periods (20 cycles) apart and are dropped.
+    bases = [case.sample_edge(first_edge, k) + 1 for k in (36, 37, 38)]
+    spreads = [case.read_cycle(base + offset + 5) - case.read_cycle(base + offset)
+               for base in bases for offset in (0, 1)]
+    beyond = {base: 5 for base in bases}
+    if max(spreads) > model.PAIR_WINDOW - PAIR_MARGIN:
+        beyond = {bases[1]: 6}
+        for k in (36, 38):
+            case.samples(stage, case.sample_edge(first_edge, k), 1)
+    for base, spread in beyond.items():
         values = stage.words(case.edge_ps(base))
-        for tag, offset in ((0, 0), (1, 1), (2, 5), (3, 6)):
+        for tag, offset in ((0, 0), (1, 1), (2, spread), (3, spread + 1)):
             case.word(base + offset, tag, values[tag], deliberate=True)
 
     # a lost measurement: no words of either axis in one sample, so one prediction-only step each
@@ -1658,7 +1766,7 @@
         for k in range(3):
             port = case.port_cycle(case.sample_edge(edge, k))
             case.shot(port - 40, case.T(port) + 50, case.rng.choice(subfields))
-        sample_time = case.T(case.port_cycle(case.sample_edge(edge, 2))) + READ_NOMINAL
+        sample_time = case.sample_T(case.sample_edge(edge, 2))
         record = case.shot(case.cursor + 1, sample_time + model.STALE_AGE + offset, case.rng.choice(subfields))
         record["stale_edge"] = True
         edge = case.sample_edge(edge, 5)
@@ -1676,7 +1784,7 @@
 
     # the timebase is loaded so that the X words of one sample are read 7 cycles before and 2 after the wrap
     straddle = case.edge_from(case.clk_ps(load_cycle + 3000))
-    wrap_cycle = case.port_cycle(straddle) + READ_NOMINAL + 7
+    wrap_cycle = case.read_cycle(straddle) - 1 + 7
     case.load_timebase(load_cycle, WRAP - (wrap_cycle - load_cycle))
     wrap = WRAP
     case.read(load_cycle + 1, "TIMEBASE", ("timebase",))
@@ -1692,13 +1800,19 @@
     count = (straddle - earliest) * SNS_PS // SAMPLE_PS
     first_edge = straddle - (case.sample_edge(0, count) - case.sample_edge(0, 0))
     case.samples(stage, first_edge, count + 1, offsets=order)
-    restart = straddle + 48
+    # 144 cycles in whole link periods: 48 at 8.333 ns, 43 at 7.5 ns
+    restart = straddle + (144 * PERIOD_PS + SNS_PS // 2) // SNS_PS
     case.samples(stage, restart, 16, offsets=order)
-    x_first = case.T(case.port_cycle(straddle)) + READ_NOMINAL
-    x_second = case.T(case.port_cycle(straddle + 3)) + READ_NOMINAL
+    x_first = case.sample_T(straddle)
+    x_second = case.sample_T(straddle + 3)
     if not (x_first <= wrap - 5 and x_second >= wrap + 2):
         raise RuntimeError(f"{case.name}: the straddling sample is read at T {x_first} and {x_second}")
 
+    # the new X measurement pairs while the last step's chain runs and well before the outage
+    paired = case.sample_T(restart + order[2]) - x_first
+    if not model.MISS_AGES[-1] + 2 <= paired <= min(model.MISS_AGES[-1] + CHAIN_CYCLES, model.OUTAGE_AGE) - 2:
+        raise RuntimeError(f"{case.name}: the sample after the silence pairs at an age of {paired} cycles")
+
     # full rate with bit 31 of T set
     shot_train(case, wrap - 2500, full_rate(125 * LANES // 3), subfields)
 
@@ -1806,9 +1920,11 @@
 def main():
     parser = argparse.ArgumentParser(description="write the testbench's stimulus and expected files")
     parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
+    parser.add_argument("--period-ps", type=int, default=8333, help="clk period that the cases are timed for")
     parser.add_argument("--saturation", action="store_true", help="list the saturations that the runs reach")
     parser.add_argument("runs", nargs="*")
     args = parser.parse_args()
+    set_period(args.period_ps)
     builders = [case_workload, case_reset_core, case_reset_sensor, case_reset_min, case_collisions, case_saturation,
                 case_backpressure, case_extremes, case_review, case_sample_timing, case_wrap]
     if args.runs:
