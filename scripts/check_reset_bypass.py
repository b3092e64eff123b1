#!/usr/bin/env python3
"""Each asynchronous reset pin of the netlist must be driven, through buffers only, by one reset
synchronizer's bypass multiplexer, by a reset port (the synchronizer's own flops) or by a tie cell."""

import re
import sys

SYNCHRONIZERS = {
    "u_core_reset_sync": "rst_n",
    "u_sensor_reset_sync": "sns_rst_n",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")


def fail(message):
    print(f"check_reset_bypass: FAIL, {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    top = re.search(r"\bmodule\s+gedrite_sec\b(.*?)\bendmodule\b", text, re.S)
    if not top:
        fail(f"no module gedrite_sec in {path}")
    body = top.group(1)
    inputs = set()
    for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M):
        inputs.update(clean(name) for name in re.sub(r"\[[^\]]*\]", "", line).split(","))
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("(") or statement.split()[0] in {"input", "output", "wire", "assign", "inout"}:
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        instances[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins) if net})
    return inputs, instances


def main():
    if len(sys.argv) != 2:
        fail("usage: check_reset_bypass.py NETLIST")
    inputs, instances = read_netlist(sys.argv[1])

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    def source(net):
        seen = 0
        while net in drivers:
            name, pin = drivers[net]
            master, pins = instances[name]
            if not BUFFER.match(master):
                return name, pin
            net = pins.get("A")
            seen += 1
            if net is None or seen > 64:
                fail(f"buffer {name} has no input")
        if net in inputs:
            return net, None
        fail(f"net {net} has no driver")

    # the bypass multiplexers and their inputs
    bypasses = {}
    for synchronizer, port in SYNCHRONIZERS.items():
        name = f"{synchronizer}.u_bypass"
        if name not in instances:
            fail(f"no instance {name}")
        master, pins = instances[name]
        if not MUX.match(master):
            fail(f"{name} is {master}, not a kit multiplexer")
        if source(pins.get("S")) != ("test_mode", None):
            fail(f"{name} select is not the port test_mode")
        if source(pins.get("A1")) != (port, None):
            fail(f"{name} input A1 is not the port {port}")
        stage, pin = source(pins.get("A0"))
        if not (stage.startswith(f"{synchronizer}.second_stage") and pin == "Q"):
            fail(f"{name} input A0 comes from {stage} and not from the synchronizer's second stage")
        bypasses[name] = 0

    # every asynchronous reset pin
    ports = {port: 0 for port in SYNCHRONIZERS.values()}
    tied = 0
    for name, (master, pins) in instances.items():
        if not FLOP.match(master):
            continue
        driver, pin = source(pins.get("RESET_B"))
        if driver in bypasses and pin == "X":
            bypasses[driver] += 1
        elif pin is None and driver in ports:
            synchronizer = next(key for key, value in SYNCHRONIZERS.items() if value == driver)
            if not name.startswith(f"{synchronizer}."):
                fail(f"{name} takes the raw port {driver} as its reset")
            ports[driver] += 1
        elif pin == "L_HI" and instances[driver][0].startswith("sg13g2_tiehi"):
            tied += 1
        else:
            fail(f"{name} reset comes from {driver}/{pin}")

    for port, count in ports.items():
        if count != 2:
            fail(f"{count} flops take {port} directly, where the synchronizer has 2")
    if min(bypasses.values()) == 0:
        fail("a bypass multiplexer drives no reset pin")
    counts = ", ".join(f"{name} {count}" for name, count in bypasses.items())
    print(f"check_reset_bypass: PASS, reset pins behind {counts}, synchronizer flops 4, tied high {tied}")


if __name__ == "__main__":
    main()
