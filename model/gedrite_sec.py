from bisect import bisect_right
from collections import namedtuple


MASK32 = (1 << 32) - 1

LANES = 4
SAMPLE_PERIOD = 40
PAIR_WINDOW = 16
STALE_AGE = 80
MISS_AGES = (60, 100, 140)
OUTAGE_AGE = 160
SHOT_LATENCY = 18
LANE_CYCLES = 12
RELEASE_GAP = 2
TAU_MAX = 2047
COUNTER_MAX = 0xFFFF

# packet opcodes
OP_SHOT = 1
OP_GRID_WRITE = 2
OP_PATH_WRITE = 3
OP_CONTROL_WRITE = 4
OP_READ = 5

# registers: name, address, width, access, reset
REGISTERS = (
    ("LEAD", 0x00, 16, "path", 24),
    ("STAGE_REF_X", 0x01, 32, "path", 0),
    ("STAGE_REF_Y", 0x02, 32, "path", 0),
    ("SETTLE_BASE", 0x03, 10, "path", 16),
    ("SETTLE_MIN", 0x04, 10, "path", 8),
    ("SETTLE_MAX", 0x05, 10, "path", 1023),
    ("KAL_R", 0x10, 32, "ctrl", 0x0010_0000),
    ("KAL_Q", 0x11, 32, "ctrl", 0x0000_0100),
    ("KAL_P0", 0x12, 32, "ctrl", 0x0100_0000),
    ("KAL_P1", 0x13, 32, "ctrl", 0x1000_0000),
    ("KAL_P2", 0x14, 32, "ctrl", 0x0001_0000),
    ("WARMUP", 0x15, 4, "ctrl", 8),
    ("STATUS", 0x20, 4, "mixed", 0),
    ("LATE_COUNT", 0x21, 16, "ro", 0),
    ("DROP_COUNT", 0x22, 16, "ro", 0),
    ("HOLD_COUNT", 0x23, 16, "ro", 0),
    ("MISS_COUNT", 0x24, 16, "ro", 0),
    ("TIMEBASE", 0x25, 32, "ro", 0),
    ("QUEUE_LEVEL", 0x26, 10, "ro", 0),
    ("BUILD", 0x27, 32, "ro", 0x4753_0100),
)
REGISTER_ADDRESS = {name: address for name, address, _, _, _ in REGISTERS}
REGISTER_NAME = {address: name for name, address, _, _, _ in REGISTERS}
REGISTER_WIDTH = {name: width for name, _, width, _, _ in REGISTERS}
REGISTER_ACCESS = {name: access for name, _, _, access, _ in REGISTERS}
RESET_REGISTERS = {name: reset for name, _, _, access, reset in REGISTERS if access in ("path", "ctrl")}
PATH_REGISTERS = tuple(name for name, _, _, access, _ in REGISTERS if access == "path")
CONTROL_REGISTERS = tuple(name for name, _, _, access, _ in REGISTERS if access == "ctrl")

# fusion weights and offsets: WI, OI, WE, OE
FUSION = (
    (49152, 0, 16388, 1024),
    (45875, 0, 19661, -2048),
)

SNAP_VELOCITY_SCALE = 26214
SNAP_ACCEL_SCALE = 5243


# arithmetic

def to_signed(y, bits):
    y &= (1 << bits) - 1
    return y - (1 << bits) if y >> (bits - 1) else y


def rnd(y, s):
    if s < 1:
        raise ValueError(f"rounding shift {s} below 1")
    return (y + (1 << (s - 1))) >> s


def sat(y, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(y, low), high)


def clamp_unsigned(y, lo, hi):
    return min(max(y, lo), hi)


def half(y):
    return (y + 1) >> 1


def register_id(register):
    if isinstance(register, str):
        return REGISTER_ADDRESS[register]
    return register


def register_store(name, data):
    return data & ((1 << REGISTER_WIDTH[name]) - 1)


def build_value(lanes=LANES):
    return 0x4753_0100 | (lanes & 0xFF)


# fusion

