#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

MASK64 = (1 << 64) - 1
ONES = {0: 0, 1: MASK64}
MINUS_ONE = 0x8000
QUEUE_DEPTH = 512
SENSOR_PHASE_PS = 8000

# Shots are due no earlier than 24 cycles after they are taken and one cycle per record ahead of them after
# the last shot, so that the release rule alone sets each release cycle and the testbench checks it exactly.
SHOT_SPACING = 4
LOOKAHEAD = 90
HEAD_MARGIN = 24

# a held pass fills the 512 places of the macros and the seven records that staging holds ahead of them
HELD_RECORDS = QUEUE_DEPTH + 7
HELD_MARGIN = 40

# jumps of the main field X tried for the settling terms, in position LSB
JUMP_CANDIDATES = [1 << 18, 1 << 21] + [256 * jq for jq in range(1024, 8192, 7)]

cases = None
model = None


def load(source):
    global cases, model

    # the patched copy is read only, so no bytecode is written beside it
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(source, "tests"))
    import gen_cases
    cases = gen_cases
    model = gen_cases.model


# read sets
def read_set(jumps):
    first, second = jumps
    return [("shot", 0, 0), ("shot", MINUS_ONE, 0), ("shot", 0, MINUS_ONE), ("shot", MINUS_ONE, 32767),
            ("ref", first), ("shot", 0, 0), ("ref", first + second), ("shot", 0, 0), ("ref", 0), ("shot", 0, 0)]


def outputs(words, steps, prev):
    # words of one read set at the test's register values, with the stage at rest at position 0
    reference = 0
    result = []
    for step in steps:
        if step[0] == "ref":
            reference = step[1]
            continue
        _, u, v = step
        fields = model.grid_fields(words)
        corr = model.sat(reference, 24)
        main_x, main_y, shape_x, shape_y = model.lane(u, v, model.uv(u, v), words, corr, 0)
        delay = model.settle(prev, (main_x, main_y), fields.s1, fields.s2, 0, 0, 1023)
        prev = (main_x, main_y)
        result.append((main_x, main_y, shape_x, shape_y, delay))
    return result


