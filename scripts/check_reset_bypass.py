#!/usr/bin/env python3
"""Each asynchronous reset pin of the netlist must be driven, through buffers only, by one reset
synchronizer's bypass multiplexer, by the bypass multiplexer of the shot queue's reset copy, by a reset
port (the synchronizer's own flops) or by a tie cell."""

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
OR = re.compile(r"^sg13g2_or2_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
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

    # a source seen through buffers and pairs of inverters
    def even_source(net):
        inverted = False
        for _ in range(64):
            if net not in drivers:
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                return name, pin, inverted
            net = pins.get("A")
        if net in inputs:
            return net, None, inverted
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

    # The queue's reset copy: two flops without reset that sample rst_n, an OR with the core's bypass, and
    # a bypass multiplexer of its own. Release 1.2 and release 1.3 have none.
    copies = []
    for name, (master, pins) in instances.items():
        if MUX.match(master) and name not in bypasses and source(pins.get("A1")) == ("rst_n", None):
            copies.append(name)
    if len(copies) > 1:
        fail(f"{len(copies)} multiplexers take rst_n, where the queue's reset copy has one: {', '.join(copies)}")
    for name in copies:
        master, pins = instances[name]
        if even_source(pins.get("S")) != ("test_mode", None, False):
            fail(f"{name} select is not the port test_mode")
        join, pin = source(pins.get("A0"))
        if pin != "X" or not OR.match(instances[join][0]):
            fail(f"{name} input A0 comes from {join}/{pin} and not from an OR")
        inputs_of_join = sorted(source(instances[join][1].get(input_pin)) for input_pin in ("A", "B"))
        core = ("u_core_reset_sync.u_bypass", "X")
        if core not in inputs_of_join:
            fail(f"{join} does not take the core's synchronized reset")
        stage, pin = next(entry for entry in inputs_of_join if entry != core)
        chain = [stage]
        for _ in range(2):
            stage_master, stage_pins = instances[stage]
            if not FLOP.match(stage_master) or pin != "Q":
                fail(f"{join} takes {stage}/{pin}, not a stage of the copy")
            tie, tie_pin = source(stage_pins.get("RESET_B"))
            if tie_pin != "L_HI":
                fail(f"the copy's stage {stage} has a reset")
            stage, pin = source(stage_pins.get("D"))
            chain.append(stage)
        if (stage, pin) != ("rst_n", None):
            fail(f"the copy's first stage {chain[1]} does not sample rst_n")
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
