#!/usr/bin/env python3
import argparse
import json
import math
import sys

COLUMNS = ["mode", "corner", "volts", "total_mw", "internal_mw", "switching_mw", "leakage_mw", "clock_mw",
           "sequential_mw", "combinational_mw", "macro_mw"]
GROUPS = [("clock_mw", "clock_power_mw"), ("sequential_mw", "sequential_power_mw"),
          ("combinational_mw", "combinational_power_mw"), ("macro_mw", "macro_power_mw")]
CORNERS = ["slow", "typical", "fast"]


class InputError(Exception):
    pass


def read_row(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if len(lines) != 2 or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: cannot parse: expected a header and one row")
    fields = lines[1].split("\t")
    if len(fields) != len(COLUMNS):
        raise InputError(f"{path}:2: cannot parse: {len(fields)} fields")
    row = dict(zip(COLUMNS, fields))
    for key in COLUMNS[2:]:
        try:
            row[key] = float(row[key])
        except ValueError:
            raise InputError(f"{path}:2: cannot parse: {key} is {row[key]!r}")
        if not math.isfinite(row[key]) or row[key] < 0:
            raise InputError(f"{path}:2: {key} is {row[key]}")
    return row


def main():
    parser = argparse.ArgumentParser(description="power table by mode and corner")
    parser.add_argument("results", nargs="+")
    parser.add_argument("--name", required=True, help="name of the result line")
    parser.add_argument("--signoff", help="sign-off report whose typical functional power is compared")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()
    try:
        rows = [read_row(path) for path in args.results]
        rows.sort(key=lambda r: (r["mode"], CORNERS.index(r["corner"]) if r["corner"] in CORNERS else 9))
        header = ["mode", "corner", "supply (V)", "total", "internal", "switching", "leakage", "clock",
                  "sequential", "combinational", "macro"]
        table = [header]
        for row in rows:
            table.append([row["mode"], row["corner"], f"{row['volts']:.2f}"]
                         + [f"{row[key]:.3f}" for key in COLUMNS[3:6]]
                         + [f"{row['leakage_mw']:.4f}"]
                         + [f"{row[key]:.3f}" for key in COLUMNS[7:]])
        widths = [max(len(line[c]) for line in table) for c in range(len(header))]
        print("power in mW")
        for number, line in enumerate(table):
            print("  ".join(f"{value:>{width}}" for value, width in zip(line, widths)))
            if number == 0:
                print("  ".join("-" * width for width in widths))
        summary = [f"{row['mode']} {row['corner']} {row['total_mw']:.3f} mW" for row in rows]
        if args.signoff:
            try:
                with open(args.signoff) as handle:
                    figures = json.load(handle)["figures"]
                reference = float(figures["power_mw"])
            except (OSError, ValueError, KeyError) as error:
                raise InputError(f"cannot read the power of {args.signoff}: {error}")
            typical = [row for row in rows if row["mode"] == "func" and row["corner"] == "typical"]
            if len(typical) != 1:
                raise InputError("no typical functional result to compare with the sign-off")
            row = typical[0]
            difference = 100 * (row["total_mw"] - reference) / reference
            print(f"\ntypical func against the sign-off: {row['total_mw']:.3f} mW against {reference:.3f} mW "
                  f"({difference:+.2f}%)")
            for key, figure in GROUPS:
                print(f"  {key[:-3]:<14} {row[key]:8.3f} against {float(figures[figure]):8.3f} mW")
            summary.append(f"sign-off {reference:.3f} mW ({difference:+.2f}%)")
            if abs(difference) > args.tolerance_pct:
                print(f"{args.name}: FAIL, typical func differs from the sign-off by {difference:+.2f}%")
                return 1
    except InputError as error:
        print(f"{args.name}: FAIL, {error}")
        return 1
    print(f"{args.name}: PASS, " + ", ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