def fuse(axis, interferometer, encoder):
    weight_i, offset_i, weight_e, offset_e = FUSION[axis]
    i = to_signed(interferometer, 32)
    e = to_signed(encoder, 32)
    return sat(rnd(weight_i * (i - offset_i) + weight_e * (e - offset_e), 16), 32)


# reciprocal

def seed(i):
    d = (1 << 15) + (i << 10) + (1 << 9)
    return ((1 << 32) + d) // (2 * d)


SEED_TABLE = tuple(seed(i) for i in range(32))


def normalize(s):
    if not 128 <= s < (1 << 31):
        raise ValueError(f"S = {s} outside 128 .. 2^31-1")
    n = s.bit_length() - 1
    d = s >> (n - 15) if n >= 15 else s << (15 - n)
    return n, d


def newton_step(d, r):
    e = d * r
    f = ((1 << 32) - e) >> 8
    return clamp_unsigned(rnd(r * f, 23), 0, (1 << 17) - 1)


def reciprocal(s):
    n, d = normalize(s)
    r0 = SEED_TABLE[(d >> 10) & 31]
    r1 = newton_step(d, r0)
    r2 = newton_step(d, r1)
    return n, r2


# Kalman engine

Snapshot = namedtuple("Snapshot", "position vc ah t")


def background(P, kal_r, kal_q):
    p00, p01, p02, p11, p12, p22 = P
    kal_r = to_signed(kal_r, 32)
    kal_q = to_signed(kal_q, 32)

    # covariance prediction
    a00 = sat(p00 + p01 + half(p02), 32)
    a01 = sat(p01 + p11 + half(p12), 32)
    a02 = sat(p02 + p12 + half(p22), 32)
    a11 = sat(p11 + p12, 32)
    a12 = sat(p12 + p22, 32)
    a22 = sat(p22, 32)
    m00 = sat(a00 + a01 + half(a02), 32)
    m01 = sat(a01 + a02, 32)
    m02 = sat(a02, 32)
    m11 = sat(a11 + a12, 32)
    m12 = sat(a12, 32)
    m22 = sat(a22 + kal_q, 32)

    # gains
    s = max(sat(m00 + kal_r, 32), 128)
    n, r2 = reciprocal(s)
    shift = n - 6
    k0 = sat(rnd(m00 * r2, shift), 24)
    k1 = sat(rnd(m01 * r2, shift), 24)
    k2 = sat(rnd(m02 * r2, shift), 24)

    # updated covariance
    u00 = sat(m00 - rnd(k0 * m00, 22), 32)
    u01 = sat(m01 - rnd(k0 * m01, 22), 32)
    u02 = sat(m02 - rnd(k0 * m02, 22), 32)
    u11 = sat(m11 - rnd(k1 * m01, 22), 32)
    u12 = sat(m12 - rnd(k1 * m02, 22), 32)
    u22 = sat(m22 - rnd(k2 * m02, 22), 32)

    M = (m00, m01, m02, m11, m12, m22)
    K = (k0, k1, k2)
    U = (u00, u01, u02, u11, u12, u22)
    return M, K, U


def update_state(state, z, gains):
    x, v, a = state
    k0, k1, k2 = gains
    e = sat(z - x, 32)
    xf = sat(x + rnd(k0 * e, 22), 32)
    vf = sat(v + rnd(k1 * e, 14), 24)
    af = sat(a + rnd(k2 * e, 6), 24)
    return (xf, vf, af), e


def predict_state(state):
    x, v, a = state
    return (sat(x + rnd(v * (1 << 9) + a, 17), 32), sat(v + rnd(a, 8), 24), a)


def take_snapshot(state, t):
    xf, vf, af = state
    vc = sat(rnd(vf * SNAP_VELOCITY_SCALE, 12), 24)
    ah = sat(rnd(af * SNAP_ACCEL_SCALE, 12), 24)
    return Snapshot(xf, vc, ah, t & MASK32)


def kalman_registers(registers):
    merged = dict(RESET_REGISTERS)
    if registers:
        merged.update(registers)
    return merged


