import argparse
import csv
import re
import sys

from capture_netlist import Netlist, NetlistError, cell_pins, is_buffer, plain


def net_text(net):
    return net + " " if net.startswith("\\") else net


def set_pin(text, cell, instance, pin, net):
    """The netlist text with one pin of one instance connected to another net."""
    start = re.search(r"\b" + cell + r"\s+" + re.escape(net_text(instance)) + r"\s*\(", text)
    if start is None:
        raise NetlistError(f"instance {plain(instance)} not found")
    end = text.index(");", start.end())
    block = text[start.end():end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*)\)", lambda match: f".{pin}({net_text(net)})", block)
    if count != 1:
        raise NetlistError(f"instance {plain(instance)} has no single pin {pin}")
    return text[:start.end()] + changed + text[end:]


def scan_enable_root(netlist, drivers, net):
    while net in drivers:
        name, pin, bit = drivers[net]
        cell, pins = netlist.instances[name]
        if not is_buffer(cell):
            return None
        net = pins["A"][0]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output_folder")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--gate", default="u_kalman.u_time_x_gate.u_cell")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    drivers, loads = netlist.connectivity(cell_pins(*args.models))
    text = open(args.netlist).read()
    names = {plain(name): name for name in netlist.instances}

    # a gate on scan_en moved to test_mode, so it stays open in capture
    gate = names[args.gate]
    sce = netlist.instances[gate][1]["SCE"][0]
    if scan_enable_root(netlist, drivers, sce) != "scan_en":
        raise NetlistError(f"{args.gate} does not take scan_en")
    with open(f"{args.output_folder}/gate_on_test_mode.v", "w") as output:
        output.write(set_pin(text, netlist.instances[gate][0], gate, "SCE", "test_mode"))
    print(f"capture_faults: {args.gate} test pin moved from {sce} to test_mode")

    # two neighbours of a chain exchanged, at the first pair from the given position with direct links
    chain = [row["instance"] for row in csv.DictReader(open(args.chains), delimiter="\t")
             if int(row["chain"]) == args.chain]
    for position in range(args.position, len(chain) - 2):
        first, second, after = (names[chain[position + k]] for k in range(3))
        q_first = netlist.instances[first][1]["Q"][0]
        q_second = netlist.instances[second][1]["Q"][0]
        if netlist.instances[second][1]["SCD"][0] == q_first and netlist.instances[after][1]["SCD"][0] == q_second:
            break
    else:
        raise NetlistError(f"no neighbours with direct links in chain {args.chain}")
    cell = {name: netlist.instances[name][0] for name in (first, second, after)}
    swapped = set_pin(text, cell[second], second, "SCD", netlist.instances[first][1]["SCD"][0])
    swapped = set_pin(swapped, cell[first], first, "SCD", q_second)
    swapped = set_pin(swapped, cell[after], after, "SCD", q_first)
    with open(f"{args.output_folder}/chain_swap.v", "w") as output:
        output.write(swapped)
    print(f"capture_faults: chain {args.chain} positions {position} and {position + 1} exchanged "
          f"({plain(first)}, {plain(second)})")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, KeyError) as error:
        print(f"capture_faults: {error!r}")
        sys.exit(1)
