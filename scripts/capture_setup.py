import argparse
import csv
import os
import random
import re
import subprocess
import sys

from capture_netlist import Netlist, NetlistError, cell_functions, cell_pins, is_buffer, is_flop, is_inverter, plain

CLOCKS = ("clk", "sns_clk")
FIXED_PORTS = {"scan_en": 0, "test_mode": 1, "rst_n": 1, "sns_rst_n": 1, "clk": 0, "sns_clk": 0}
WIDTH = 2048
BIASES = ((1, 2), (1, 8), (7, 8), (1, 4), (3, 4))


def reference_path(name, pin):
    """Hierarchical path from the testbench to a pin or variable of a reference cell."""
    return f"reference.{name} .{pin}" if name.startswith("\\") else f"reference.{name}.{pin}"


def clock_root(netlist, drivers, net):
    while net not in netlist.ports:
        name, pin, bit = drivers[net]
        cell, pins = netlist.instances[name]
        if is_buffer(cell) or is_inverter(cell):
            net = pins["A"][0]
        elif cell.startswith("sg13g2_slgcp"):
            net = pins["CLK"][0]
        else:
            raise NetlistError(f"clock net {net} comes from {cell} {plain(name)}")
    return net


def macro_flops(netlist, drivers, pins_of_cell):
    """Flops whose D input reaches an SRAM output through logic."""
    reaches = {}

    def from_net(net):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in drivers:
                continue
            seen.add(net)
            if net in reaches:
                if reaches[net]:
                    return True
                continue
            name, pin, bit = drivers[net]
            cell, pins = netlist.instances[name]
            if cell.startswith("RM_"):
                return True
            if is_flop(cell):
                continue
            for input_pin, nets in pins.items():
                if pins_of_cell[cell][input_pin] == "input":
                    stack.extend(nets)
        for net in seen:
            reaches.setdefault(net, False)
        return False

    found = []
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        if is_flop(cell):
            reached = from_net(pins["D"][0])
            reaches[pins["D"][0]] = reached
            if reached:
                found.append(name)
    return found


class Cone:
    """The logic in front of some nets of the reference, evaluated on WIDTH random states at once."""

    def __init__(self, netlist, drivers, functions, roots):
        self.netlist = netlist
        self.cells = []
        self.free = []
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                self.cells.append(drivers[net][0])
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.ports or net.split("[")[0] in netlist.ports or net not in drivers:
                self.free.append(net)
                continue
            name = drivers[net][0]
            cell, pins = netlist.instances[name]
            if cell not in functions:
                self.free.append(net)
                continue
            stack.append((net, True))
            for pin in functions[cell][0]:
                stack.append((pins[pin][0], False))
        self.functions = functions
        self.done = set()

    def evaluate(self, rng, bias, given=None):
        mask = (1 << WIDTH) - 1
        values = {}
        for net in self.free:
            port = net.split("[")[0]
            if given is not None and net in given:
                values[net] = mask if given[net] else 0
            elif port in FIXED_PORTS:
                values[net] = mask if FIXED_PORTS[port] else 0
            else:
                ones, total = bias
                value = rng.getrandbits(WIDTH)
                for _ in range({2: 0, 4: 1, 8: 2}[total]):
                    other = rng.getrandbits(WIDTH)
                    value = value | other if ones * 2 > total else value & other
                values[net] = value
        evaluated = set()
        for name in self.cells:
            if name in evaluated:
                continue
            evaluated.add(name)
            cell, pins = self.netlist.instances[name]
            inputs, function = self.functions[cell]
            outputs = function(*(values[pins[pin][0]] for pin in inputs), mask)
            for pin, value in outputs.items():
                if pins.get(pin):
                    values[pins[pin][0]] = value
        return values, mask


def search(cone, condition, rng, batches=200):
    """Values of the free nets of a state in which the condition holds, or None."""
    for batch in range(batches):
        values, mask = cone.evaluate(rng, BIASES[batch % len(BIASES)])
        hits = condition(values, mask)
        if hits:
            bit = (hits & -hits).bit_length() - 1
            return {net: (values[net] >> bit) & 1 for net in cone.free}
    return None