class KalmanAxis:

    def __init__(self, registers=None):
        self.registers = kalman_registers(registers)
        self.mode = "idle"
        self.count = 0
        self.state = (0, 0, 0)
        self.P = (0,) * 6
        self.M = (0,) * 6
        self.K = (0, 0, 0)
        self.U = (0,) * 6
        self.snapshot = None
        self.innovation = None

    def _prepare(self, registers):
        if registers is not None:
            self.registers = kalman_registers(registers)
        self.M, self.K, self.U = background(self.P, self.registers["KAL_R"], self.registers["KAL_Q"])

    def on_measurement(self, z, t, registers=None):
        if registers is not None:
            self.registers = kalman_registers(registers)
        z = to_signed(z, 32)

        if self.mode == "idle":
            filtered = (z, 0, 0)
            p0, p1, p2 = (to_signed(self.registers[name], 32) for name in ("KAL_P0", "KAL_P1", "KAL_P2"))
            self.P = (p0, 0, 0, p1, 0, p2)
            self.mode = "running"
            self.count = 0
            self.innovation = None
        else:
            filtered, self.innovation = update_state(self.state, z, self.K)
            self.P = self.U
            self.count += 1

        self.snapshot = take_snapshot(filtered, t)
        self.state = predict_state(filtered)
        self._prepare(None)
        return self.snapshot

    def on_miss_step(self, registers=None):
        if self.mode != "running":
            raise RuntimeError("prediction-only step on an idle axis")
        self.state = predict_state(self.state)
        self.P = self.M
        self._prepare(registers)

    def on_outage(self):
        self.mode = "idle"
        self.count = 0

    def age(self, timebase):
        if self.snapshot is None:
            return None
        return (timebase - self.snapshot.t) & MASK32

    def ready(self, timebase, warmup=None):
        if warmup is None:
            warmup = self.registers["WARMUP"]
        if self.mode != "running":
            return False
        return self.count >= (warmup & 0xF) and self.age(timebase) < STALE_AGE


# sensor path

Measurement = namedtuple("Measurement", "axis kind first_cycle second_cycle z innovation snapshot state count")


