import argparse
import re
import sys

from capture_netlist import Netlist, NetlistError, cell_pins, is_buffer, is_inverter, plain


def clock_root(netlist, drivers, net):
    while True:
        if net in netlist.ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError(f"clock net {net} has no driver")
        name, pin, bit = driver
        cell, pins = netlist.instances[name]
        if is_buffer(cell) or is_inverter(cell):
            net = pins["A"][0]
        elif cell.startswith("sg13g2_slgcp"):
            net = pins["CLK"][0]
        else:
            raise NetlistError(f"clock net {net} comes from {cell} {plain(name)}")


def next_link(netlist, loads, net, chain):
    """The scan input or scan output that a net reaches through buffers and inverters, with its parity."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append((None, parity))
        for name, pin, bit in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if pin == "SCD":
                found.append((name, parity))
            elif pin == "A" and is_buffer(cell):
                frontier.append((pins["X"][0], parity))
            elif pin == "A" and is_inverter(cell):
                frontier.append((pins["Y"][0], parity ^ 1))
    if len(found) != 1:
        where = ", ".join(plain(name) if name else "scan_out" for name, parity in found) or "nothing"
        raise NetlistError(f"chain {chain}: net {net} reaches {where}")
    return found[0]


def stitch_log(path):
    chains = {}
    for line in open(path):
        match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops$", line.rstrip("\n"))
        if match:
            index = int(match.group(1))
            if index in chains:
                raise NetlistError(f"{path}: chain {index} twice")
            chains[index] = (match.group(2), int(match.group(3)))
        elif line.startswith("scan:"):
            raise NetlistError(f"{path}: unparsed line: {line.rstrip()}")
    if not chains:
        raise NetlistError(f"{path}: no scan chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("log")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    expected = stitch_log(args.log)
    netlist = Netlist(args.netlist)
    drivers, loads = netlist.connectivity(cell_pins(*args.models))

    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    other_flops = [name for name, (cell, pins) in netlist.instances.items()
                   if "CLK" in pins and "SCD" not in pins and not cell.startswith("sg13g2_slgcp")
                   and not cell.startswith("RM_")]
    rows = []
    placed = {}
    failures = []
    if other_flops:
        failures.append(f"{len(other_flops)} flops without scan, such as {plain(other_flops[0])}")
    chain_count = len(netlist.port_bits("scan_in"))
    if sorted(expected) != list(range(chain_count)):
        failures.append(f"the log reports chains {sorted(expected)}, the netlist has {chain_count}")

    for chain in range(chain_count):
        clock, length = expected.get(chain, ("?", -1))
        net = f"scan_in[{chain}]"
        load_parity = 0
        members = []
        while True:
            name, parity = next_link(netlist, loads, net, chain)
            load_parity ^= parity
            if name is None:
                break
            if name in placed:
                raise NetlistError(f"chain {chain} loops back to {plain(name)}")
            placed[name] = (chain, len(members))
            members.append((name, load_parity))
            net = netlist.instances[name][1]["Q"][0]
        out_parity = load_parity
        for position, (name, parity) in enumerate(members):
            root = clock_root(netlist, drivers, netlist.instances[name][1]["CLK"][0])
            if root != clock:
                failures.append(f"chain {chain} position {position} ({plain(name)}) on {root}, the chain on {clock}")
            rows.append((chain, position, plain(name), root, parity, out_parity ^ parity))
        if len(members) != length:
            failures.append(f"chain {chain}: {len(members)} flops traced, {length} in the stitch log")
        print(f"chain {chain} on {clock}: {len(members)} flops")

    missing = sorted(scan_flops - set(placed))
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {plain(missing[0])}")

    with open(args.output, "w") as output:
        output.write("chain\tposition\tinstance\tclock\tload_inverted\tunload_inverted\n")
        for row in rows:
            output.write("\t".join(str(value) for value in row) + "\n")
    for failure in failures:
        print(f"capture_chains: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"capture_chains: {error}")
        sys.exit(1)
