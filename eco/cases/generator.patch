--- a/model/gedrite_sec.py
+++ b/model/gedrite_sec.py
@@ -302,6 +302,20 @@
         return self.count >= (warmup & 0xF) and self.age(timebase) < STALE_AGE
 
 
+# sensor crossing
+
+SNS_PERIOD_PS = 25000
+SYNC_STAGES = 4
+
+
+def pop_cycle(edge_ps, period_ps):
+    """Cycle in which the crossing FIFO pops the word taken at an sns_clk edge, where cycle n begins at the clk
+    edge at period_ps // 2 + n * period_ps: the FIFO write one sns_clk period after the edge, then the first clk
+    edge and the write pointer's four synchronizer stages. The core reads the word, with word_valid high, in the
+    next cycle."""
+    return (edge_ps + SNS_PERIOD_PS - period_ps // 2) // period_ps + SYNC_STAGES
+
+
 # sensor path
 
 Measurement = namedtuple("Measurement", "axis kind first_cycle second_cycle z innovation snapshot state count")
--- a/model/test_gedrite_sec.py
+++ b/model/test_gedrite_sec.py
@@ -430,6 +430,104 @@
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
+    def pop(self, edge_ps):
+        return gs.pop_cycle(edge_ps, self.PERIOD_PS)
+
+    def spread(self, offset_ps, periods):
+        first = self.edge(100, offset_ps)
+        return self.pop(first + periods * self.LINK_PS) - self.pop(first)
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
+                words.append((self.pop(first + order[tag] * self.LINK_PS), tag, data & gs.MASK32))
+        return words
+
+    def test_pop_cycle_at_phase_limits(self):
+        # the FIFO pops a word 7 cycles after its port cycle when its edge falls in the first two thirds of a
+        # clk cycle, and 8 in the last third
+        for cycle in (0, 31, 4001):
+            for offset, delay in ((0, 7), (4999, 7), (5000, 8), (7499, 8)):
+                self.assertEqual(self.pop(self.edge(cycle, offset)), cycle + delay)
+            self.assertEqual(gs.pop_cycle(8333 // 2 + cycle * 8333, 8333), cycle + 7)
+            self.assertEqual(gs.pop_cycle(8333 // 2 + cycle * 8333 + 8331, 8333), cycle + 7)
+
+    def test_core_read_at_phase_limits(self):
+        # At 7,500 ps the core reads a word (word_valid high) 8 cycles after its port cycle for an edge less than
+        # 5 ns into the cycle and 9 from 5 ns on, the cycle after the pop. The model takes it two cycles before
+        # the core read.
+        for cycle in (0, 31, 4001):
+            for offset, delay in ((0, 8), (2500, 8), (4999, 8), (5000, 9), (7499, 9)):
+                pop = self.pop(self.edge(cycle, offset))
+                self.assertEqual(pop + 1, cycle + delay)
+                self.assertEqual(pop - 1, cycle + delay - 2)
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
+                path.read(self.pop(first), 0, 100)
+                path.read(self.pop(first + periods * self.LINK_PS), 2, 100 + 1024)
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
@@ -18,18 +19,39 @@
 marked by the generator, and for it only the order, the 18-cycle latency and a window of release cycles are checked.
 
 The Kalman snapshots are the only values that the testbench does not compute itself. The generator runs the model on
-the sensor words at their nominal read cycle (6 cycles after the ``sns_clk`` edge that took them) and lists, per axis,
-each snapshot with the index of its first word. For every word the testbench tries the newest snapshots of each axis
-whose first word reached the port before the release, with sample times within 3 cycles of the nominal one. It computes
-the predictor, lane and settle results in its own code and accepts the first bit-exact match. A snapshot whose first
-word reached the port 40 cycles before the release must be in use by then. Once a sample time is matched without
-ambiguity it is fixed for later shots. The settling delay is checked against the previous word's main-field values as
-they were sent.
+each sensor word in the cycle before the crossing FIFO pops it, two cycles before the core reads it with
+``word_valid`` high, and lists, per axis, each snapshot with the index of its first word. The pop follows from the
+edge time and the period: one ``sns_clk`` period for the FIFO write, then the first clk edge and four synchronizer
+stages for the write pointer. At 8.333 ns a word is popped 7 cycles after its port cycle, so the model takes it at the
+nominal read of 6 cycles. At 7.5 ns it is popped 7 cycles after an edge in the first two thirds of a clk cycle and 8
+cycles after one in the last third. The core's sample time is that of its read, 2 or 3 cycles after the nominal read.
+For every word the testbench tries the newest snapshots of each axis whose first word reached the port before the
+release, with sample times within 3 cycles of the nominal one. It computes the predictor, lane and settle results in
+its own code and accepts the first bit-exact match. A snapshot whose first word reached the port 40 cycles before the
+release must be in use by then. Once a sample time is matched without ambiguity it is fixed for later shots. The
+settling delay is checked against the previous word's main-field values as they were sent.
+
+The Kalman figure takes a measurement as in use from the first release that matches its snapshot and no other
+candidate. The first release that uses the new state comes 11 cycles after the core reads the second word, and where
+the old state gives the same correction there, the figure would be taken from a later release. For each measurement of
+the workload's Kalman window the generator therefore finds that release, at every ``sns_clk`` phase on both sides of
+each point at which a port cycle or a read moves, and where another candidate matches it, it offsets both words of the
+measurement by a few LSB (16 at most) until none does. The figure is then the update time at any phase. Release 1.3's
+cases stay as written, and at 8.333 ns this is checked only at the run's own phase.
 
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
@@ -82,9 +104,11 @@
                     Hold bit, hold counter, miss counter and late count are read back, including a clear of the
                     hold bit while a shot is still held.
 reset_min           Both resets at 100 ns from a random start state, then 33 pulses: ``rst_n`` alone,
-                    ``sns_rst_n`` alone and both, each at clk offsets -1 to 9 cycles from the edge that took a
-                    lone interferometer X word. The partner channel's word follows the reset as early as the
-                    interface allows, so an old word read as new would pair with it or add to the drop count.
+                    ``sns_rst_n`` alone and both, each at clk offsets -5 to 5 cycles from three cycles before
+                    the crossing FIFO pops a lone interferometer X word (-1 to 9 from its port cycle at 8.333 ns).
+                    The generator stops if a kind of pulse misses an offset. The partner channel's word follows
+                    the reset as early as the interface allows, so an old word read as new would pair with it or
+                    add to the drop count.
 collisions          C1 to C4, C7, C9 to C11, C13 and C14 of the interface, each directed. Control writes to path,
                     status and unlisted addresses and path writes to control and unlisted addresses, read back
                     unchanged. ``QUEUE_LEVEL`` with a shot and a path write held at the head. For C14, 12 late
@@ -110,20 +134,28 @@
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
+                    Shots due at nominal ages 79, 81 and 83 of the snapshot sampled before the wrap, at 7.5 ns a
+                    cycle earlier, so that the first two are released at every ``sns_clk`` phase. ``MISS_COUNT``
+                    between the steps, and ``TIMEBASE`` after the load and after the wrap. Every release cycle but
+                    those three is exact.
 ==================  ===========================================================================================
 
 The timebase can only reach 2^32 in a short run if it is loaded. The run's ``config.hex`` gives a cycle and a value,
@@ -167,7 +199,9 @@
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
@@ -13,21 +13,42 @@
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
+# The crossing FIFO pops a word in model.pop_cycle, and the core reads it with word_valid high in the next
+# cycle. The model takes the word in the cycle before the pop, two cycles before the core read, and at 8.333 ns
+# that is the testbench's nominal read, 6 cycles after the port cycle. The testbench searches sample times
+# within TIME_JITTER of the nominal read.
+NOMINAL_READ = 6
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
 
+# The first release that uses a measurement comes 11 cycles after the core reads its second word. The testbench
+# takes the measurement as in use at the first release that none of its other candidates matches. These are the
+# newest 4 snapshots whose first word has reached the port, from the newest one that is 40 cycles past it.
+UPDATE_USE = 11
+CANDIDATES = 4
+UPDATE_LIMIT = 40
+
+# offsets tried on both words of a measurement whose first release in use matches another snapshot as well
+NUDGES = (4, -4, 8, -8, 12, -12, 16, -16)
+
 # a measurement paired while a prediction-only step's chain runs waits for it, so its state write comes
 # at most the chain's 30 cycles and the usual 10 after the step, with 2 cycles of margin
 CHAIN_CYCLES = 30
@@ -37,7 +58,11 @@
 HEAD_EARLY = 1
 HEAD_LATE = 17
 
-MIN_RESET_PS = 100000
+MIN_RESET_CYCLES = 12
+MIN_RESET_EDGES = 4
+
+# reset_min asserts its resets up to this many cycles either side of three cycles before a lone word's pop
+RESET_REACH = 5
 READ_WINDOW = 6
 EVENT_JITTER = 4
 
@@ -59,6 +84,40 @@
 WRAP = 1 << 32
 
 
+def set_period(period_ps):
+    # every time of the cases that follows from the core clock
+    global PERIOD_PS, LOW_PS, SAMPLE_PS, DRIFT_PS, SAMPLE_EDGES_MIN, CHANNEL_SPACING, MIN_RESET_PS
+    global SWEEP_PHASES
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
+    # Release 1.3's cases stay as they were written, so at its period the first uses of the Kalman states are
+    # checked at each run's own phase only. Its workload has a few phases, each about 12 ps wide, at which one
+    # of them is ambiguous.
+    SWEEP_PHASES = period_ps != 8333
+
+
+set_period(8333)
+
+
 def build_lanes():
     with open(os.path.join(ROOT, "rtl", "gedrite_sec_pkg.sv")) as source:
         text = source.read()
@@ -169,6 +228,13 @@
     def port_cycle(self, edge):
         return self.cycle_at(self.edge_ps(edge))
 
+    def pop_cycle(self, edge):
+        return model.pop_cycle(self.edge_ps(edge), PERIOD_PS)
+
+    def sample_T(self, edge):
+        # the model's time of the word taken at this edge, the cycle before its pop
+        return self.T(self.pop_cycle(edge) - 1)
+
     def distance_to_edges(self, ps):
         clk = (ps - LOW_PS) % PERIOD_PS
         sns = (ps - self.phase_ps) % SNS_PS
@@ -209,10 +275,12 @@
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
@@ -321,10 +389,11 @@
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
@@ -332,19 +401,19 @@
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
@@ -355,10 +424,21 @@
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
@@ -382,11 +462,11 @@
                 return "lost"
             if release < ps and edge <= self.edge_from(release + 1) + 1:
                 return "lost"
-            # read 4 to 8 cycles after its edge, and reading stops 2 cycles after the reset
+            # reading stops 2 cycles after the reset, and the word's read may come a cycle late
             gap = self.cycle_at(at) - self.cycle_at(ps)
             if 0 <= gap <= 1:
                 return "lost"
-            if 2 <= gap <= 8:
+            if 2 <= gap <= model.pop_cycle(ps, PERIOD_PS) + 1 - self.cycle_at(ps):
                 return "uncertain"
         return "read"
 
@@ -536,8 +616,9 @@
             word["port"] = self.cycle_at(ps)
             word["status"] = self.word_status(ps)
             word["epoch"] = sum(1 for at, _ in self.core_resets[1:] if at <= ps)
-            word["T"] = word["port"] + READ_NOMINAL - self.epochs[word["epoch"]].zero_cycle
+            word["T"] = model.pop_cycle(ps, PERIOD_PS) - 1 - self.epochs[word["epoch"]].zero_cycle
         self.check_source()
+        self.check_pairing()
         for record in self.packets:
             later = self.epochs[record["epoch"] + 1:]
             if later and record["cycle"] >= later[0].assert_cycle - 3:
@@ -597,21 +678,150 @@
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
+    def update_shifts(self, indices):
+        # port and read shifts at every sns_clk phase, on both sides of each point at which one of the words moves
+        if not SWEEP_PHASES:
+            yield 0, 0
+            return
+        low = -self.phase_ps
+        high = SNS_PS - self.phase_ps
+        points = {low}
+        for index in indices:
+            ps = self.edge_ps(self.words[index]["edge"])
+            for start in (LOW_PS - ps, LOW_PS - ps - SNS_PS):
+                points.update(range(low + (start - low) % PERIOD_PS, high, PERIOD_PS))
+        for shift in sorted(points):
+            yield from ((shift, shift), (shift - 1, shift - 1), (shift - 1, shift), (shift, shift - 1))
+
+    def update_ambiguous(self, axis, position, releases, port_shift, read_shift):
+        records = self.snapshots[axis]
+        zero = self.epochs[self.words[records[position][0]]["epoch"]].zero_cycle
+
+        def port(index):
+            return self.cycle_at(self.edge_ps(self.words[index]["edge"]) + port_shift)
+
+        def sample_time(index):
+            return model.pop_cycle(self.edge_ps(self.words[index]["edge"]) + read_shift, PERIOD_PS) + 1 - zero
+
+        def correction(number, time):
+            record = records[number]
+            snapshot = model.Snapshot(record[2], record[3], record[4], time & MASK32)
+            stage_ref = shot["path"]["STAGE_REF_Y" if axis else "STAGE_REF_X"]
+            return model.predict(snapshot, T, shot["path"]["LEAD"], stage_ref)
+
+        def searched(number):
+            nominal = port(records[number][0]) - zero + NOMINAL_READ
+            return range(nominal - TIME_JITTER, nominal + TIME_JITTER + 1)
+
+        # the first release that uses the new state
+        second = self.second_word[(axis, records[position][0])]
+        cycles, shots = releases
+        first_use = bisect_right(cycles, sample_time(second) + zero + UPDATE_USE - 1)
+        if first_use == len(cycles):
+            return False
+        cycle = cycles[first_use]
+        shot = shots[first_use]
+        T = cycle - zero
+        observed = correction(position, sample_time(records[position][0]))
+
+        # the testbench's candidates at that release
+        newest = position
+        while newest + 1 < len(records) and port(records[newest + 1][0]) < cycle:
+            newest += 1
+        oldest = max(newest - CANDIDATES + 1, 0)
+        while oldest < newest and port(records[oldest + 1][0]) + UPDATE_LIMIT <= cycle:
+            oldest += 1
+
+        # older snapshots have their sample times fixed by then, the new and newer ones are searched
+        for number in range(oldest, newest + 1):
+            if number < position:
+                if correction(number, sample_time(records[number][0])) == observed:
+                    return True
+                continue
+            hits = sum(1 for time in searched(number) if correction(number, time) == observed)
+            if hits != (1 if number == position else 0):
+                return True
+        return False
+
+    def first_ambiguous_update(self):
+        # the first measurement in the Kalman window whose first release in use can be taken for another snapshot
+        shots = [record for record in self.packets if record["kind"] == "shot" and record.get("fate") == "word"]
+        shots.sort(key=lambda record: record["release_cycle"])
+        releases = ([record["release_cycle"] for record in shots], shots)
+        self.second_word = {}
+        for axis in (0, 1):
+            reads = {(word["epoch"], word["T"]): index for index, word in enumerate(self.words)
+                     if word["tag"] & 1 == axis and word["status"] != "lost"}
+            for record in self.snapshots[axis]:
+                self.second_word[(axis, record[0])] = reads[(self.words[record[0]]["epoch"], record[6])]
+        failing = []
+        for axis in (0, 1):
+            records = self.snapshots[axis]
+            for position, record in enumerate(records):
+                port = self.words[record[0]]["port"]
+                if not self.kalman[0] - UPDATE_LIMIT <= port < self.kalman[1] + UPDATE_LIMIT:
+                    continue
+                second = self.second_word[(axis, record[0])]
+                neighbours = [records[number][0] for number in range(max(position - CANDIDATES, 0),
+                                                                       min(position + 3, len(records)))]
+                for port_shift, read_shift in self.update_shifts(neighbours + [second]):
+                    if self.update_ambiguous(axis, position, releases, port_shift, read_shift):
+                        failing.append((self.words[record[0]]["edge"], record[0], second))
+                        break
+        return min(failing) if failing else None
+
+    def separate_updates(self):
+        # Both words of a failing measurement move by the next of NUDGES, the earliest first, because a change
+        # reaches every later snapshot.
+        tried = {}
+        while True:
+            failing = self.first_ambiguous_update()
+            if failing is None:
+                return
+            edge, first, second = failing
+            count = tried.get(edge, 0)
+            if count == len(NUDGES):
+                raise RuntimeError(f"{self.name}: the measurement at edge {edge} is never told apart at its first use")
+            tried[edge] = count + 1
+            step = NUDGES[count] - (NUDGES[count - 1] if count else 0)
+            for index in (first, second):
+                self.words[index]["data"] = (self.words[index]["data"] + step) & MASK32
+            self.finalize(self.end_cycle)
+
     def plan_releases(self):
         self.holds_certain = []
         self.holds_maybe = []
@@ -742,6 +952,11 @@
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
@@ -868,7 +1083,7 @@
             first = next(index for index, word in enumerate(self.words) if word["edge"] >= self.steady)
             samples = (len(self.words) - first) // 4
             data = [word["data"] for word in self.words[first:first + 4]]
-            expected = [(self.sample_edge(self.steady, k) + tag, tag, data[tag]) for k in range(samples)
+            expected = [(self.sample_edge(self.steady, k, False) + tag, tag, data[tag]) for k in range(samples)
                         for tag in range(4)]
             if [(word["edge"], word["tag"], word["data"]) for word in self.words[first:]] != expected:
                 raise RuntimeError(f"{self.name}: the steady words are not one sample repeated")
@@ -1021,6 +1236,7 @@
     first_word = shots[0]["release_cycle"] + model.SHOT_LATENCY
     case.rate = (first_word + 120, 1200)
     case.kalman = (shots[0]["release_cycle"] + 40, shots[-1]["release_cycle"] - 60)
+    case.separate_updates()
     return case
 
 
@@ -1109,7 +1325,7 @@
     case.control_write(case.cycle_of(reset_T + 220), "STATUS", 1)
     case.read(case.cursor + 1, "STATUS", ("status",))
     case.read(case.cursor + 1, "DROP_COUNT", ("counter", "DROP_COUNT"))
-    recovered = reset_T + 240 + 12 * SAMPLE_CYCLES
+    recovered = case.T(case.cycle_at(release)) + 12 * SAMPLE_CYCLES
     case.read(case.cycle_of(recovered), "STATUS", ("status",))
     case.read(case.cursor + 1, "HOLD_COUNT", ("counter", "HOLD_COUNT"))
     case.control_write(case.cursor + 1, "STATUS", 1)
@@ -1135,8 +1351,9 @@
     edge = case.edge_after_cycle(zero + 4) + 4
 
     pending = []
-    for kind in ("core", "sensor", "both"):
-        for offset in range(-1, 10):
+    covered = {kind: set() for kind in ("core", "sensor", "both")}
+    for kind in covered:
+        for offset in range(-RESET_REACH, RESET_REACH + 1):
             # two samples, a shot on each, then the counters after the previous reset
             case.samples(stage, edge, 2)
             for k in range(2):
@@ -1146,10 +1363,11 @@
                 case.read(cycle, name, ("counter", name))
             pending = []
 
-            # a lone word, then the reset at a clk offset from the edge that took it
+            # a lone word, then the reset at an offset from three cycles before its pop
             lone = case.sample_edge(edge, 2)
             case.word(lone, 0, 0x4000_0000 + case.rng.randint(0, 1 << 20))
-            at, release = case.reset(kind, case.port_cycle(lone) + offset)
+            at, release = case.reset(kind, case.pop_cycle(lone) - 3 + offset)
+            covered[kind].add(case.cycle_at(at) - case.pop_cycle(lone) + 3)
             if kind in ("core", "both"):
                 case.control_write(case.cycle_at(at) + 2, "WARMUP", 0)
             first = case.edge_from(release + 1) + (3 if kind == "sensor" else 4)
@@ -1164,6 +1382,9 @@
             case.shot(port + 5, case.T(port) + 50, case.rng.choice(subfields))
             pending = [(port + 75, "DROP_COUNT"), (port + 75, "MISS_COUNT")]
             edge = first + 15
+    for kind, offsets in covered.items():
+        if not offsets >= set(range(-RESET_REACH, RESET_REACH + 1)):
+            raise RuntimeError(f"{case.name}: {kind} resets at offsets {sorted(offsets)} around the pops")
     last = case.samples(stage, edge, 2)
     for cycle, name in pending:
         case.read(cycle, name, ("counter", name))
@@ -1179,7 +1400,7 @@
     for word in sorted(case.words, key=lambda word: word["edge"]):
         if word["tag"] & 1 != axis:
             continue
-        read = case.port_cycle(word["edge"]) + READ_NOMINAL
+        read = case.pop_cycle(word["edge"]) - 1
         channel = word["tag"] >> 1
         other = waiting.get(1 - channel)
         if other is not None and read - other <= model.PAIR_WINDOW:
@@ -1316,7 +1537,7 @@
     tail = case.sample_edge(case.sample_edge(first_edge, 36), 40)
     gap = next(k for k in range(1000) if case.T(case.port_cycle(case.sample_edge(tail, k))) > due)
     case.samples(stage, tail, gap + 30, skip={gap + 1, gap + 2})
-    stale = case.T(case.port_cycle(case.sample_edge(tail, gap))) + READ_NOMINAL + model.STALE_AGE + 10
+    stale = case.sample_T(case.sample_edge(tail, gap)) + model.STALE_AGE + 10
     case.shot(case.cycle_of(stale) - 40, stale, case.rng.choice(subfields))
     cycle = case.cycle_of(stale + 100)
     case.read(cycle, "STATUS", ("status_late",), isolated=True)
@@ -1532,7 +1753,7 @@
     case.samples(stage, first_edge, count, offsets=orders)
 
     # R6: a lost word, a repeated word and a stopped encoder channel
-    lost = case.sample_edge(first_edge, count)
+    lost = case.clear_edge(case.sample_edge(first_edge, count))
     case.samples(stage, lost, 6, drop={(1, 3), (3, 0)})
     repeat = case.sample_edge(lost, 6)
     values = stage.words(case.edge_ps(repeat))
@@ -1581,6 +1802,22 @@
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
@@ -1616,11 +1853,20 @@
         return ((0, 1, 4, 5), (4, 5, 0, 1), (0, 5, 4, 1), (4, 1, 0, 5))[k // 9]
     case.samples(stage, first_edge, 35, offsets=limits, skip={8, 17, 26}, extreme=True)
 
-    # beyond the source's limit, an axis's words 5 periods (15 cycles) apart still pair
-    for k in (36, 37, 38):
-        base = case.sample_edge(first_edge, k) + 1
+    # Beyond the source's limit an axis's words 5 periods apart still pair where they read inside the window
+    # by the margin, 15 cycles apart at 8.333 ns. At 7.5 ns they would read 16 or 17 cycles apart, on the
+    # window's edge, so there the middle sample's words go 6 periods (20 cycles) apart and are dropped.
+    bases = [case.sample_edge(first_edge, k) + 1 for k in (36, 37, 38)]
+    spreads = [case.pop_cycle(base + offset + 5) - case.pop_cycle(base + offset)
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
@@ -1658,7 +1904,7 @@
         for k in range(3):
             port = case.port_cycle(case.sample_edge(edge, k))
             case.shot(port - 40, case.T(port) + 50, case.rng.choice(subfields))
-        sample_time = case.T(case.port_cycle(case.sample_edge(edge, 2))) + READ_NOMINAL
+        sample_time = case.sample_T(case.sample_edge(edge, 2))
         record = case.shot(case.cursor + 1, sample_time + model.STALE_AGE + offset, case.rng.choice(subfields))
         record["stale_edge"] = True
         edge = case.sample_edge(edge, 5)
@@ -1676,7 +1922,7 @@
 
     # the timebase is loaded so that the X words of one sample are read 7 cycles before and 2 after the wrap
     straddle = case.edge_from(case.clk_ps(load_cycle + 3000))
-    wrap_cycle = case.port_cycle(straddle) + READ_NOMINAL + 7
+    wrap_cycle = case.pop_cycle(straddle) - 1 + 7
     case.load_timebase(load_cycle, WRAP - (wrap_cycle - load_cycle))
     wrap = WRAP
     case.read(load_cycle + 1, "TIMEBASE", ("timebase",))
@@ -1692,13 +1938,19 @@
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
 
@@ -1718,9 +1970,14 @@
     shot_train(case, wrap + 24, [time for time in full_rate(12) if time <= 20], subfields)
     case.read(case.cycle_of(wrap + 40), "LATE_COUNT", ("late", 0))
 
-    # shots due around the age of 80 cycles of the snapshot sampled before the wrap
+    # Shots due around the age of 80 cycles of the snapshot sampled before the wrap. At an earlier sns_clk
+    # phase the sample may be read a cycle earlier, which would hold the second shot too and leave the third
+    # behind it unchecked, so where the phases are swept the shots come that much earlier.
+    early = 0
+    if SWEEP_PHASES:
+        early = model.pop_cycle(case.edge_ps(straddle) - case.phase_ps, PERIOD_PS) - case.pop_cycle(straddle)
     for offset in (-1, 1, 3):
-        record = case.shot(case.cursor, x_first + model.STALE_AGE + offset, case.rng.choice(subfields))
+        record = case.shot(case.cursor, x_first + model.STALE_AGE + offset + early, case.rng.choice(subfields))
         record["stale_edge"] = True
 
     # one count per axis at each prediction-only step, then both axes stale until the sample at 144
@@ -1806,9 +2063,11 @@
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
