#!/usr/bin/env python3
import argparse
import sys


class InputError(Exception):
    pass


def read_header(lines, scope):
    # {code: [bit names, msb first]} for the variables directly in scope
    path, codes, timescale = [], {}, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
            if not text:
                text = " ".join(next(lines).split()[:-1] or ["1ps"])
            timescale = text.replace(" ", "")
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if ".".join(path) != scope:
                continue
            if words[-1] != "$end" or len(words) < 6:
                raise InputError(f"cannot parse: {line.strip()}")
            width, code, name = int(words[2]), words[3], words[4]
            if name.startswith("\\"):
                name = name[1:]
            if width == 1:
                bits = [name]
            else:
                if len(words) != 7 or not words[5].startswith("["):
                    raise InputError(f"cannot parse the range of {name}: {line.strip()}")
                msb, lsb = (int(x) for x in words[5].strip("[]").split(":"))
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                if len(bits) != width:
                    raise InputError(f"{name}: width {width} does not match its range")
            codes.setdefault(code, []).extend(bits)
        elif words[0] == "$enddefinitions":
            break
    else:
        raise InputError("no $enddefinitions")
    if timescale is None:
        raise InputError("no $timescale")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    number = timescale.rstrip("munpfs")
    unit = timescale[len(number):]
    if unit not in units or number not in ("1", "10", "100"):
        raise InputError(f"cannot parse the timescale {timescale}")
    if not codes:
        raise InputError(f"no variable in scope {scope}")
    return codes, int(number) * units[unit]


def main():
    parser = argparse.ArgumentParser(description="toggle density and duty of each net over the dumped windows")
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="scope of the nets, for example tb.dut")
    args = parser.parse_args()
    try:
        handle = open(args.vcd)
    except OSError as error:
        sys.exit(f"vcd_activity: error: {error}")
    try:
        with handle:
            lines = iter(handle)
            codes, tick = read_header(lines, args.scope)
            index = {}
            names = []
            for code, bits in codes.items():
                index[code] = len(names)
                names.append(bits)
            count = len(names)
            value = [None] * count
            toggles = [[0] * len(bits) for bits in names]
            high = [[0] * len(bits) for bits in names]
            since = [[0] * len(bits) for bits in names]
            unknown = set()
            now, opened, windows, span = 0, None, 0, 0
            section = None

            def width(i):
                return len(names[i])

            def close_window(at):
                span_here = at - opened
                for i in range(count):
                    current = value[i]
                    if current is None:
                        continue
                    for b, level in enumerate(current):
                        if level == "1":
                            high[i][b] += at - since[i][b]
                return span_here

            def change(i, new):
                if section == "$dumpall":
                    return
                if len(new) < width(i):
                    pad = new[0] if new[0] in "xz" else "0"
                    new = pad * (width(i) - len(new)) + new
                old = value[i]
                if section is None and opened is not None and old is not None:
                    for b, (before, after) in enumerate(zip(old, new)):
                        if before == after:
                            continue
                        if before in "01" and after in "01":
                            toggles[i][b] += 1
                        else:
                            unknown.add((i, b))
                        if before == "1":
                            high[i][b] += now - since[i][b]
                        since[i][b] = now
                else:
                    for b in range(len(new)):
                        since[i][b] = now
                    if opened is not None and section != "$dumpoff":
                        for b, level in enumerate(new):
                            if level not in "01":
                                unknown.add((i, b))
                if section != "$dumpoff":
                    value[i] = new

            for line in lines:
                line = line.strip()
                if not line:
                    continue
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                elif head in "01xzXZ":
                    code = line[1:]
                    if code not in index:
                        continue
                    change(index[code], head.lower())
                elif head in "bB":
                    bits, _, code = line[1:].partition(" ")
                    if code not in index:
                        continue
                    change(index[code], bits.lower())
                elif head == "$":
                    word = line.split()[0]
                    if word in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall"):
                        if word in ("$dumpvars", "$dumpon"):
                            if opened is not None:
                                raise InputError(f"{word} at {now} inside an open window")
                            opened = now
                            windows += 1
                        elif word == "$dumpoff":
                            if opened is None:
                                raise InputError(f"$dumpoff at {now} outside a window")
                            span += close_window(now)
                            opened = None
                        section = word
                    elif word == "$end":
                        section = None
                    elif word == "$comment":
                        continue
                    else:
                        raise InputError(f"cannot parse: {line[:80]}")
                elif head in "rR":
                    continue
                else:
                    raise InputError(f"cannot parse: {line[:80]}")
            if opened is not None:
                span += close_window(now)
            if span <= 0:
                raise InputError("no dumped window")
    except InputError as error:
        sys.exit(f"vcd_activity: error: {args.vcd}: {error}")

    seconds = span * tick
    with open(args.output, "w") as out:
        out.write(f"# {windows} windows, {seconds * 1e9:.3f} ns dumped\n")
        for i, bits in enumerate(names):
            for b, name in enumerate(bits):
                out.write(f"{name}\t{toggles[i][b] / seconds:.6e}\t{high[i][b] / span:.6f}\n")
    nets = sum(len(bits) for bits in names)
    shown = sorted(names[i][b] for i, b in unknown)[:3]
    print(f"vcd_activity: {nets} nets, {windows} windows, {seconds * 1e9:.1f} ns, "
          f"{len(unknown)} nets unknown at some time" + (f" ({', '.join(shown)}, ...)" if shown else ""))


if __name__ == "__main__":
    main()