class SensorPath:
    """Pairing, Kalman steps and outages of both axes, driven by the core's sensor word reads."""

    def __init__(self, registers=None):
        self.registers = kalman_registers(registers)
        self.axes = (KalmanAxis(self.registers), KalmanAxis(self.registers))
        self.slots = [[None, None], [None, None]]
        self.snapshots = ([], [])
        self.pairing_cycles = ([], [])
        self.cycle = -1
        self.drop_count = 0
        self.miss_count = 0
        self.drop_cycles = []
        self.miss_cycles = ([], [])
        self.idle_cycles = ([], [])

    def write_register(self, name, value):
        self.registers[name] = register_store(name, value)

    def _drop(self, cycle):
        self.drop_count += 1
        self.drop_cycles.append(cycle)

    def _next_event(self):
        candidates = []
        for axis in range(2):
            for slot in self.slots[axis]:
                if slot is not None:
                    candidates.append(slot[0] + PAIR_WINDOW + 1)
            kalman = self.axes[axis]
            if kalman.mode == "running":
                age = kalman.age(self.cycle)
                for limit in MISS_AGES + (OUTAGE_AGE,):
                    if age < limit:
                        candidates.append(self.cycle + limit - age)
                        break
        return min(candidates) if candidates else None

    def _expire(self, cycle):
        for axis in range(2):
            for channel in range(2):
                slot = self.slots[axis][channel]
                if slot is not None and cycle - slot[0] > PAIR_WINDOW:
                    self.slots[axis][channel] = None
                    self._drop(cycle)

    def _age_events(self, cycle):
        for axis in range(2):
            kalman = self.axes[axis]
            if kalman.mode != "running":
                continue
            age = kalman.age(cycle)
            if age in MISS_AGES:
                kalman.on_miss_step(self.registers)
                self.miss_count += 1
                self.miss_cycles[axis].append(cycle)
            elif age == OUTAGE_AGE:
                kalman.on_outage()
                self.idle_cycles[axis].append(cycle)

    def _step(self, cycle, word=None):
        # a measurement paired in this cycle restarts the age before the age checks
        self._expire(cycle)
        if word is not None:
            self._read(cycle, *word)
        self._age_events(cycle)
        self.cycle = cycle

    def advance(self, cycle):
        while True:
            event = self._next_event()
            if event is None or event > cycle:
                break
            self._step(event)
        self.cycle = max(self.cycle, cycle)

    def read(self, cycle, tag, data):
        if cycle <= self.cycle:
            raise ValueError(f"word at cycle {cycle} not after cycle {self.cycle}")
        self.advance(cycle - 1)
        self._step(cycle, (tag, data))

    def _read(self, cycle, tag, data):
        axis = tag & 1
        channel = tag >> 1
        slots = self.slots[axis]
        other = slots[1 - channel]

        if other is not None and cycle - other[0] <= PAIR_WINDOW:
            slots[1 - channel] = None
            first_cycle = other[0]
            words = {channel: data, 1 - channel: other[1]}
            self._measure(axis, first_cycle, cycle, words[0], words[1])
            return

        if slots[channel] is not None:
            self._drop(cycle)
        slots[channel] = (cycle, data)

    def _measure(self, axis, first_cycle, second_cycle, interferometer, encoder):
        kalman = self.axes[axis]
        z = fuse(axis, interferometer, encoder)
        kind = "start" if kalman.mode == "idle" else "update"
        snapshot = kalman.on_measurement(z, first_cycle, self.registers)
        record = Measurement(axis, kind, first_cycle, second_cycle, z, kalman.innovation, snapshot, kalman.state,
                             kalman.count)
        self.snapshots[axis].append(record)
        self.pairing_cycles[axis].append(second_cycle)

    def run(self, words, end_cycle=None):
        for cycle, tag, data in sorted(words, key=lambda word: word[0]):
            self.read(cycle, tag, data)
        if end_cycle is not None:
            self.advance(end_cycle)
        return self

    def counters(self):
        return {"DROP_COUNT": min(self.drop_count, COUNTER_MAX), "MISS_COUNT": min(self.miss_count, COUNTER_MAX)}

    def snapshot_at(self, axis, cycle, latency):
        """Latest measurement whose state write, latency cycles after its pairing read, is at or before cycle."""
        index = bisect_right(self.pairing_cycles[axis], cycle - latency) - 1
        return self.snapshots[axis][index] if index >= 0 else None

    def axis_ready(self, axis, cycle, latency, warmup=None):
        if warmup is None:
            warmup = self.registers["WARMUP"]
        record = self.snapshot_at(axis, cycle, latency)
        if record is None:
            return False
        idle = self.idle_cycles[axis]
        index = bisect_right(idle, cycle) - 1
        if index >= 0 and idle[index] > record.second_cycle:
            return False
        age = (cycle - record.snapshot.t) & MASK32
        return record.count >= (warmup & 0xF) and age < STALE_AGE

    def ready(self, cycle, latency, warmup=None):
        return self.axis_ready(0, cycle, latency, warmup) and self.axis_ready(1, cycle, latency, warmup)


# shot path

def predict(snapshot, timebase, lead, stage_ref):
    tau = to_signed((timebase + (lead & 0xFFFF) - snapshot.t) & MASK32, 32)
    tau = clamp_unsigned(tau, 0, TAU_MAX)
    t1 = sat(snapshot.vc + rnd(tau * snapshot.ah, 12), 24)
    position = sat(snapshot.position + rnd(tau * t1, 16), 32)
    return sat(to_signed(stage_ref, 32) - position, 24)


def uv(u, v):
    return sat(rnd(to_signed(u, 16) * to_signed(v, 16), 15), 16)


GridRecord = namedtuple("GridRecord", "offset_x offset_y s1 s2 a1 a2 a3 b1 b2 b3 c1 c2 c3 d1 d2 d3")


def grid_fields(words):
    w0, w1, w2, w3 = words
    return GridRecord(
        to_signed(w0, 24), to_signed(w0 >> 24, 24), (w0 >> 48) & 0xFF, (w0 >> 56) & 0xFF,
        to_signed(w1, 16), to_signed(w1 >> 16, 16), to_signed(w1 >> 32, 16), to_signed(w1 >> 48, 16),
        to_signed(w2, 16), to_signed(w2 >> 16, 16), to_signed(w2 >> 32, 16), to_signed(w2 >> 48, 16),
        to_signed(w3, 16), to_signed(w3 >> 16, 16), to_signed(w3 >> 32, 16), to_signed(w3 >> 48, 16),
    )


