import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


class NetlistError(Exception):
    pass


def cell_pins(*paths):
    """Pin directions of each cell module in Verilog model files."""
    cells = {}
    name = None
    for line in (line for path in paths for line in open(path)):
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            name = words[1].split("(")[0]
            cells[name] = {}
        elif words[0] == "endmodule":
            name = None
        elif name and words[0] in ("input", "output", "inout"):
            for pin in words[1:]:
                if not pin.startswith("[") and pin not in ("logic", "wire", "reg"):
                    cells[name][pin] = words[0]
    return cells


class Netlist:
    """A flat structural netlist: ports, declared vectors and instances with their pin nets."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.order = []
        self._parse(open(path).read())

    def _tokens(self, text):
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{self.path}: unparsed text at offset {position}")
            position = match.end()
            escaped, word, constant, number, symbol = match.groups()
            if escaped:
                yield "id", escaped
            elif word:
                yield "id", word
            elif constant:
                yield "const", constant
            elif number:
                yield "num", number
            else:
                yield "sym", symbol
        if text[position:].strip():
            raise NetlistError(f"{self.path}: unparsed text at offset {position}")

    def _parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = list(self._tokens(text))
        self.tokens = tokens
        index = 0
        statement = []
        modules = 0
        for kind, value in tokens:
            statement.append((kind, value))
            if kind == "sym" and value == ";":
                self._statement(statement)
                statement = []
            elif kind == "id" and value == "endmodule" and len(statement) == 1:
                statement = []
                modules += 1
        if statement:
            raise NetlistError(f"{self.path}: statement without end: {statement[:6]}")
        if modules != 1 or self.name is None:
            raise NetlistError(f"{self.path}: expected one module, found {modules}")
        del self.tokens

    def _range(self, statement, index):
        if statement[index] != ("sym", "["):
            return None, index
        msb = int(statement[index + 1][1])
        lsb = int(statement[index + 3][1])
        if statement[index + 2] != ("sym", ":") or statement[index + 4] != ("sym", "]"):
            raise NetlistError(f"{self.path}: bad range in {statement[:8]}")
        return (msb, lsb), index + 5

    def _statement(self, statement):
        head = statement[0][1]
        if head == "module":
            self.name = statement[1][1]
            return
        if head in ("input", "output", "inout", "wire"):
            bits, index = self._range(statement, 1)
            names = [value for kind, value in statement[index:] if kind == "id"]
            if not names:
                raise NetlistError(f"{self.path}: declaration without a name: {statement[:6]}")
            for name in names:
                if bits:
                    self.vectors[name] = bits
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            raise NetlistError(f"{self.path}: assign statements are not expected: {statement[:8]}")
        if len(statement) < 4 or statement[0][0] != "id" or statement[1][0] != "id" or statement[2] != ("sym", "("):
            raise NetlistError(f"{self.path}: unparsed statement: {' '.join(v for k, v in statement[:8])}")
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        index = 3
        while statement[index] != ("sym", ")"):
            if statement[index] == ("sym", ","):
                index += 1
                continue
            if statement[index] != ("sym", ".") or statement[index + 1][0] != "id" or statement[index + 2] != ("sym", "("):
                raise NetlistError(f"{self.path}: instance {name}: unparsed connection at {statement[index:index + 4]}")
            pin = statement[index + 1][1]
            nets, index = self._expression(statement, index + 3, name)
            if statement[index] != ("sym", ")"):
                raise NetlistError(f"{self.path}: instance {name}: pin {pin} not closed")
            pins[pin] = nets
            index += 1
        if statement[index + 1:] != [("sym", ";")]:
            raise NetlistError(f"{self.path}: instance {name}: text after the connections")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)
        self.order.append(name)

    def _expression(self, statement, index, instance):
        """Bit nets of one connection, most significant first; None stands for a constant."""
        kind, value = statement[index]
        if kind == "sym" and value == ")":
            return [], index
        if kind == "sym" and value == "{":
            nets = []
            index += 1
            while True:
                part, index = self._expression(statement, index, instance)
                nets += part
                if statement[index] == ("sym", ","):
                    index += 1
                elif statement[index] == ("sym", "}"):
                    return nets, index + 1
                else:
                    raise NetlistError(f"{self.path}: instance {instance}: bad concatenation")
        if kind == "const":
            width = int(value.split("'")[0])
            return [None] * width, index + 1
        if kind != "id":
            raise NetlistError(f"{self.path}: instance {instance}: unparsed connection {value}")
        name = value
        if statement[index + 1] == ("sym", "["):
            if statement[index + 3] != ("sym", "]"):
                raise NetlistError(f"{self.path}: instance {instance}: part select on {name}")
            return [f"{name}[{statement[index + 2][1]}]"], index + 4
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 1
        return [name], index + 1

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def connectivity(self, pins_of_cell):
        """Driver (instance, pin) and loads [(instance, pin)] of every net."""
        drivers = {}
        loads = {}
        for name in self.order:
            cell, pins = self.instances[name]
            directions = pins_of_cell.get(cell)
            if directions is None:
                raise NetlistError(f"{self.path}: no model of cell {cell} ({name})")
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{self.path}: cell {cell} has no pin {pin} ({name})")
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    if direction == "output":
                        if net in drivers:
                            raise NetlistError(f"{self.path}: net {net} has two drivers")
                        drivers[net] = (name, pin, bit)
                    else:
                        loads.setdefault(net, []).append((name, pin, bit))
        return drivers, loads


def plain(name):
    """An instance name without the escape of the Verilog text."""
    return name[1:] if name.startswith("\\") else name


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def is_flop(cell):
    return re.match(r"sg13g2_s?df\w+$", cell) is not None


def cell_functions(path):
    """Combinational cells of a Liberty-derived model file as Python functions on bit-parallel integers."""
    functions = {}
    for match in re.finditer(r"^module (\w+)\((.*?)\);(.*?)^endmodule", open(path).read(), re.S | re.M):
        name, body = match.group(1), match.group(3)
        if "always" in body or "?" in body:
            continue
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        assigns = dict(re.findall(r"^\s*assign (\w+) = (.*?);", body, re.M))
        ordered = []
        done = set(inputs)
        while len(ordered) < len(assigns):
            ready = [target for target, text in assigns.items() if target not in done
                     and set(re.findall(r"(?<!')\b[A-Za-z_]\w*", text)) <= done]
            if not ready:
                raise NetlistError(f"{path}: cell {name} has no order of evaluation")
            for target in ready:
                ordered.append(target)
                done.add(target)
        lines = [f"def {name}({''.join('p_' + pin + ', ' for pin in inputs)}mask):"]
        for target in ordered:
            text = re.sub(r"1'[hb]([01])", lambda bit: " ONE " if bit.group(1) == "1" else " 0 ", assigns[target])
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"p_\1", text).replace("p_ONE", "mask")
            lines.append(f"    p_{target} = ({text}) & mask")
        lines.append(f"    return {{{', '.join(repr(pin) + ': p_' + pin for pin in outputs)}}}")
        scope = {}
        exec("\n".join(lines), scope)
        functions[name] = (inputs, scope[name])
    return functions
