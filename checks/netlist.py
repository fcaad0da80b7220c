import gzip
import re
from dataclasses import dataclass, field

from common import KIT_LIB, CannotRun, need_file

# LIBERTY

@dataclass
class CellKind:
    name: str
    role: str = "logic"  # flop, latch, clock_gate, buffer, inverter, logic
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    clock_pins: list = field(default_factory=list)
    functions: dict = field(default_factory=dict)


def kit_liberty_files(groups=("INVBUF", "SEQ"), corner="TT"):
    files = []
    for group in groups:
        found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{group}_*VT_{corner}_nldm_*.lib*"))
        found = [path for path in found if "FAKE" not in path.name]
        if not found:
            raise CannotRun(f"no Liberty file of the group {group} at {corner} in {KIT_LIB}")
        files.extend(found)
    return files


def read_liberty_kinds(paths, kinds=None):
    """Reads from Liberty each cell's pins, functions and sequential role (not its timing)."""
    kinds = {} if kinds is None else kinds
    for path in paths:
        path = need_file(path, "Liberty")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            start = match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            kind = CellKind(match.group(1))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                stop = re.search(r"\bpin\s*\(|\btiming\s*\(|\binternal_power\s*\(", pin_body)
                head = pin_body[:stop.start()] if stop else pin_body
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                direction = direction.group(1) if direction else ""
                if direction == "output":
                    kind.outputs.append(pin.group(1))
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                    if function:
                        kind.functions[pin.group(1)] = function.group(1).replace(" ", "")
                elif direction == "input":
                    kind.inputs.append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*\"?true", head):
                        kind.clock_pins.append(pin.group(1))
            if "clock_gating_integrated_cell" in body:
                kind.role = "clock_gate"
            elif re.search(r"\bff\s*\(", body):
                kind.role = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind.role = "latch"
            elif len(kind.inputs) == 1 and len(kind.outputs) == 1:
                function = kind.functions.get(kind.outputs[0], "").strip("()")
                if function == kind.inputs[0]:
                    kind.role = "buffer"
                elif function in ("!" + kind.inputs[0], kind.inputs[0] + "'"):
                    kind.role = "inverter"
            kinds[kind.name] = kind
    return kinds


# VERILOG

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return _TOKEN.findall(text)


def _name(token):
    """An escaped identifier loses its backslash; plain names stay as they are."""
    return token[1:] if token.startswith("\\") else token


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    ranges: dict = field(default_factory=dict)  # signal: (msb, lsb)
    directions: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)  # (left bits, right bits)
    instances: list = field(default_factory=list)  # (master, name, {pin: [bits]} or [[bits]] by order)


def read_verilog(paths):
    modules = {}
    for path in paths:
        tokens = _tokens(need_file(path, "netlist").read_text())
        _parse_modules(tokens, modules, path)
    return modules


class _Cursor:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CannotRun(f"{self.path} ends early")
        if expected is not None and token != expected:
            raise CannotRun(f"{self.path}: expected '{expected}' but read '{token}' near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, token):
        while self.peek() is not None and self.peek() != token:
            self.index += 1
        self.take(token)


def _parse_modules(tokens, modules, path):
    cursor = _Cursor(tokens, path)
    while cursor.peek() is not None:
        if cursor.take() != "module":
            continue
        module = Module(_name(cursor.take()))
        if cursor.peek() == "#":
            cursor.skip_to(")")
        if cursor.peek() == "(":
            cursor.take("(")
            depth = 1
            while depth:
                token = cursor.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token in ("input", "output", "inout"):
                    direction = token
                    bounds = None
                    if cursor.peek() in ("wire", "reg", "logic"):
                        cursor.take()
                    if cursor.peek() == "[":
                        bounds = _range(cursor)
                    name = _name(cursor.take())
                    module.ports.append(name)
                    module.directions[name] = direction
                    if bounds:
                        module.ranges[name] = bounds
                elif token != "," and depth == 1 and re.match(r"[\\A-Za-z_]", token):
                    module.ports.append(_name(token))
        cursor.take(";")
        _parse_body(cursor, module)
        modules[module.name] = module


def _range(cursor):
    cursor.take("[")
    msb = int(cursor.take())
    cursor.take(":")
    lsb = int(cursor.take())
    cursor.take("]")
    return (msb, lsb)


def _parse_body(cursor, module):
    while True:
        token = cursor.take()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
            bounds = None
            while cursor.peek() in ("wire", "reg", "logic", "signed"):
                cursor.take()
            if cursor.peek() == "[":
                bounds = _range(cursor)
            while True:
                name = _name(cursor.take())
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                    if name not in module.ports:
                        module.ports.append(name)
                if bounds:
                    module.ranges[name] = bounds
                if token == "supply0":
                    module.assigns.append(([name], ["1'b0"]))
                if token == "supply1":
                    module.assigns.append(([name], ["1'b1"]))
                separator = cursor.take()
                if separator == "=":
                    cursor.skip_to(";")
                    break
                if separator == ";":
                    break
        elif token == "assign":
            left = _expression(cursor, module)
            cursor.take("=")
            right = _expression(cursor, module)
            cursor.take(";")
            module.assigns.append((left, right))
        elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
            cursor.skip_to(";")
        else:
            master = _name(token)
            if cursor.peek() == "#":
                cursor.take("#")
                cursor.take("(")
                depth = 1
                while depth:
                    inner = cursor.take()
                    depth += {"(": 1, ")": -1}.get(inner, 0)
            name = _name(cursor.take())
            if cursor.peek() == "[":
                _range(cursor)
            cursor.take("(")
            connections = {}
            ordered = []
            if cursor.peek() == ")":
                cursor.take(")")
            while cursor.peek() != ")" and cursor.peek() != ";":
                if cursor.peek() == ".":
                    cursor.take(".")
                    pin = _name(cursor.take())
                    cursor.take("(")
                    connections[pin] = [] if cursor.peek() == ")" else _expression(cursor, module)
                    cursor.take(")")
                else:
                    ordered.append(_expression(cursor, module))
                if cursor.peek() == ",":
                    cursor.take(",")
            if cursor.peek() == ")":
                cursor.take(")")
            cursor.take(";")
            module.instances.append((master, name, connections or ordered))


def _expression(cursor, module):
    """Bits of a connection expression, most significant first; constants become 1'b0 and 1'b1."""
    token = cursor.peek()
    if token == "{":
        cursor.take("{")
        bits = []
        while True:
            bits.extend(_expression(cursor, module))
            separator = cursor.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise CannotRun(f"{cursor.path}: unexpected '{separator}' in a concatenation")
    token = cursor.take()
    constant = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", token)
    if constant:
        width = int(constant.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    if re.match(r"\d+$", token):
        value = int(token)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(32))]
    name = token if token.startswith("\\") else _name(token)
    if cursor.peek() == "[" and not token.startswith("\\"):
        cursor.take("[")
        msb = int(cursor.take())
        if cursor.peek() == ":":
            cursor.take(":")
            lsb = int(cursor.take())
            cursor.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        cursor.take("]")
        return [f"{name}[{msb}]"]
    if token.startswith("\\") and cursor.peek() == "[":
        cursor.take("[")
        msb = int(cursor.take())
        cursor.take("]")
        return [f"{name}[{msb}]"]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


