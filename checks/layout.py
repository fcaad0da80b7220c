import gzip
from dataclasses import dataclass, field
from pathlib import Path

from common import KIT_LEF, MACROS, CannotRun, need_file

# LEF

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name: direction
    pin_rects: dict = field(default_factory=dict)  # name: [(layer, x0, y0, x1, y1)]
    pin_use: dict = field(default_factory=dict)

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or self.kind.startswith("ENDCAP")


@dataclass
class Technology:
    routing_layers: list = field(default_factory=list)
    layer_width: dict = field(default_factory=dict)
    via_layers: dict = field(default_factory=dict)  # via name: set of layer names
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)  # name: (width, height)


def kit_lef_files():
    technology = sorted(KIT_LEF.glob("asap7_tech_*.lef"))
    cells = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_*.lef"))
    macros = [KIT_LEF / f"{name}.lef" for name in MACROS]
    files = technology + cells + macros
    if not technology or not cells:
        raise CannotRun(f"the kit's LEF files are missing in {KIT_LEF}")
    for path in files:
        need_file(path, "kit LEF")
    return files


def read_lef(paths, technology=None):
    technology = technology or Technology()
    for path in paths:
        _read_lef_text(Path(path).read_text(), technology)
    return technology


def _read_lef_text(text, technology):
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            while index < len(lines) and lines[index].split()[:1] != ["END"]:
                index += 1
            index += 1
        elif words[0] in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
            while index < len(lines) and lines[index].split()[:2] != ["END", words[1]]:
                index += 1
            index += 1
        elif words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["TYPE"] and inner[1] == "ROUTING" and name not in technology.routing_layers:
                    technology.routing_layers.append(name)
                if inner[:1] == ["WIDTH"] and name not in technology.layer_width and len(inner) >= 2:
                    technology.layer_width[name] = float(inner[1])
        elif words[0] == "SITE" and len(words) == 2:
            name = words[1]
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["SIZE"]:
                    technology.sites[name] = (float(inner[1]), float(inner[3]))
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            layers = set()
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["LAYER"]:
                    layers.add(inner[1])
            technology.via_layers[name] = layers
        elif words[0] == "MACRO" and len(words) >= 2:
            master = Master(words[1])
            pin = None
            layer = None
            in_obstruction = False
            while index < len(lines):
                inner = lines[index].replace(";", " ; ").split()
                index += 1
                if not inner:
                    continue
                if inner[:2] == ["END", master.name]:
                    break
                if inner[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in inner[1:] if word != ";")
                elif inner[0] == "SIZE" and pin is None:
                    master.width, master.height = float(inner[1]), float(inner[3])
                elif inner[0] == "PIN":
                    pin = inner[1]
                    master.pins[pin] = "INPUT"
                    master.pin_rects[pin] = []
                elif inner[0] == "DIRECTION" and pin:
                    master.pins[pin] = inner[1]
                elif inner[0] == "USE" and pin:
                    master.pin_use[pin] = inner[1]
                elif inner[0] == "LAYER":
                    layer = inner[1]
                elif inner[0] == "RECT" and pin and not in_obstruction:
                    master.pin_rects[pin].append((layer, *map(float, inner[1:5])))
                elif inner[0] == "OBS":
                    in_obstruction = True
                    pin = None
                elif inner[0] == "END" and pin and len(inner) > 1 and inner[1] == pin:
                    pin = None
                elif inner[:1] == ["END"] and in_obstruction and len(inner) == 1:
                    in_obstruction = False
            technology.masters[master.name] = master


# DEF