def make_grid_record(offset_x=0, offset_y=0, s1=0, s2=0, a=(0, 0, 0), b=(0, 0, 0), c=(0, 0, 0), d=(0, 0, 0)):
    def pack16(values):
        word = 0
        for position, value in enumerate(values):
            word |= (value & 0xFFFF) << (16 * position)
        return word

    w0 = (offset_x & 0xFFFFFF) | (offset_y & 0xFFFFFF) << 24 | (s1 & 0xFF) << 48 | (s2 & 0xFF) << 56
    w1 = pack16((a[0], a[1], a[2], b[0]))
    w2 = pack16((b[1], b[2], c[0], c[1]))
    w3 = pack16((c[2], d[0], d[1], d[2]))
    return (w0, w1, w2, w3)


def lane(u, v, uv_value, grid_record_words, corr_x, corr_y):
    g = grid_fields(grid_record_words)
    u = to_signed(u, 16)
    v = to_signed(v, 16)
    main_x = sat(g.offset_x + rnd(g.a1 * u + g.a2 * v + g.a3 * uv_value, 15) + corr_x, 24)
    main_y = sat(g.offset_y + rnd(g.b1 * u + g.b2 * v + g.b3 * uv_value, 15) + corr_y, 24)
    shape_x = sat(rnd(g.c1 * u + g.c2 * v + g.c3 * uv_value, 12), 20)
    shape_y = sat(rnd(g.d1 * u + g.d2 * v + g.d3 * uv_value, 12), 20)
    return main_x, main_y, shape_x, shape_y


def settle(prev_main, main, s1, s2, base, minimum, maximum):
    jump = max(abs(main[0] - prev_main[0]), abs(main[1] - prev_main[1]))
    jq = min(jump >> 8, 65535)
    sq = (jq * jq) >> 16
    q = s1 * jq + s2 * sq
    return min(max(base + (q >> 10), minimum), maximum)


# deflection word

WORD_FIELDS = (
    ("main_x", 86, 24, True),
    ("main_y", 62, 24, True),
    ("shape_x", 42, 20, True),
    ("shape_y", 22, 20, True),
    ("settle", 12, 10, False),
    ("shape", 0, 12, False),
)


def pack_word(fields):
    word = 0
    for name, low, width, _ in WORD_FIELDS:
        word |= (fields[name] & ((1 << width) - 1)) << low
    return word


def unpack_word(word):
    fields = {}
    for name, low, width, signed in WORD_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        fields[name] = to_signed(value, width) if signed else value
    return fields


def deflect(shot, timebase, path_registers, snapshot_x, snapshot_y, grid_record_words, prev_main):
    """Fields and packed word of one shot released at timebase, from its copied values."""
    lead = path_registers["LEAD"]
    corr_x = predict(snapshot_x, timebase, lead, path_registers["STAGE_REF_X"])
    corr_y = predict(snapshot_y, timebase, lead, path_registers["STAGE_REF_Y"])
    uv_value = uv(shot["u"], shot["v"])
    main_x, main_y, shape_x, shape_y = lane(shot["u"], shot["v"], uv_value, grid_record_words, corr_x, corr_y)
    g = grid_fields(grid_record_words)
    delay = settle(prev_main, (main_x, main_y), g.s1, g.s2,
                   path_registers["SETTLE_BASE"], path_registers["SETTLE_MIN"], path_registers["SETTLE_MAX"])
    fields = {
        "main_x": main_x, "main_y": main_y, "shape_x": shape_x, "shape_y": shape_y,
        "settle": delay, "shape": shot["shape"] & 0xFFF,
        "corr_x": corr_x, "corr_y": corr_y,
    }
    return fields, pack_word(fields)


# packets

def make_shot(subfield, u, v, shape, release):
    return (OP_SHOT << 92 | (subfield & 0xFF) << 84 | (u & 0xFFFF) << 68 | (v & 0xFFFF) << 52
            | (shape & 0xFFF) << 40 | (release & MASK32))