class Formula:
    """A Boolean expression in SMT-LIB text, built by the same cell functions as the random states."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        return value if isinstance(value, Formula) else (TRUE if value else FALSE)

    def __and__(self, other):
        other = Formula.of(other)
        if FALSE in (self, other):
            return FALSE
        if self is TRUE:
            return other
        return self if other is TRUE else Formula(f"(and {self.text} {other.text})")

    def __or__(self, other):
        other = Formula.of(other)
        if TRUE in (self, other):
            return TRUE
        if self is FALSE:
            return other
        return self if other is FALSE else Formula(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        other = Formula.of(other)
        return Formula(f"(xor {self.text} {other.text})")

    def __invert__(self):
        if self in (TRUE, FALSE):
            return FALSE if self is TRUE else TRUE
        return Formula(f"(not {self.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


TRUE = Formula("true")
FALSE = Formula("false")


def solve(netlist, drivers, functions, gate_net, d_net, value):
    """Values of the free nets that open the gate and put the value on D, or None when none exist."""
    cone = Cone(netlist, drivers, functions, [gate_net, d_net])
    lines = []
    values = {}
    symbols = {}
    for net in cone.free:
        port = net.split("[")[0]
        if port in FIXED_PORTS:
            values[net] = TRUE if FIXED_PORTS[port] else FALSE
        else:
            symbol = f"free{len(symbols)}"
            symbols[symbol] = net
            lines.append(f"(declare-const {symbol} Bool)")
            values[net] = Formula(symbol)
    evaluated = set()
    for name in cone.cells:
        if name in evaluated:
            continue
        evaluated.add(name)
        cell, pins = netlist.instances[name]
        inputs, function = functions[cell]
        for pin, formula in function(*(values[pins[pin][0]] for pin in inputs), TRUE).items():
            if pins.get(pin):
                symbol = f"net{len(values)}"
                lines.append(f"(define-fun {symbol} () Bool {Formula.of(formula).text})")
                values[pins[pin][0]] = Formula(symbol)
    wanted = values[d_net] if value else ~values[d_net]
    lines += [f"(assert {values[gate_net].text})", f"(assert {wanted.text})", "(check-sat)"]
    if symbols:
        lines.append(f"(get-value ({' '.join(symbols)}))")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return None
    if answer != "sat" or result.returncode != 0:
        raise NetlistError(f"the solver gave no answer for {d_net} at {value}: {result.stdout[:200]}{result.stderr[:200]}")
    model = dict(re.findall(r"\((free\d+) (true|false)\)", result.stdout))
    if set(model) != set(symbols):
        raise NetlistError(f"the solver's model for {d_net} at {value} is incomplete")
    found = {net: int(model[symbol] == "true") for symbol, net in symbols.items()}

    # the model must hold on the cell functions too
    check, mask = cone.evaluate(random.Random(0), BIASES[0], found)
    if check[gate_net] != mask or check[d_net] != (mask if value else 0):
        raise NetlistError(f"the solver's model for {d_net} at {value} does not hold on the cells")
    return found


def any_of(values):
    result = 0
    for value in values:
        result |= value
    return result


def read_table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise NetlistError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        rows[words[0]] = words[1]
    return rows


def bit_vector(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{max(len(bits), 1)}'h{value:x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", help="chain definition from capture_chains.py")
    parser.add_argument("--reference", required=True, help="pre-scan netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--mask", help="committed list of flops that capture SRAM data")
    parser.add_argument("--registers", default="")
    parser.add_argument("--spares-taken", default="")
    parser.add_argument("--output", help="folder for the reference copy and the testbench include")
    parser.add_argument("--write-mask", help="derive the mask list from the reference and write it here")
    parser.add_argument("--constant", help="committed list of flops behind the gates that can take one value only")
    parser.add_argument("--write-constant", help="write the list of flops that can take one value only here")
    args = parser.parse_args()

    pins_of_cell = cell_pins(*args.models)
    reference = Netlist(args.reference)
    drivers, loads = reference.connectivity(pins_of_cell)
    flops = {plain(name): name for name in reference.order if is_flop(reference.instances[name][0])}

    if args.write_mask:
        found = sorted(plain(name) for name in macro_flops(reference, drivers, pins_of_cell))
        with open(args.write_mask, "w") as output:
            output.write(f"# flops of {reference.name} whose D input reaches an SRAM read output through logic, "
                         f"found by capture_setup.py --write-mask in the pre-scan netlist\n")
            for name in found:
                output.write(name + "\n")
        print(f"capture_setup: {len(found)} flops behind the SRAM outputs")
        return

    chains = list(csv.DictReader(open(args.chains), delimiter="\t"))
    if not chains or set(chains[0]) != {"chain", "position", "instance", "clock", "load_inverted", "unload_inverted"}:
        raise NetlistError(f"{args.chains}: not a chain definition")
    chain_count = max(int(row["chain"]) for row in chains) + 1
    lengths = [0] * chain_count
    chain_clock = [None] * chain_count
    for row in chains:
        chain, position = int(row["chain"]), int(row["position"])
        if position != lengths[chain]:
            raise NetlistError(f"{args.chains}: chain {chain} position {position} out of order")
        lengths[chain] += 1
        if row["clock"] not in CLOCKS or chain_clock[chain] not in (None, row["clock"]):
            raise NetlistError(f"{args.chains}: chain {chain} on clock {row['clock']}")
        chain_clock[chain] = row["clock"]
    longest = max(lengths)
    place = {row["instance"]: (int(row["chain"]), int(row["position"])) for row in chains}

    # taken spares and the registers that they hold
    registers = read_table(args.registers) if args.registers else {}
    taken = set(read_table(args.spares_taken)) if args.spares_taken else set()
    taken_flops = {name for name in taken if name in place}
    if set(registers) != taken_flops:
        raise NetlistError(f"taken spare flops {sorted(taken_flops)} and registers {sorted(registers)} differ")
    mapped = {}
    for spare, register in registers.items():
        matches = [name for name in flops if name.split("$")[0] == register]
        if len(matches) != 1:
            raise NetlistError(f"register {register} of {spare} matches {len(matches)} reference flops")
        mapped[spare] = matches[0]

    # every reference flop in the chains, every chain flop in the reference or a spare
    held = set(mapped.values())
    missing = [name for name in flops if name not in place and name not in held]
    if missing:
        raise NetlistError(f"{len(missing)} reference flops in no chain, such as {missing[0]}")
    spares = [name for name in place if name not in flops and name not in mapped]
    strangers = [name for name in spares if not name.startswith("spare_")]
    if strangers:
        raise NetlistError(f"{len(strangers)} chain flops not in the reference, such as {strangers[0]}")

    masked = [line.strip() for line in open(args.mask) if line.strip() and not line.startswith("#")]
    unknown = [name for name in masked if name not in place]
    if unknown:
        raise NetlistError(f"{args.mask}: {len(unknown)} names in no chain, such as {unknown[0]}")

    # the gates on scan_en and the flops that they clock
    gates = []
    for name in reference.order:
        cell, pins = reference.instances[name]
        if cell.startswith("sg13g2_slgcp") and pins["SCE"][0] == "scan_en":
            behind = []
            frontier = [pins["GCLK"][0]]
            while frontier:
                net = frontier.pop()
                for load, pin, bit in loads.get(net, []):
                    load_cell, load_pins = reference.instances[load]
                    if is_flop(load_cell) and pin == "CLK":
                        behind.append(plain(load))
                    elif is_buffer(load_cell):
                        frontier.append(load_pins["X"][0])
                    else:
                        raise NetlistError(f"gate {plain(name)} clocks {load_cell} {plain(load)}")
            clock = clock_root(reference, drivers, pins["CLK"][0])
            gates.append((name, CLOCKS.index(clock), behind))

    # the first stages of the reset copies, each of which captures 0 only with the other reset held low
    reset_copies = []
    for register in ("u_sensor_link.u_sensor_reset_copy.stage[0]", "u_sensor_link.u_core_reset_copy.stage[0]"):
        matches = [name for name in place if name.split("$")[0] == register]
        if len(matches) != 1:
            raise NetlistError(f"reset copy {register} matches {len(matches)} chain flops")
        reset_copies.append(place[matches[0]])

    # Loads that open and close each gate, and that make a flop behind it rise and fall, found on the
    # reference's logic with random states. The testbench uses one only where its random loads fell short.
    functions = cell_functions(args.models[0])
    rng = random.Random(1)
    masked_set = set(masked)
    targets = []
    constant = {}
    solved = 0
    for index, (name, clock, behind) in enumerate(gates):
        gate_net = reference.instances[name][1]["GATE"][0]
        unmasked = [flop for flop in behind if flop not in masked_set]
        watched = [(reference.instances[flops[flop]][1]["D"][0], reference.instances[flops[flop]][1]["Q"][0])
                   for flop in unmasked]
        cone = Cone(reference, drivers, functions, [gate_net] + [net for pair in watched for net in pair])
        conditions = [("open", lambda values, mask: values[gate_net]),
                      ("closed", lambda values, mask: mask ^ values[gate_net])]
        if watched:
            conditions.append(("rise", lambda values, mask: values[gate_net] & any_of(
                values[d] & (mask ^ values[q]) for d, q in watched)))
            conditions.append(("fall", lambda values, mask: values[gate_net] & any_of(
                (mask ^ values[d]) & values[q] for d, q in watched)))
        for what, condition in conditions:
            found = search(cone, condition, rng)
            if found is None:
                print(f"capture_setup: no load found for gate {plain(name)} {what}")
            targets.append((index, clock, what, found))

        # Loads that give every flop behind the gate both values with the gate open. Each load is taken
        # from a random state that covers the rarest values first, and the solver finds the rest or proves
        # that no load and inputs give them.
        wanted = {(flop, value): d for flop, (d, q) in zip(unmasked, watched) for value in (0, 1)}
        for batch in range(40):
            if not wanted:
                break
            values, mask = cone.evaluate(rng, BIASES[batch % len(BIASES)])
            hits = {}
            for (flop, value), d in wanted.items():
                lanes = values[gate_net] & (values[d] if value else mask ^ values[d])
                if lanes:
                    hits[(flop, value)] = lanes
            while hits:
                lanes = mask
                for pair in sorted(hits, key=lambda pair: hits[pair].bit_count()):
                    if lanes & hits[pair]:
                        lanes &= hits[pair]
                bit = (lanes & -lanes).bit_length() - 1
                covered = [pair for pair in hits if hits[pair] >> bit & 1]
                for pair in covered:
                    del hits[pair]
                    del wanted[pair]
                found = {net: (values[net] >> bit) & 1 for net in cone.free}
                targets.append((index, clock, covered, found))
        for (flop, value), d in wanted.items():
            found = solve(reference, drivers, functions, gate_net, d, value)
            solved += 1
            if found is None:
                constant[flop] = value
            else:
                targets.append((index, clock, [(flop, value)], found))
    for spare, register in mapped.items():
        pins = reference.instances[flops[register]][1]
        d_net = pins["D"][0]
        cone = Cone(reference, drivers, functions, [d_net])
        clock = CLOCKS.index(clock_root(reference, drivers, pins["CLK"][0]))
        for what, condition in (("spare 0", lambda values, mask: mask ^ values[d_net]),
                                ("spare 1", lambda values, mask: values[d_net])):
            found = search(cone, condition, rng)
            if found is None:
                print(f"capture_setup: no load found for {spare} {what}")
            targets.append((place[spare], clock, what, found))

    if args.write_constant:
        with open(args.write_constant, "w") as output:
            output.write(f"# flops behind the gates on scan_en of {reference.name} and the value that each can never "
                         f"capture with its gate open, proved by capture_setup.py --write-constant with a solver on "
                         f"the pre-scan netlist (every flop and input free, test_mode 1, scan_en 0)\n")
            for flop in sorted(constant):
                output.write(f"{flop} {constant[flop]}\n")
        print(f"capture_setup: {len(constant)} flops take one value only")
        return
    committed = {flop: int(value) for flop, value in read_table(args.constant).items()} if args.constant else {}
    if committed != constant:
        differ = sorted(set(committed.items()) ^ set(constant.items()))
        raise NetlistError(f"{args.constant}: {len(differ)} entries differ from the proof, such as {differ[0]}")

    os.makedirs(args.output, exist_ok=True)
    text = open(args.reference).read()
    text, count = re.subn(rf"^module {reference.name}\b", f"module {reference.name}_reference", text, flags=re.M)
    if count != 1:
        raise NetlistError(f"{args.reference}: module header not found")
    with open(os.path.join(args.output, "reference.v"), "w") as output:
        output.write(text)

    inverted = {}
    for row in chains:
        inverted[(int(row["chain"]), int(row["position"]))] = (int(row["load_inverted"]), int(row["unload_inverted"]))

    lines = []
    add = lines.append
    add(f"localparam int CHAINS = {chain_count};")
    add(f"localparam int LONGEST = {longest};")
    add(f"localparam int GATES = {len(gates)};")
    add(f"localparam int MASKED = {len(masked)};")
    add(f"localparam int TAKEN = {len(mapped)};")
    add(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    add(f"localparam int RESET_COPY_CHAIN [2] = '{{{reset_copies[0][0]}, {reset_copies[1][0]}}};")
    add(f"localparam int RESET_COPY_POSITION [2] = '{{{reset_copies[0][1]}, {reset_copies[1][1]}}};")
    add(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(str(CLOCKS.index(clock)) for clock in chain_clock)}}};")
    add("")
    add("function automatic void describe_design();")
    for chain in range(chain_count):
        load_bits = [inverted[(chain, position)][0] for position in range(lengths[chain])]
        unload_bits = [inverted[(chain, position)][1] for position in range(lengths[chain])]
        add(f"  for (int p = 0; p < LENGTH[{chain}]; p++) begin")
        add(f"    load_inverted[{chain}][p] = {bit_vector(load_bits)} >> p;")
        add(f"    unload_inverted[{chain}][p] = {bit_vector(unload_bits)} >> p;")
        add("  end")
    for name, (chain, position) in place.items():
        add(f"  flop_name[{chain}][{position}] = \"{name}\";")
    for name in masked:
        chain, position = place[name]
        add(f"  masked[{chain}][{position}] = 1'b1;")
    for spare in mapped:
        chain, position = place[spare]
        add(f"  taken[{chain}][{position}] = 1'b1;")
    for flop, value in sorted(constant.items()):
        chain, position = place[flop]
        add(f"  never_value[{chain}][{position}] = {value};")
    for index, (name, clock, behind) in enumerate(gates):
        add(f"  gate_name[{index}] = \"{plain(name)}\";")
        add(f"  gate_clock[{index}] = {clock};")
        for flop in behind:
            chain, position = place[flop]
            add(f"  gate_of[{chain}][{position}] = {index};")
    add("endfunction")
    add("")
    q_place = {}
    for plain_name, name in flops.items():
        owner = plain_name if plain_name in place else next(s for s, r in mapped.items() if r == plain_name)
        q_place[reference.instances[name][1]["Q"][0]] = place[owner]
    kinds = ("open", "closed", "rise", "fall", "spare 0", "spare 1", "flops")
    add(f"localparam int TARGETS = {len(targets)};")
    add("task automatic describe_target(input int index, output int gate, output int chain, output int position,")
    add("                               output int clock, output int what);")
    add("  case (index)")
    for number, (subject, clock, what, found) in enumerate(targets):
        gate, chain, position = (subject, -1, -1) if isinstance(subject, int) else (-1, *subject)
        kind = kinds.index("flops" if isinstance(what, list) else what) if found is not None else -1
        add(f"    {number}: begin gate = {gate}; chain = {chain}; position = {position}; clock = {clock}; "
            f"what = {kind}; end")
    add("  endcase")
    add("endtask")
    add("")
    add("function automatic bit flops_short(input int index);")
    add("  case (index)")
    for number, (subject, clock, what, found) in enumerate(targets):
        if isinstance(what, list):
            terms = " || ".join(f"!seen_open[{value}][{place[flop][0]}][{place[flop][1]}]" for flop, value in what)
            add(f"    {number}: return {terms};")
    add("    default: return 1'b0;")
    add("  endcase")
    add("endfunction")
    add("")
    add("task automatic apply_target(input int index);")
    add("  case (index)")
    for number, (subject, clock, what, found) in enumerate(targets):
        if found is None:
            continue
        add(f"    {number}: begin")
        for net, value in sorted(found.items()):
            port = net.split("[")[0]
            if net in q_place:
                chain, position = q_place[net]
                add(f"      load[{chain}][{position}] = 1'b{value};")
            elif port in FIXED_PORTS:
                continue
            elif port in reference.ports:
                add(f"      next_{net} = 1'b{value};")
        add("    end")
    add("  endcase")
    add("endtask")
    add("")
    add("task automatic set_reference();")
    for plain_name, name in flops.items():
        chain, position = place[plain_name] if plain_name in place else place[
            next(spare for spare, register in mapped.items() if register == plain_name)]
        add(f"  {reference_path(name, 'IQ')} = load[{chain}][{position}];")
    add("endtask")
    add("")
    add("task automatic read_reference();")
    for plain_name, name in flops.items():
        chain, position = place[plain_name] if plain_name in place else place[
            next(spare for spare, register in mapped.items() if register == plain_name)]
        add(f"  expected[{chain}][{position}] = {reference_path(name, 'IQ')};")
    for spare in spares:
        chain, position = place[spare]
        add(f"  expected[{chain}][{position}] = pulsed[{CLOCKS.index(chain_clock[chain])}] ? 1'b0 : load[{chain}][{position}];")
    add("endtask")
    add("")
    add("task automatic read_gates();")
    for index, (name, clock, behind) in enumerate(gates):
        add(f"  gate_enable[{index}] = {reference_path(name, 'GATE')};")
    add("endtask")
    with open(os.path.join(args.output, "capture_design.svh"), "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"capture_setup: {sum(lengths)} chain flops, {len(flops)} reference flops, {len(spares)} spares "
          f"expected at 0, {len(mapped)} taken, {len(masked)} masked, {len(gates)} gates on scan_en, "
          f"{sum(found is not None for subject, clock, what, found in targets)} of {len(targets)} targeted loads found, "
          f"{solved} flop values given to the solver, {len(constant)} flops behind the gates take one value only")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, KeyError) as error:
        print(f"capture_setup: {error!r}")
        sys.exit(1)