@dataclass
class Component:
    name: str
    master: str
    x: int = 0
    y: int = 0
    orient: str = "N"
    status: str = ""
    halo: tuple = None  # left, bottom, right, top in database units


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = ""
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1), absolute
    placed: bool = False


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)  # (instance or "PIN", pin)
    use: str = "SIGNAL"
    wires: list = field(default_factory=list)  # (layer, x0, y0, x1, y1)
    vias: list = field(default_factory=list)  # (via, x, y)


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = None
    die_points: list = field(default_factory=list)
    rows: list = field(default_factory=list)  # (x0, y0, x1, y1)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)  # (kind, x0, y0, x1, y1)
    layer_blockages: dict = field(default_factory=dict)  # layer: [(x0, y0, x1, y1)]
    nets: dict = field(default_factory=dict)
    via_layers: dict = field(default_factory=dict)
    sections: set = field(default_factory=set)


ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def transform(orient, x, y):
    """Maps a point by a DEF orientation about the origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def _open(path):
    path = need_file(path, "DEF")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def _statements(lines_iter, end):
    """Yields the statements of one DEF section as word lists, up to END name."""
    buffer = []
    for line in lines_iter:
        stripped = line.strip()
        if stripped.startswith("END " + end) or stripped == "END " + end:
            if buffer:
                raise CannotRun(f"unterminated statement in the {end} section: {' '.join(buffer[:6])}")
            return
        buffer.extend(stripped.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split())
        if ";" not in stripped:
            continue
        while ";" in buffer:
            cut = buffer.index(";")
            statement, buffer = buffer[:cut], buffer[cut + 1:]
            if statement:
                yield statement
    raise CannotRun(f"the DEF ends inside its {end} section")


def _points(words, start):
    """Reads '( x y )' groups from words[start:], with '*' for a repeated coordinate."""
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        points.append(words[index + 1:close])
        index = close + 1
    return points, index


def read_def(path, want_wires=True):
    design = Design()
    with _open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                _read_die(line, design)
            elif key == "ROW":
                _read_row(words, design)
            elif key == "VIAS":
                design.sections.add("VIAS")
                for statement in _statements(lines, "VIAS"):
                    _read_via(statement, design)
            elif key == "COMPONENTS":
                design.sections.add("COMPONENTS")
                for statement in _statements(lines, "COMPONENTS"):
                    _read_component(statement, design)
            elif key == "PINS":
                design.sections.add("PINS")
                for statement in _statements(lines, "PINS"):
                    _read_pin(statement, design)
            elif key == "BLOCKAGES":
                design.sections.add("BLOCKAGES")
                for statement in _statements(lines, "BLOCKAGES"):
                    _read_blockage(statement, design)
            elif key == "NETS":
                design.sections.add("NETS")
                for statement in _statements(lines, "NETS"):
                    _read_net(statement, design, want_wires)
            elif key == "SPECIALNETS":
                design.sections.add("SPECIALNETS")
                for statement in _statements(lines, "SPECIALNETS"):
                    _read_special_net(statement, design, want_wires)
    if design.die is None:
        raise CannotRun(f"{path} has no DIEAREA")
    if "COMPONENTS" not in design.sections:
        raise CannotRun(f"{path} has no COMPONENTS section")
    return design


def read_def_slot(path):
    """The die, rows, pins and blockages of a DEF, which fix its slot, without reading its cells and wires."""
    design = Design()
    with _open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                _read_die(line, design)
            elif key == "ROW":
                _read_row(words, design)
            elif key == "PINS":
                design.sections.add("PINS")
                for statement in _statements(lines, "PINS"):
                    _read_pin(statement, design)
            elif key == "BLOCKAGES":
                design.sections.add("BLOCKAGES")
                for statement in _statements(lines, "BLOCKAGES"):
                    _read_blockage(statement, design)
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "GROUPS", "FILLS", "REGIONS") and len(words) > 1:
                for skipped in lines:
                    if skipped.split()[:2] == ["END", key]:
                        break
                else:
                    raise CannotRun(f"{path} ends inside its {key} section")
    if design.die is None:
        raise CannotRun(f"{path} has no DIEAREA")
    if "PINS" not in design.sections:
        raise CannotRun(f"{path} has no PINS section")
    return design


def _read_die(line, design):
    points, _ = _points(line.replace("(", " ( ").replace(")", " ) ").split(), 1)
    coordinates = [(int(p[0]), int(p[1])) for p in points]
    design.die_points = coordinates
    xs = [p[0] for p in coordinates]
    ys = [p[1] for p in coordinates]
    design.die = (min(xs), min(ys), max(xs), max(ys))


def _read_row(words, design):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
    except (IndexError, ValueError):
        raise CannotRun(f"unreadable ROW line: {' '.join(words)}")
    design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))


def _read_via(words, design):
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and index > 0:
            layers.add(words[index + 1])
    design.via_layers[words[1]] = layers


def _read_component(words, design):
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x, component.y = int(words[index + 2]), int(words[index + 3])
            component.orient = words[index + 5]
            index += 6
            continue
        if word == "HALO":
            offset = index + 1
            if words[offset] == "SOFT":
                offset += 1
            component.halo = tuple(int(value) for value in words[offset:offset + 4])
        index += 1
    design.components[component.name] = component


def _read_pin(words, design):
    pin = Pin(words[1])
    ports = []
    current = {"shapes": [], "at": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin.net = words[index + 1]
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "PORT":
            if current["shapes"] or current["at"]:
                ports.append(current)
            current = {"shapes": [], "at": None}
        elif word == "LAYER":
            layer = words[index + 1]
            points, after = _points(words, index + 2)
            if words[index + 2] == "MASK" or words[index + 2] == "SPACING" or words[index + 2] == "DESIGNRULEWIDTH":
                points, after = _points(words, index + 4)
            if len(points) == 2:
                (x0, y0), (x1, y1) = [(int(p[0]), int(p[1])) for p in points]
                current["shapes"].append((layer, x0, y0, x1, y1))
            index = after
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            current["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
            continue
        index += 1
    ports.append(current)
    for port in ports:
        if not port["at"]:
            continue
        pin.placed = True
        origin_x, origin_y, orient = port["at"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = transform(orient, x0, y0)
            bx, by = transform(orient, x1, y1)
            pin.shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                               origin_x + max(ax, bx), origin_y + max(ay, by)))
    design.pins[pin.name] = pin


def _read_blockage(words, design):
    kind = None
    layer = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "PLACEMENT":
            kind = "hard"
        elif word == "LAYER":
            layer = words[index + 1]
            index += 1
        elif word in ("SOFT",) and kind:
            kind = "soft"
        elif word == "PARTIAL" and kind:
            kind = "partial"
        elif word == "RECT":
            points, after = _points(words, index + 1)
            (x0, y0), (x1, y1) = [(int(p[0]), int(p[1])) for p in points]
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if layer:
                design.layer_blockages.setdefault(layer, []).append(rect)
            else:
                design.placement_blockages.append((kind or "hard", *rect))
            index = after
            continue
        elif word == "POLYGON":
            points, after = _points(words, index + 1)
            xs = [int(p[0]) for p in points]
            ys = [int(p[1]) for p in points]
            raise CannotRun(f"a polygon blockage near ({min(xs)}, {min(ys)}) is not read by this check")
        index += 1


_NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET",
                 "XTALK", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "PROPERTY", "MUSTJOIN", "VOLTAGE"}


def _read_net(words, design, want_wires):
    net = Net(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        inside = words[index + 1:close]
        if len(inside) >= 2:
            net.connections.append((inside[0], inside[1]))
        index = close + 1
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                net.use = words[index + 2]
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = _read_routing(words, index + 2, net, design, want_wires)
                continue
        index += 1
    design.nets[net.name] = net


def _read_special_net(words, design, want_wires):
    net = Net(words[1], use="")
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "USE":
            net.use = words[index + 2]
        index += 1
    net.use = "SPECIAL_" + (net.use or "SIGNAL")
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index = _read_special_routing(words, index + 2 + (words[index + 1] == "SHIELD"), net, want_wires)
            continue
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "RECT" and want_wires:
            points, after = _points(words, index + 3)
            (x0, y0), (x1, y1) = [(int(p[0]), int(p[1])) for p in points[:2]]
            net.wires.append((words[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = after
            continue
        index += 1
    design.nets["special:" + net.name] = net


def _read_routing(words, index, net, design, want_wires):
    """Reads one ROUTED statement: layer, points, vias and patches, with NEW between paths."""
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            return index
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            layer = word
            index += 1
            continue
        if word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if word == "TAPER" else 2
            continue
        if word == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            x = int(inside[0]) if inside[0] != "*" else last[0]
            y = int(inside[1]) if inside[1] != "*" else last[1]
            extension = int(inside[2]) if len(inside) > 2 and inside[2] != "*" else None
            if want_wires and last is not None and (x, y) != last[:2]:
                half = int(design_width(design, layer) / 2)
                ext = half if extension is None else extension
                x0, x1 = min(x, last[0]), max(x, last[0])
                y0, y1 = min(y, last[1]), max(y, last[1])
                if x0 == x1:
                    net.wires.append((layer, x0 - half, y0 - ext, x1 + half, y1 + ext))
                else:
                    net.wires.append((layer, x0 - ext, y0 - half, x1 + ext, y1 + half))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            values = [int(value) for value in words[index + 2:close]]
            if want_wires and last is not None and len(values) == 4:
                net.wires.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            inside = words[index + 2:close]
            x = int(inside[0]) if inside[0] != "*" else last[0]
            y = int(inside[1]) if inside[1] != "*" else last[1]
            last = (x, y)
            index = close + 1
            continue
        if last is not None and want_wires:
            net.vias.append((word, last[0], last[1], layer))
        index += 1
    return index


def _read_special_routing(words, index, net, want_wires):
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
            continue
        if word == "+":
            return index
        if word == "NEW":
            layer, width, last = words[index + 1], int(words[index + 2]), None
            index += 3
            continue
        if layer is None:
            layer, width = word, int(words[index + 1])
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            x = int(inside[0]) if inside[0] != "*" else last[0]
            y = int(inside[1]) if inside[1] != "*" else last[1]
            if want_wires and last is not None:
                half = width // 2
                net.wires.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                  max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
            index = close + 1
            continue
        if word == "DO":
            index += 7
            continue
        if last is not None and want_wires:
            net.vias.append((word, last[0], last[1], layer))
        index += 1
    return index


_WIDTHS = {}


def design_width(design, layer):
    """Default wire width of a layer in database units, set from the technology before reading."""
    return _WIDTHS.get(layer, 0)


def set_wire_widths(technology, units):
    _WIDTHS.clear()
    for layer, width in technology.layer_width.items():
        _WIDTHS[layer] = round(width * units)


def component_box(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# AREA

def union_area(rects):
    """Area of the union of axis-aligned rectangles, by sweeping over x."""
    rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
    if not rects:
        return 0
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        current_start = current_end = None
        for start, end in spans:
            if current_end is None or start > current_end:
                if current_end is not None:
                    covered += current_end - current_start
                current_start, current_end = start, end
            else:
                current_end = max(current_end, end)
        if current_end is not None:
            covered += current_end - current_start
        area += covered * (right - left)
    return area


def clip(rect, window):
    x0, y0 = max(rect[0], window[0]), max(rect[1], window[1])
    x1, y1 = min(rect[2], window[2]), min(rect[3], window[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def uncovered_area(window, rects):
    """Area of the window that the rectangles leave uncovered."""
    pieces = [piece for piece in (clip(rect, window) for rect in rects) if piece]
    total = (window[2] - window[0]) * (window[3] - window[1])
    return total - union_area(pieces)