def make_grid_write(subfield, index, word):
    return OP_GRID_WRITE << 92 | (subfield & 0xFF) << 84 | (index & 3) << 80 | (word & ((1 << 64) - 1))


def _register_packet(opcode, register, data):
    return opcode << 92 | (register_id(register) & 0xFF) << 80 | (data & MASK32)


def make_path_write(register, data):
    return _register_packet(OP_PATH_WRITE, register, data)


def make_control_write(register, data):
    return _register_packet(OP_CONTROL_WRITE, register, data)


def make_read(register):
    return _register_packet(OP_READ, register, 0)


def decode_packet(packet):
    opcode = (packet >> 92) & 0xF
    if opcode == OP_SHOT:
        return {
            "kind": "shot",
            "subfield": (packet >> 84) & 0xFF,
            "u": to_signed(packet >> 68, 16),
            "v": to_signed(packet >> 52, 16),
            "shape": (packet >> 40) & 0xFFF,
            "release": packet & MASK32,
        }
    if opcode == OP_GRID_WRITE:
        return {
            "kind": "grid",
            "subfield": (packet >> 84) & 0xFF,
            "index": (packet >> 80) & 3,
            "word": packet & ((1 << 64) - 1),
        }
    if opcode in (OP_PATH_WRITE, OP_CONTROL_WRITE, OP_READ):
        kind = {OP_PATH_WRITE: "path", OP_CONTROL_WRITE: "control", OP_READ: "read"}[opcode]
        return {"kind": kind, "address": (packet >> 80) & 0xFF, "data": packet & MASK32}
    return {"kind": "none", "opcode": opcode}


# release timing

def due(timebase, release, lead):
    return ((timebase - (release - lead)) & MASK32) < (1 << 31)


def release_schedule(records, lanes=LANES, lead=None, ready=None, path_registers=None, first_cycle=0,
                     max_wait=1 << 20):
    """Release cycle, lane and lateness of every shot, and the head cycle of every path write."""
    registers = {name: RESET_REGISTERS[name] for name in PATH_REGISTERS}
    if path_registers:
        registers.update(path_registers)
    if lead is not None:
        registers["LEAD"] = lead & 0xFFFF
    if ready is None:
        ready = lambda cycle: True

    lane_last = [None] * lanes
    next_lane = 0
    last_release = None
    head_free = first_cycle
    hold_count = 0
    late_count = 0
    results = []

    for record in records:
        kind = record["kind"]
        if kind not in ("shot", "path"):
            results.append(None)
            continue
        head = max(head_free, record.get("available", first_cycle))

        # path writes apply in their own head cycle
        if kind == "path":
            name = REGISTER_NAME.get(record["address"])
            if name in PATH_REGISTERS:
                registers[name] = register_store(name, record["data"])
            results.append({"kind": "path", "cycle": head})
            head_free = head + 1
            continue

        release = record["release"]
        target = (release - registers["LEAD"]) & MASK32
        cycle = head if due(head, release, registers["LEAD"]) else head + ((target - head) & MASK32)
        while True:
            lane_free = lane_last[next_lane] is None or cycle - lane_last[next_lane] >= LANE_CYCLES
            gap_free = last_release is None or cycle - last_release >= RELEASE_GAP
            axes_ready = ready(cycle)
            if not axes_ready:
                hold_count += 1
            if lane_free and gap_free and axes_ready:
                break
            cycle += 1
            if cycle - head > max_wait:
                raise RuntimeError(f"shot with release time {release} never released")

        late = (cycle & MASK32) != target
        late_count += late
        results.append({
            "kind": "shot", "head": head, "release_cycle": cycle, "lane": next_lane, "late": late,
            "word_cycle": cycle + SHOT_LATENCY, "path_registers": dict(registers),
        })
        lane_last[next_lane] = cycle
        next_lane = (next_lane + 1) % lanes
        last_release = cycle
        head_free = cycle + 1

    return {
        "records": results,
        "late_count": min(late_count, COUNTER_MAX),
        "hold_count": min(hold_count, COUNTER_MAX),
        "hold": hold_count > 0,
        "lead": registers["LEAD"],
    }
