import random
import statistics
import sys
import unittest

import gedrite_sec as gs


VELOCITY = 400 / 3
ONE_G = 9.80665 / (3e6 ** 2) / 0.25e-9


def report(text):
    print(f"  {text}", file=sys.stderr)


def track(samples, velocity=0.0, acceleration=0.0, noise=0.0, start=1_000_000, seed=1):
    rng = random.Random(seed)
    axis = gs.KalmanAxis()
    rows = []
    for n in range(samples):
        truth = start + velocity * n + 0.5 * acceleration * n * n
        z = round(truth + (rng.gauss(0, noise) if noise else 0))
        snapshot = axis.on_measurement(z, gs.SAMPLE_PERIOD * n)
        rows.append((n, snapshot, truth, axis))
    return axis, rows


def sensor_words(samples, position, skip=(), first=100, order=(0, 1, 2, 3), spacing=3):
    words = []
    for n in range(samples):
        instant = first + gs.SAMPLE_PERIOD * n
        for slot, tag in enumerate(order):
            if (n, tag) in skip:
                continue
            axis = tag & 1
            data = position(axis, n)
            if tag >> 1:
                data += gs.FUSION[axis][3]
            words.append((instant + spacing * slot, tag, data & gs.MASK32))
    return words


class ArithmeticTest(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(gs.rnd(3, 1), 2)
        self.assertEqual(gs.rnd(-3, 1), -1)
        self.assertEqual(gs.rnd(-1, 1), 0)
        self.assertEqual(gs.rnd(-5, 2), -1)
        self.assertEqual(gs.rnd(-6, 2), -1)
        self.assertEqual(gs.rnd(-7, 2), -2)
        with self.assertRaises(ValueError):
            gs.rnd(1, 0)

    def test_sat_and_signed(self):
        self.assertEqual(gs.sat(1 << 23, 24), (1 << 23) - 1)
        self.assertEqual(gs.sat(-(1 << 23) - 1, 24), -(1 << 23))
        self.assertEqual(gs.sat(-5, 24), -5)
        self.assertEqual(gs.to_signed(0xFFFF_FFFF, 32), -1)
        self.assertEqual(gs.to_signed(0x7FFF, 16), 0x7FFF)
        self.assertEqual(gs.clamp_unsigned(-3, 0, 7), 0)
        self.assertEqual(gs.clamp_unsigned(9, 0, 7), 7)


class ReciprocalTest(unittest.TestCase):

    def test_seed_table(self):
        worst = 0.0
        for i, value in enumerate(gs.SEED_TABLE):
            middle = (1 << 15) + (i << 10) + (1 << 9)
            self.assertLessEqual(abs(value - 2 ** 31 / middle), 0.5)
            self.assertLess(value, 1 << 17)
            for d in ((1 << 15) + (i << 10), (1 << 15) + (i << 10) + 1023):
                worst = max(worst, abs(value * d / 2 ** 31 - 1))
        self.assertLess(worst, 1 / 64)
        report(f"seed table: worst relative error {worst:.3e}")

    def test_newton_exhaustive(self):
        worst = 0.0
        worst_d = None
        for d in range(1 << 15, 1 << 16):
            r = gs.SEED_TABLE[(d >> 10) & 31]
            for _ in range(2):
                f = ((1 << 32) - d * r) >> 8
                self.assertTrue(-(1 << 24) <= f < (1 << 24))
                raw = gs.rnd(r * f, 23)
                self.assertTrue(0 <= raw < (1 << 17), "clamp of a Newton step is active")
                r = gs.newton_step(d, r)
            error = r * d / 2 ** 31 - 1
            if abs(error) > abs(worst):
                worst, worst_d = error, d
        self.assertLess(abs(worst), 1.6e-5)
        report(f"reciprocal after two Newton steps: worst relative error {worst:.3e} at d = {worst_d}")

    def test_gain_over_range_of_s(self):
        rng = random.Random(3)
        worst = 0.0
        for _ in range(4000):
            s = int(2 ** rng.uniform(7, 31)) % (1 << 31)
            s = max(s, 128)
            m00 = rng.randrange(0, s + 1)
            n, r2 = gs.reciprocal(s)
            gain = gs.rnd(m00 * r2, n - 6)
            worst = max(worst, abs(gain - m00 / s * 2 ** 22))
        self.assertLess(worst, 2 ** 22 * (2 ** -15 + 2 ** -16))
        report(f"gain m00/S over S = 128 .. 2^31-1: worst error {worst:.1f} LSB of Q2.22")

    def test_normalize_limits(self):
        self.assertEqual(gs.normalize(128), (7, 1 << 15))
        self.assertEqual(gs.normalize((1 << 31) - 1), (30, (1 << 16) - 1))
        with self.assertRaises(ValueError):
            gs.normalize(127)


class FusionTest(unittest.TestCase):

    def test_exact_values(self):
        self.assertEqual(gs.fuse(1, 1000, 1000 - 2048), 1000)
        self.assertEqual(gs.fuse(0, 0, 1024), 0)
        self.assertEqual(gs.fuse(0, 65536, 65536 + 1024), 65540)
        self.assertEqual(gs.fuse(0, 3, 3 + 1024), 3)
        self.assertEqual(gs.fuse(0, 2, 3 + 1024), 2)

    def test_saturation(self):
        self.assertEqual(gs.fuse(0, 0x7FFF_FFFF, 0x7FFF_FFFF), 0x7FFF_FFFF)
        self.assertEqual(gs.fuse(0, 0x8000_0000, 0x8000_0000), -(1 << 31))
        self.assertEqual(gs.fuse(1, 0x7FFF_FFFF, 0x7FFF_FFFF), 0x7FFF_FFFF)


class KalmanTest(unittest.TestCase):

    def test_converges_at_100_mm_per_s(self):
        axis, rows = track(400, velocity=VELOCITY)
        errors = [abs(snapshot.position - truth) for n, snapshot, truth, _ in rows if n >= 8]
        worst = max(errors)
        self.assertLessEqual(worst, 2)
        velocity = rows[-1][1].vc / 65536 * gs.SAMPLE_PERIOD
        self.assertAlmostEqual(velocity, VELOCITY, delta=0.5)
        k0, k1, k2 = (k / 2 ** 22 for k in axis.K)
        report(f"100 mm/s: worst position error after warm-up {worst:.2f} LSB, "
               f"steady gains K0 {k0:.4f} K1 {k1:.4f} K2 {k2:.5f}")

    def test_converges_at_one_g(self):
        for velocity in (0.0, VELOCITY):
            _, rows = track(3000, velocity=velocity, acceleration=ONE_G)
            worst = max(abs(snapshot.position - truth) for n, snapshot, truth, _ in rows if n >= 8)
            self.assertLessEqual(worst, 2)
            report(f"1 g from {velocity:.1f} LSB per sample: worst position error after warm-up {worst:.2f} LSB")

    def test_noise_and_prediction(self):
        _, rows = track(2000, velocity=VELOCITY, noise=4.0, seed=7)
        filtered = []
        predicted = []
        for n, snapshot, truth, _ in rows[8:]:
            filtered.append(snapshot.position - truth)
            corr = gs.predict(snapshot, snapshot.t, 24, 0)
            predicted.append(-corr - (truth + VELOCITY * 24 / gs.SAMPLE_PERIOD))
        rms = statistics.pstdev(filtered)
        self.assertLess(rms, 4.0)
        self.assertLess(abs(statistics.mean(predicted)), 0.5)
        report(f"noise 4 LSB rms: filtered {rms:.2f} LSB rms, predicted 24 cycles ahead "
               f"{statistics.pstdev(predicted):.2f} LSB rms")

    def test_covariance_stays_in_range(self):
        axis = gs.KalmanAxis()
        largest = 0
        for _ in range(600):
            axis.on_measurement(0, 0)
            largest = max(largest, max(abs(p) for p in axis.P + axis.M + axis.U))
        self.assertLess(largest, 1 << 29)
        self.assertTrue(all(p > 0 for p in (axis.P[0], axis.P[3], axis.P[5])))
        report(f"covariance: largest entry {largest / 65536:.1f} of 32768, steady p00 {axis.P[0] / 65536:.2f} "
               f"p11 {axis.P[3] / 65536:.3f} p22 {axis.P[5] / 65536:.4f}")

    def test_background_against_matrices(self):
        rng = random.Random(5)
        transition = ((1, 1, 0.5), (0, 1, 1), (0, 0, 1))
        checked = 0
        for _ in range(300):
            root = [[rng.uniform(-40, 40) for _ in range(3)] for _ in range(3)]
            full = [[sum(root[i][k] * root[j][k] for k in range(3)) for j in range(3)] for i in range(3)]
            P = tuple(round(full[i][j] * 65536) for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)))
            exact = [[P[(0, 1, 2, 1, 3, 4, 2, 4, 5)[3 * i + j]] / 65536 for j in range(3)] for i in range(3)]
            kal_r = rng.randrange(1 << 16, 1 << 24)
            kal_q = rng.randrange(0, 1 << 12)
            M, K, U = gs.background(P, kal_r, kal_q)

            fp = [[sum(transition[i][k] * exact[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
            m = [[sum(fp[i][k] * transition[j][k] for k in range(3)) for j in range(3)] for i in range(3)]
            m[2][2] += kal_q / 65536
            s = m[0][0] + kal_r / 65536
            gains = [m[i][0] / s for i in range(3)]
            if max(abs(gain) for gain in gains) >= 2:
                continue
            for index, (i, j) in enumerate(((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))):
                self.assertAlmostEqual(M[index] / 65536, m[i][j], delta=3 / 65536)
                gain_error = abs(gains[i]) * 5e-5 + 2 ** -22
                self.assertAlmostEqual(U[index] / 65536, m[i][j] - gains[i] * m[0][j],
                                       delta=gain_error * abs(m[0][j]) + 1e-4)
            for k, gain in zip(K, gains):
                self.assertAlmostEqual(k / 2 ** 22, gain, delta=abs(gain) * 5e-5 + 2 ** -22)
            checked += 1
        self.assertGreater(checked, 100)

    def test_start_and_warmup(self):
        axis = gs.KalmanAxis()
        self.assertFalse(axis.ready(0))
        snapshot = axis.on_measurement(5000, 100)
        self.assertEqual(snapshot, gs.Snapshot(5000, 0, 0, 100))
        self.assertEqual(axis.state, (5000, 0, 0))
        self.assertEqual(axis.P, (0x0100_0000, 0, 0, 0x1000_0000, 0, 0x0001_0000))
        self.assertIsNone(axis.innovation)
        for n in range(1, 9):
            self.assertFalse(axis.ready(100 + 40 * (n - 1)))
            axis.on_measurement(5000, 100 + 40 * n)
        self.assertTrue(axis.ready(420))
        self.assertTrue(axis.ready(499))
        self.assertFalse(axis.ready(500))
        self.assertFalse(axis.ready(420, warmup=9))
        axis.on_outage()
        self.assertFalse(axis.ready(420))
        axis.on_measurement(6000, 460)
        self.assertEqual(axis.state, (6000, 0, 0))
        self.assertEqual(axis.count, 0)

    def test_prediction_only_step(self):
        reference, rows = track(20, velocity=VELOCITY)
        axis, _ = track(10, velocity=VELOCITY)
        prepared = axis.M
        axis.on_miss_step()
        self.assertEqual(axis.P, prepared)
        for n in range(11, 20):
            axis.on_measurement(round(1_000_000 + VELOCITY * n), gs.SAMPLE_PERIOD * n)
            if n == 11:
                self.assertLessEqual(abs(axis.innovation), 2)
        self.assertLessEqual(abs(axis.snapshot.position - rows[-1][2]), 2)

    def test_update_saturation(self):
        top = (1 << 31) - 1
        state, e = gs.update_state((-(1 << 31), 0, 0), top, (0, 0, 0))
        self.assertEqual(e, top)
        state, _ = gs.update_state((top, 0, 0), top + 10, ((1 << 23) - 1, 0, 0))
        self.assertEqual(state[0], top)
        state, _ = gs.update_state((0, (1 << 23) - 1, 0), 1 << 20, (0, 1 << 22, 0))
        self.assertEqual(state[1], (1 << 23) - 1)
        state, _ = gs.update_state((0, 0, -(1 << 23)), -(1 << 20), (0, 0, 1 << 22))
        self.assertEqual(state[2], -(1 << 23))
        state, _ = gs.update_state((0, -(1 << 23), 0), 1 << 20, (0, -(1 << 22), 0))
        self.assertEqual(state[1], -(1 << 23))

    def test_prediction_values(self):
        self.assertEqual(gs.predict_state((0, 256, 65536)), (2, 512, 65536))
        self.assertEqual(gs.predict_state((10, -256, 0)), (9, -256, 0))
        self.assertEqual(gs.predict_state((0, 128, 0)), (1, 128, 0))

    def test_prediction_saturation(self):
        top = (1 << 31) - 1
        self.assertEqual(gs.predict_state((top, 1 << 20, 0))[0], top)
        self.assertEqual(gs.predict_state((-(1 << 31), -(1 << 20), 0))[0], -(1 << 31))
        self.assertEqual(gs.predict_state((0, (1 << 23) - 1, 1 << 20))[1], (1 << 23) - 1)
        self.assertEqual(gs.predict_state((0, -(1 << 23), -(1 << 20)))[1], -(1 << 23))

    def test_snapshot_saturation(self):
        snapshot = gs.take_snapshot((0, (1 << 23) - 1, (1 << 23) - 1), 0)
        self.assertEqual((snapshot.vc, snapshot.ah), ((1 << 23) - 1, (1 << 23) - 1))
        snapshot = gs.take_snapshot((0, -(1 << 23), -(1 << 23)), 0)
        self.assertEqual((snapshot.vc, snapshot.ah), (-(1 << 23), -(1 << 23)))
        snapshot = gs.take_snapshot((0, 1310720, 6553600), 0)
        self.assertEqual((snapshot.vc, snapshot.ah), (8388480, (1 << 23) - 1))

    def test_background_saturation(self):
        top = (1 << 31) - 1
        bottom = -(1 << 31)
        q = 0x100

        # a00, a01, a02, a11 and the m terms at the top
        M, K, U = gs.background((top, top, top, top, top, top), 0, q)
        self.assertEqual(M, (top,) * 6)
        self.assertEqual(K[0], 1 << 22)

        # m22 with KAL_Q, and the bottom
        M, _, _ = gs.background((bottom, bottom, bottom, bottom, bottom, bottom), 0x7FFF_FFFF, 0x8000_0000)
        self.assertEqual(M, (bottom,) * 6)

        # S floor, gains and updated covariance saturating
        M, K, U = gs.background((1 << 24, 1 << 24, 0, 1 << 26, 0, 0), -(1 << 30), q)
        self.assertEqual(K, ((1 << 23) - 1, (1 << 23) - 1, 0))
        self.assertEqual(U[0], -M[0] + 28)

        M, K, U = gs.background((-(1 << 28), -(1 << 28), -(1 << 28), 0, 0, 0), 0, q)
        self.assertEqual(M[0], -(1 << 30))
        self.assertEqual(K[0], -(1 << 23))
        self.assertEqual(U[0], bottom)

        M, K, U = gs.background((bottom, 0, 0, 1 << 30, 0, 0), 0, q)
        self.assertEqual(K[:2], (-(1 << 23), (1 << 23) - 1))
        self.assertEqual(U[1], top)

        # S at the top of its range
        M, K, _ = gs.background((1 << 30, 0, 0, 0, 0, 0), 0x7FFF_FFFF, q)
        self.assertEqual(gs.normalize(max(gs.sat(M[0] + 0x7FFF_FFFF, 32), 128))[0], 30)
        self.assertEqual(K[0], 1 << 21)

    def test_newton_clamp(self):
        self.assertEqual(gs.newton_step((1 << 16) - 1, (1 << 17) - 1), 0)
        self.assertEqual(gs.newton_step(1 << 15, 1 << 16), 1 << 16)


class SensorPathTest(unittest.TestCase):

    @staticmethod
    def moving(axis, n):
        return round(2_000_000 * (axis + 1) + VELOCITY * n)

    def test_nominal_traffic(self):
        path = gs.SensorPath().run(sensor_words(30, self.moving), end_cycle=100 + 40 * 30)
        self.assertEqual((path.drop_count, path.miss_count), (0, 0))
        for axis in range(2):
            records = path.snapshots[axis]
            self.assertEqual(len(records), 30)
            self.assertEqual(records[0].kind, "start")
            self.assertEqual(records[1].first_cycle, 140 + 3 * axis)
            self.assertEqual(records[1].second_cycle, 146 + 3 * axis)
            self.assertEqual(records[1].snapshot.t, 140 + 3 * axis)
            self.assertTrue(all(abs(r.innovation) <= 2 for r in records[9:]))
            self.assertTrue(path.axis_ready(axis, 100 + 40 * 8 + 20, 10))
            self.assertFalse(path.axis_ready(axis, 100 + 40 * 7 + 15, 10))

    def test_release_waits_for_warmup(self):
        path = gs.SensorPath().run(sensor_words(20, self.moving), end_cycle=900)
        ready_from = 100 + 40 * 8 + 3 + 6 + 10
        self.assertFalse(path.ready(ready_from - 1, 10))
        self.assertTrue(path.ready(ready_from, 10))
        result = gs.release_schedule([{"kind": "shot", "release": 300}], lead=0, ready=lambda cycle: path.ready(cycle, 10))
        self.assertEqual(result["records"][0]["release_cycle"], ready_from)
        self.assertEqual(result["hold_count"], ready_from - 300)

    def test_kalman_register_write(self):
        words = sensor_words(12, self.moving)
        reference = gs.SensorPath().run(words[:40])
        changed = gs.SensorPath().run(words[:40])
        changed.write_register("KAL_R", 0x0100_0000)
        reference.run(words[40:])
        changed.run(words[40:])
        self.assertEqual(reference.snapshots[0][10], changed.snapshots[0][10])
        self.assertNotEqual(reference.axes[0].K, changed.axes[0].K)

    def test_lost_word(self):
        words = sensor_words(30, self.moving, skip={(12, 2)})
        path = gs.SensorPath().run(words, end_cycle=100 + 40 * 30)
        self.assertEqual(path.drop_count, 1)
        self.assertEqual(path.drop_cycles, [100 + 40 * 12 + 17])
        self.assertEqual(path.miss_count, 1)
        self.assertEqual(path.miss_cycles[0], [100 + 40 * 11 + 60])
        records = path.snapshots[0]
        self.assertEqual(len(records), 29)
        after = records[12]
        self.assertEqual(after.first_cycle, 100 + 40 * 13)
        self.assertLessEqual(abs(after.innovation), 2)
        report(f"lost word: one prediction-only step, next innovation {after.innovation} LSB")

    def test_pairing_window(self):
        path = gs.SensorPath()
        path.read(10, 0, 100)
        path.read(26, 2, 100 + 1024)
        self.assertEqual(len(path.snapshots[0]), 1)
        self.assertEqual(path.snapshots[0][0].first_cycle, 10)

        path = gs.SensorPath()
        path.read(10, 0, 100)
        path.read(27, 2, 100 + 1024)
        self.assertEqual(path.snapshots[0], [])
        self.assertEqual(path.drop_cycles, [27])
        path.advance(44)
        self.assertEqual(path.drop_cycles, [27, 44])

    def test_replacement(self):
        path = gs.SensorPath()
        path.read(10, 1, 500)
        path.read(14, 1, 700)
        path.read(20, 3, 700 - 2048)
        self.assertEqual(path.drop_count, 1)
        self.assertEqual(path.drop_cycles, [14])
        record = path.snapshots[1][0]
        self.assertEqual((record.first_cycle, record.second_cycle, record.z), (14, 20, 700))

    def test_misses_and_outage(self):
        words = sensor_words(10, self.moving)
        path = gs.SensorPath().run(words, end_cycle=2000)
        last = 100 + 40 * 9
        self.assertEqual(path.miss_cycles[0], [last + 60, last + 100, last + 140])
        self.assertEqual(path.miss_cycles[1], [last + 63, last + 103, last + 143])
        self.assertEqual(path.idle_cycles[0], [last + 160])
        self.assertEqual(path.miss_count, 6)
        self.assertFalse(path.axes[0].ready(last + 170))

        restart = [(cycle + 2000, tag, data) for cycle, tag, data in sensor_words(3, self.moving)]
        path.run(restart)
        self.assertEqual(path.snapshots[0][-3].kind, "start")

    def test_across_the_wrap(self):
        # the same words before and across 2^32: only the sample times differ, and they wrap
        words = sensor_words(14, self.moving)
        shift = (1 << 32) - 100 - 40 * 12 - 4
        near = gs.SensorPath().run(words, end_cycle=100 + 40 * 14 + 200)
        wrapped = gs.SensorPath().run([(cycle + shift, tag, data) for cycle, tag, data in words],
                                      end_cycle=shift + 100 + 40 * 14 + 200)
        for axis in range(2):
            for record, moved in zip(near.snapshots[axis], wrapped.snapshots[axis]):
                self.assertEqual(record.snapshot[:3], moved.snapshot[:3])
                self.assertEqual(moved.snapshot.t, (record.snapshot.t + shift) & gs.MASK32)
            self.assertEqual([cycle + shift for cycle in near.miss_cycles[axis]], wrapped.miss_cycles[axis])
            self.assertEqual([cycle + shift for cycle in near.idle_cycles[axis]], wrapped.idle_cycles[axis])
        straddle = wrapped.snapshots[0][12]
        self.assertLess(straddle.first_cycle, 1 << 32)
        self.assertGreaterEqual(straddle.second_cycle, 1 << 32)
        self.assertEqual(wrapped.miss_cycles[0][0], straddle.first_cycle + 40 + 60)
        self.assertTrue(wrapped.axis_ready(0, (1 << 32) + 20, 10))
        self.assertFalse(wrapped.axis_ready(0, straddle.first_cycle + 40 + 80, 10))

    def test_measurement_wins_at_age_60(self):
        path = gs.SensorPath()
        path.read(0, 0, 0)
        path.read(1, 2, 1024)
        path.read(50, 0, 0)
        path.read(60, 2, 1024)
        self.assertEqual(path.miss_count, 0)
        path.advance(110)
        self.assertEqual(path.miss_cycles[0], [110])


class ShotPathTest(unittest.TestCase):

    def test_predictor(self):
        snapshot = gs.Snapshot(1000, 65536, 0, 100)
        self.assertEqual(gs.predict(snapshot, 100, 24, 0), -1024)
        self.assertEqual(gs.predict(snapshot, 90, 0, 0), -1000)
        self.assertEqual(gs.predict(snapshot, 100, 5000, 0), -1000 - 2047)
        snapshot = gs.Snapshot(0, 0, 4096, 0)
        self.assertEqual(gs.predict(snapshot, 0, 256, 0), -1)

    def test_predictor_across_the_wrap(self):
        snapshot = gs.Snapshot(1000, 65536, 4096, 100)
        wrapped = snapshot._replace(t=(1 << 32) - 30)
        expected = gs.predict(snapshot, 150, 24, 0)
        self.assertEqual(gs.predict(wrapped, 20, 24, 0), expected)
        self.assertEqual(gs.predict(wrapped, (1 << 32) + 20, 24, 0), expected)
        self.assertEqual(gs.predict(wrapped, (1 << 32) - 60, 24, 0), gs.predict(snapshot, 60, 24, 0))

    def test_predictor_saturation(self):
        t1_top = gs.Snapshot(0, (1 << 23) - 1, (1 << 23) - 1, 0)
        self.assertEqual(gs.predict(t1_top, 0, 2047, 0), -gs.rnd(2047 * ((1 << 23) - 1), 16))
        position_top = gs.Snapshot((1 << 31) - 1, 1 << 20, 0, 0)
        self.assertEqual(gs.predict(position_top, 0, 100, (1 << 31) - 1), 0)
        self.assertEqual(gs.predict(gs.Snapshot(0, 0, 0, 0), 0, 0, 1 << 24), (1 << 23) - 1)
        self.assertEqual(gs.predict(gs.Snapshot(1 << 24, 0, 0, 0), 0, 0, 0), -(1 << 23))

    def test_lane(self):
        record = gs.make_grid_record(offset_x=100, offset_y=-100, s1=3, s2=4,
                                     a=(16384, 0, 0), b=(0, 16384, 0), c=(4096, 0, 0), d=(0, 0, 32767))
        fields = gs.grid_fields(record)
        self.assertEqual((fields.offset_x, fields.offset_y, fields.s1, fields.s2, fields.d3), (100, -100, 3, 4, 32767))
        u = 8192
        v = -8192
        product = gs.uv(u, v)
        self.assertEqual(product, -2048)
        main_x, main_y, shape_x, shape_y = gs.lane(u, v, product, record, 10, 20)
        self.assertEqual((main_x, main_y, shape_x, shape_y), (100 + 4096 + 10, -100 - 4096 + 20, 8192, -16383))

    def test_lane_saturation(self):
        self.assertEqual(gs.uv(-32768, -32768), 32767)
        big = gs.make_grid_record(offset_x=(1 << 23) - 1, offset_y=-(1 << 23),
                                  a=(32767, 32767, 32767), b=(32767, 32767, 32767),
                                  c=(32767, 32767, 32767), d=(-32768, -32768, -32768))
        result = gs.lane(32767, 32767, 32767, big, 1 << 22, -(1 << 22))
        self.assertEqual(result, ((1 << 23) - 1, -(1 << 23), (1 << 19) - 1, -(1 << 19)))
        result = gs.lane(0, 0, 0, big, 1, -1)
        self.assertEqual(result[:2], ((1 << 23) - 1, -(1 << 23)))

    def test_settle(self):
        self.assertEqual(gs.settle((0, 0), (0, 0), 0, 0, 16, 8, 1023), 16)
        self.assertEqual(gs.settle((0, 0), (256 * 1024, 0), 1, 0, 16, 8, 1023), 17)
        self.assertEqual(gs.settle((0, 0), (0, -(1 << 23)), 255, 255, 16, 8, 1023), 1023)
        self.assertEqual(gs.settle((0, 0), (0, 0), 0, 0, 2, 8, 1023), 8)
        self.assertEqual(gs.settle((-(1 << 23), 0), ((1 << 23) - 1, 0), 255, 255, 0, 0, 1023),
                         min((255 * 65535 + 255 * ((65535 * 65535) >> 16)) >> 10, 1023))

    def test_word_fields(self):
        fields = {"main_x": -1, "main_y": 5, "shape_x": -(1 << 19), "shape_y": 7, "settle": 1023, "shape": 0xABC}
        word = gs.pack_word(fields)
        self.assertEqual(word >> 86, (1 << 24) - 1)
        self.assertEqual(word & 0xFFF, 0xABC)
        self.assertEqual((word >> 12) & 0x3FF, 1023)
        self.assertLess(word, 1 << 110)
        self.assertEqual(gs.unpack_word(word), fields)
        lowest = {"main_x": 86, "main_y": 62, "shape_x": 42, "shape_y": 22, "settle": 12, "shape": 0}
        for name, bit in lowest.items():
            single = dict.fromkeys(lowest, 0)
            single[name] = 1
            self.assertEqual(gs.pack_word(single), 1 << bit)

    def test_deflect(self):
        record = gs.make_grid_record(offset_x=50, s1=1)
        snapshot = gs.Snapshot(1000, 0, 0, 0)
        registers = dict(gs.RESET_REGISTERS)
        fields, word = gs.deflect({"u": 0, "v": 0, "shape": 5}, 0, registers, snapshot, snapshot, record, (0, 0))
        self.assertEqual((fields["main_x"], fields["main_y"], fields["settle"]), (50 - 1000, -1000, 16))
        self.assertEqual(gs.unpack_word(word)["shape"], 5)


class PacketTest(unittest.TestCase):

    def test_round_trip(self):
        shot = gs.make_shot(0x5A, -2, 300, 0xFED, 0x1234_5678)
        self.assertEqual(shot >> 92, 1)
        self.assertEqual(gs.decode_packet(shot), {"kind": "shot", "subfield": 0x5A, "u": -2, "v": 300,
                                                  "shape": 0xFED, "release": 0x1234_5678})
        grid = gs.make_grid_write(7, 3, 0xDEAD_BEEF_0123_4567)
        self.assertEqual(gs.decode_packet(grid), {"kind": "grid", "subfield": 7, "index": 3,
                                                  "word": 0xDEAD_BEEF_0123_4567})
        self.assertEqual(gs.decode_packet(gs.make_path_write("LEAD", 30)), {"kind": "path", "address": 0, "data": 30})
        self.assertEqual(gs.decode_packet(gs.make_control_write("KAL_R", 5))["address"], 0x10)
        self.assertEqual(gs.decode_packet(gs.make_read("BUILD")), {"kind": "read", "address": 0x27, "data": 0})
        self.assertEqual(gs.decode_packet(0)["kind"], "none")
        self.assertEqual(gs.build_value(4), 0x4753_0104)


class ReleaseTest(unittest.TestCase):

    @staticmethod
    def shots(times):
        return [{"kind": "shot", "release": time} for time in times]

    def test_on_time_at_full_rate(self):
        times = [100 + 3 * k for k in range(40)]
        result = gs.release_schedule(self.shots(times), lanes=4, lead=24)
        cycles = [record["release_cycle"] for record in result["records"]]
        self.assertEqual(cycles, [time - 24 for time in times])
        self.assertEqual(result["late_count"], 0)
        self.assertEqual([record["lane"] for record in result["records"][:5]], [0, 1, 2, 3, 0])

    def test_burst(self):
        result = gs.release_schedule(self.shots([100] * 6), lanes=4, lead=24)
        cycles = [record["release_cycle"] for record in result["records"]]
        self.assertEqual(cycles, [76, 78, 80, 82, 88, 90])
        self.assertEqual(result["late_count"], 5)

    def test_spacing_rule_broken(self):
        times = [100, 101, 102, 103, 104]
        result = gs.release_schedule(self.shots(times), lanes=3, lead=0)
        cycles = [record["release_cycle"] for record in result["records"]]
        self.assertEqual(cycles, [100, 102, 104, 112, 114])
        self.assertEqual(result["late_count"], 4)

    def test_path_write_takes_a_head_cycle(self):
        records = [{"kind": "shot", "release": 100},
                   {"kind": "path", "address": 0, "data": 30},
                   {"kind": "shot", "release": 108}]
        result = gs.release_schedule(records, lanes=4, lead=24)
        first, write, second = result["records"]
        self.assertEqual((first["release_cycle"], write["cycle"], second["release_cycle"]), (76, 77, 78))
        self.assertEqual(second["path_registers"]["LEAD"], 30)
        self.assertEqual(first["path_registers"]["LEAD"], 24)
        self.assertFalse(second["late"])

    def test_hold_for_stage_state(self):
        result = gs.release_schedule(self.shots([100, 103]), lanes=4, lead=0, ready=lambda cycle: cycle >= 105)
        cycles = [record["release_cycle"] for record in result["records"]]
        self.assertEqual(cycles, [105, 107])
        self.assertEqual(result["hold_count"], 5)
        self.assertTrue(result["hold"])
        self.assertEqual(result["late_count"], 2)

    def test_timebase_wrap(self):
        result = gs.release_schedule(self.shots([10]), lanes=4, lead=24, first_cycle=(1 << 32) - 30)
        self.assertEqual(result["records"][0]["release_cycle"], (1 << 32) - 14)
        self.assertFalse(result["records"][0]["late"])

    def test_late_across_the_wrap(self):
        # due at 2^32 - 4, 2^32 and five times before the wrap, behind the shot due at 0
        times = [(1 << 32) - 4 + 24, 24, (1 << 32) - 1, (1 << 32) - 16, 23, 22, 21]
        result = gs.release_schedule(self.shots(times), lanes=3, lead=24, first_cycle=(1 << 32) - 100)
        cycles = [record["release_cycle"] - (1 << 32) for record in result["records"]]
        self.assertEqual(cycles, [-4, 0, 2, 8, 12, 14, 20])
        self.assertEqual([record["late"] for record in result["records"]], [False, False] + [True] * 5)
        self.assertEqual(result["late_count"], 5)


if __name__ == "__main__":
    unittest.main()