# FLAT VIEW

@dataclass
class Cell:
    name: str
    master: str
    pins: dict  # pin: net index


@dataclass
class Flat:
    cells: list = field(default_factory=list)
    ports: dict = field(default_factory=dict)  # port bit: net index
    directions: dict = field(default_factory=dict)  # port bit: direction
    net_names: dict = field(default_factory=dict)  # net index: a name
    constants: dict = field(default_factory=dict)  # "1'b0": net index


class _Nets:
    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def _bits_of(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def flatten(modules, top, leaf_pins):
    """Joins the hierarchy below top into one net list. leaf_pins gives each leaf cell's pin names."""
    if top not in modules:
        raise CannotRun(f"the netlist has no module {top}")
    nets = _Nets()
    flat = Flat()
    constants = {value: nets.new() for value in ("1'b0", "1'b1", "1'bx")}
    raw_cells = []

    def walk(module, prefix, bound):
        local = dict(bound)

        def net_of(bit):
            if bit in constants:
                return constants[bit]
            if bit not in local:
                local[bit] = nets.new()
            return local[bit]

        for left, right in module.assigns:
            for first, second in zip(reversed(left), reversed(right)):
                nets.join(net_of(first), net_of(second))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                child_bound = {}
                if isinstance(connections, list):
                    connections = dict(zip(child.ports, connections))
                for port, bits in connections.items():
                    port_bits = _bits_of(child, port)
                    for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                        child_bound[port_bit] = net_of(bit)
                walk(child, path + "/", child_bound)
            else:
                if isinstance(connections, list):
                    if master not in leaf_pins:
                        raise CannotRun(f"the cell {master} of {path} is connected by order and its pins are unknown")
                    connections = dict(zip(leaf_pins[master], connections))
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = net_of(bits[0])
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{offset}]"] = net_of(bit)
                raw_cells.append(Cell(path, master, pins))
        return local

    top_module = modules[top]
    top_nets = {}
    for port in top_module.ports:
        for bit in _bits_of(top_module, port):
            top_nets[bit] = nets.new()
            flat.directions[bit] = top_module.directions.get(port, "")
    local = walk(top_module, "", top_nets)
    for cell in raw_cells:
        cell.pins = {pin: nets.find(index) for pin, index in cell.pins.items()}
        flat.cells.append(cell)
    flat.ports = {bit: nets.find(index) for bit, index in top_nets.items()}
    flat.constants = {value: nets.find(index) for value, index in constants.items()}
    for bit, index in local.items():
        flat.net_names.setdefault(nets.find(index), bit)
    for bit, index in flat.ports.items():
        flat.net_names[index] = bit
    return flat


def drivers_and_loads(flat, directions):
    """Maps each net to its driving (cell, pin) and its loads. directions: master -> {pin: direction}."""
    drivers = {}
    loads = {}
    for cell in flat.cells:
        pin_directions = directions.get(cell.master)
        if pin_directions is None:
            raise CannotRun(f"the cell {cell.master} of {cell.name} is in no LEF or Liberty file that was read")
        for pin, net in cell.pins.items():
            base = pin.split("[")[0]
            direction = pin_directions.get(pin, pin_directions.get(base, "")).upper()
            if direction.startswith("OUTPUT"):
                drivers.setdefault(net, []).append((cell, pin))
            elif direction.startswith("INPUT") or direction.startswith("INOUT"):
                loads.setdefault(net, []).append((cell, pin))
    return drivers, loads


def top_of(modules):
    """The module that no other module instantiates."""
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}; name it with --top")
    return tops[0]


# KIT VIEWS

def load_netlist(paths, top=None):
    from layout import kit_lef_files, read_lef
    technology = read_lef(kit_lef_files())
    kinds = read_liberty_kinds(kit_liberty_files())
    modules = read_verilog(paths)
    top = top or top_of(modules)
    leaf_pins = {name: list(master.pins) for name, master in technology.masters.items()}
    flat = flatten(modules, top, leaf_pins)
    directions = {name: master.pins for name, master in technology.masters.items()}
    return technology, kinds, flat, directions