def flip(words, bit):
    words = list(words)
    words[bit // 64] ^= 1 << (bit % 64)
    return tuple(words)


def hidden_bits(words, steps):
    prev = (model.grid_fields(words).offset_x, model.grid_fields(words).offset_y)
    expected = outputs(words, steps, prev)
    return [bit for bit in range(256) if outputs(flip(words, bit), steps, prev) == expected]


def choose_jumps(background):
    # the first jump that shows every settling bit, then the second that shows what the first leaves
    words = (ONES[background],) * 4
    settle_bits = set(range(48, 64))
    best = None
    for first in JUMP_CANDIDATES:
        hidden = settle_bits & set(hidden_bits(words, read_set((first, 0))))
        if best is None or len(hidden) < len(best[1]):
            best = (first, hidden)
        if not hidden:
            break
    first = best[0]
    for second in JUMP_CANDIDATES:
        if not settle_bits & set(hidden_bits(words, read_set((first, second)))):
            return first, second
    return first, JUMP_CANDIDATES[0]


FIELD_NAMES = [(0, 24, "offset X"), (24, 24, "offset Y"), (48, 8, "s1"), (56, 8, "s2"),
               (64, 16, "a1"), (80, 16, "a2"), (96, 16, "a3"), (112, 16, "b1"),
               (128, 16, "b2"), (144, 16, "b3"), (160, 16, "c1"), (176, 16, "c2"),
               (192, 16, "c3"), (208, 16, "d1"), (224, 16, "d2"), (240, 16, "d3")]


def bit_name(bit):
    for low, width, name in FIELD_NAMES:
        if low <= bit < low + width:
            return f"word {bit // 64} bit {bit % 64} ({name} bit {bit - low})"
    raise ValueError(bit)


# stream of records and shots with exact release cycles
class Stream:

    def __init__(self, case, first_due):
        self.case = case
        self.next_due = first_due
        self.pending = []
        self.accepted = -1
        self.last_due = None
        self.first_edge = None

    def send(self, cycle, kind, *arguments):
        cycle = max(cycle, self.case.cursor)
        self.accepted = max(cycle, self.accepted + 1)
        if kind == "grid":
            return self.case.grid_write(cycle, *arguments)
        if kind == "packet":
            record = self.case.send(cycle, arguments[0])
            subfield, index, word = arguments[1:]
            self.case.grid.setdefault(subfield, [0, 0, 0, 0])[index] = word
            return record
        if kind == "path":
            return self.case.path_write(cycle, *arguments)
        return self.case.read(cycle, *arguments)

    def write(self, kind, *arguments):
        self.pending.append((kind, arguments))

    def flush(self):
        # writes with no shot behind them go out at once
        for kind, arguments in self.pending:
            self.send(self.case.cursor, kind, *arguments)
        self.next_due = max(self.next_due, self.case.T(self.accepted) + HEAD_MARGIN)
        self.pending = []

    def shot(self, subfield, u, v, shape=0, due=None, send=None):
        writes = self.pending
        self.pending = []
        accept = max(self.case.cursor, self.accepted + 1) + len(writes)
        if due is None:
            due = max(self.next_due, self.case.T(accept) + HEAD_MARGIN)
        if send is None:
            send = self.case.cycle_of(due) - LOOKAHEAD
        for kind, arguments in writes:
            self.send(send, kind, *arguments)
        cycle = max(send, self.case.cursor)
        self.accepted = max(cycle, self.accepted + 1)
        record = self.case.shot(cycle, due, subfield, u, v, shape)
        self.next_due = due + SHOT_SPACING
        self.last_due = due
        return record

    def spacing_for(self, count):
        if self.last_due is not None:
            self.next_due = max(self.next_due, self.last_due + count + 2)


def read_set_at(stream, subfield, jumps):
    steps = read_set(jumps)
    for step in steps:
        if step[0] == "ref":
            stream.write("path", "STAGE_REF_X", step[1] & model.MASK32)
        else:
            stream.spacing_for(len(stream.pending))
            stream.shot(subfield, step[1], step[2])


def grid_words(stream, subfield, background):
    for index in range(4):
        stream.write("grid", subfield, index, ONES[background])


def begin(name, title, seed):
    case = cases.Case(name, title, SENSOR_PHASE_PS, seed)
    case.start(14)
    zero = case.epochs[0].zero_cycle
    case.read(zero + 2, "BUILD", ("build",))
    case.control_write(case.cursor + 1, "WARMUP", 0)
    stream = Stream(case, 0)
    stream.accepted = case.cursor
    for register, value in (("SETTLE_BASE", 0), ("SETTLE_MIN", 0), ("SETTLE_MAX", 1023), ("STAGE_REF_X", 0),
                            ("STAGE_REF_Y", 0)):
        stream.send(case.cursor + 1, "path", register, value)
    stream.first_edge = case.edge_after_cycle(case.cursor + 4)
    stream.next_due = case.T(case.port_cycle(stream.first_edge)) + 60
    return case, stream


def finish(case, stream):
    stream.flush()
    stream.send(case.cycle_of(stream.last_due) + 40, "read", "LATE_COUNT", ("late", 0))
    end_cycle = case.cursor + 80
    rest = cases.Stage(case.rng, x=(0, 0.0, 0.0), y=(0, 0.0, 0.0), noise=0)
    samples = (end_cycle - 60 - case.port_cycle(stream.first_edge)) // cases.SAMPLE_CYCLES
    case.steady_samples(rest, stream.first_edge, samples)
    case.finalize(end_cycle)
    return case


# field grid: March C- with solid backgrounds
def grid_run(jumps):
    case, stream = begin("memtest_grid", "March C- over the four grid macros", 31)
    addresses = range(256)
    for address in addresses:
        grid_words(stream, address, 0)
    stream.flush()
    elements = [(addresses, 0, 1), (addresses, 1, 0), (reversed(addresses), 0, 1), (reversed(addresses), 1, 0),
                (addresses, 0, None)]
    for order, expect, background in elements:
        for address in order:
            read_set_at(stream, address, jumps[expect])
            if background is not None:
                grid_words(stream, address, background)
    return finish(case, stream)


# shot queue: grid-write passes for bits 63:0, shot passes for bits 91:32, and a pass that holds the
# queue address in every bank
def grid_packet(subfield, index, background):
    ignored = (0x3 << 82 | 0xFFFF << 64) if background else 0
    return model.make_grid_write(subfield, index, ONES[background]) | ignored


def shot_fields(background, k=None):
    if k is not None:
        return {"subfield": k & 0xFF, "u": (k << 6) & 0xFFFF, "v": (k << 6) & 0xFFFF, "shape": k & 0xFFF,
                "ignored": k & 0xFF}
    if background:
        return {"subfield": 0xFF, "u": 0xFFFF, "v": 0xFFFF, "shape": 0xFFF, "ignored": 0xFF}
    return {"subfield": 0, "u": 0, "v": 0, "shape": 0, "ignored": 0}


def held_pass(stream, background):
    case = stream.case
    start = max(case.cursor, stream.accepted) + 1
    if stream.last_due is not None:
        start = max(start, case.cycle_of(stream.last_due) + 2)
    first_due = case.T(start) + HELD_RECORDS + HELD_MARGIN
    for k in range(HELD_RECORDS):
        fields = shot_fields(background, k if background is None else None)
        record = stream.shot(fields["subfield"], fields["u"], fields["v"], fields["shape"],
                             due=first_due + SHOT_SPACING * k, send=start)
        # the bits that a shot ignores follow the pass as well
        record["packet"] |= fields["ignored"] << 32

        # the level is read before the last record, which then fills the macros
        if k == HELD_RECORDS - 2:
            stream.send(start, "read", "QUEUE_LEVEL", ("queue_level",))
    stream.next_due = stream.last_due + SHOT_SPACING


def queue_run(jumps):
    case, stream = begin("memtest_queue", "passes over the three queue macros", 32)

    # every grid word 0 (1,024 records), then ones into the upper half and zeros into the lower half (512 each)
    for background, subfields in ((0, range(256)), (1, range(128, 256)), (0, range(128))):
        for subfield in subfields:
            for index in range(4):
                stream.write("packet", grid_packet(subfield, index, background), subfield, index,
                             ONES[background])
    stream.flush()
    for subfield in range(256):
        read_set_at(stream, subfield, jumps[subfield >> 7])

    # records that make every subfield, u and v bit of a shot visible
    for subfield in range(256):
        words = model.make_grid_record(offset_x=4099 * subfield - 524288, offset_y=-3001 * subfield + 393216,
                                       a=(-32768, 0, 0), b=(0, -32768, 0))
        for index in range(3):
            stream.write("grid", subfield, index, words[index])
    stream.flush()

    for background in (0, 1, 0, None):
        held_pass(stream, background)
    return finish(case, stream)


# coverage
def grid_coverage(jumps):
    lines = []
    for background in (0, 1):
        words = (ONES[background],) * 4
        hidden = hidden_bits(words, read_set(jumps[background]))
        lines.append(f"grid background {background}: STAGE_REF_X stepped to {jumps[background][0]} and "
                     f"{jumps[background][0] + jumps[background][1]}, {256 - len(hidden)} of 256 record bits shown")
        lines += [f"  hidden: {bit_name(bit)}" for bit in hidden]
    return lines


def queue_addresses(case):
    count = 0
    for record in case.packets:
        if record["kind"] in ("shot", "grid", "path"):
            record["address"] = count % QUEUE_DEPTH
            count += 1
    return count


def replay(records, faulty):
    # the grid, STAGE_REF_X and every word and release time, from the records as the queue returns them
    grid = {}
    reference = 0
    prev = (0, 0)
    for record in records:
        item = model.decode_packet(faulty(record))
        if item["kind"] == "grid":
            grid.setdefault(item["subfield"], [0, 0, 0, 0])[item["index"]] = item["word"]
        elif item["kind"] == "path" and item["address"] == model.REGISTER_ADDRESS["STAGE_REF_X"]:
            reference = model.to_signed(item["data"], 32)
        elif item["kind"] == "shot":
            words = tuple(grid.get(item["subfield"], [0, 0, 0, 0]))
            fields = model.grid_fields(words)
            main_x, main_y, shape_x, shape_y = model.lane(item["u"], item["v"], model.uv(item["u"], item["v"]),
                                                          words, model.sat(reference, 24), 0)
            delay = model.settle(prev, (main_x, main_y), fields.s1, fields.s2, 0, 0, 1023)
            prev = (main_x, main_y)
            yield main_x, main_y, shape_x, shape_y, delay, item["shape"], item["release"]


def detected(records, expected, faulty):
    seen = 0
    for word in replay(records, faulty):
        if seen >= len(expected) or word != expected[seen]:
            return True
        seen += 1
    return seen != len(expected)


def queue_coverage(case, addresses):
    lines = []
    count = queue_addresses(case)
    records = [record for record in case.packets if "address" in record]
    expected = list(replay(records, lambda record: record["packet"]))
    for bank in range(3):
        for value in (0, 1):
            hidden = []
            for position in range(32):
                bit = 32 * bank + position
                missed = 0
                for address in addresses:
                    def faulty(record, bit=bit, address=address):
                        packet = record["packet"]
                        if record["address"] != address:
                            return packet
                        return packet | 1 << bit if value else packet & ~(1 << bit)
                    changed = any(faulty(record) != record["packet"] for record in records)
                    if not changed or not detected(records, expected, faulty):
                        missed += 1
                if missed:
                    hidden.append(f"record bit {bit} at {missed} of {len(addresses)} addresses")
            lines.append(f"queue bank {bank} stuck at {value}: {32 - len(hidden)} of 32 bits detected")
            lines += [f"  hidden: {text}" for text in hidden]
    lines.insert(0, f"queue: {count} records, every address written {count // QUEUE_DEPTH} times or more")
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the runs of the memory test")
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "eco", "late_status"),
                        help="copy of the sources whose model and generator the runs use")
    parser.add_argument("--out", required=True, help="folder that receives one folder per run")
    parser.add_argument("--period-ps", type=int, default=8333, help="core clock period that the runs are timed for")
    parser.add_argument("--coverage", help="file that receives the faults that the runs reach")
    parser.add_argument("--queue-addresses", metavar="START:STOP:STEP",
                        help="queue addresses at which the coverage replays each fault (default: every 37th and the last)")
    args = parser.parse_args()
    if os.path.abspath(args.out).startswith(os.path.join(ROOT, "tests", "cases")):
        raise SystemExit("the memory test's runs are built files and never go into tests/cases")
    load(os.path.abspath(args.source))
    if hasattr(cases, "set_period"):
        cases.set_period(args.period_ps)
    elif args.period_ps != cases.PERIOD_PS:
        raise SystemExit(f"the generator of {args.source} writes cases for {cases.PERIOD_PS} ps alone")
    megahertz = 1e6 / args.period_ps

    jumps = {background: choose_jumps(background) for background in (0, 1)}
    runs = [grid_run(jumps), queue_run(jumps)]
    for case in runs:
        case.write(os.path.join(args.out, case.name))
        print(f"{case.summary()}, {case.end_cycle / megahertz:.1f} us at {megahertz:.0f} MHz")
    packets = sum(len(case.packets) for case in runs)
    cycles = sum(case.end_cycle for case in runs)
    print(f"total: {len(runs)} runs, {packets} packets, {cycles} cycles, {cycles / megahertz:.1f} us at {megahertz:.0f} MHz")
    # queue faults are replayed at a sample of addresses, since every address sees the same passes
    if args.coverage:
        if args.queue_addresses:
            start, stop, step = (int(field) for field in args.queue_addresses.split(":"))
            sample = list(range(start, stop, step))
            if not sample or min(sample) < 0 or max(sample) >= QUEUE_DEPTH:
                raise SystemExit(f"no queue addresses in {args.queue_addresses}")
        else:
            sample = sorted(set(range(0, QUEUE_DEPTH, 37)) | {QUEUE_DEPTH - 1})
        lines = grid_coverage(jumps) + queue_coverage(runs[1], sample)
        with open(args.coverage, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
