#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
from collections import Counter, defaultdict
from pathlib import Path

from common import CannotRun, need_file, read_make_settings, run_main, setting_words
from layout import (clip, component_box, kit_lef_files, read_def, read_def_slot, read_lef, set_wire_widths,
                    union_area, uncovered_area)
from netlist import kit_liberty_files, read_liberty_kinds

NOTCH_X = 0.6  # notch starts at 0.6 W and 0.55 H, from the specification's floorplan
NOTCH_Y = 0.55
NOTCH_TOLERANCE = 0.01  # share of W or H by which the drawn notch may miss the nominal corner
PIN_TOLERANCE_UM = 0.5
# Metal may lie this far inside the notch's inner edges, where the flow keeps the edge rails and straps whole,
# so the routing blockages are judged from there on.
EDGE_BAND_UM = 0.1
TARGET_PCT = 62.0  # the specification's utilization of the L, for the synthesized cells and macros
TARGET_WINDOW_PCT = 1.0
PLACED_LIMIT_PCT = 65.0  # the target plus 3 points for repair growth before the clock tree
LEG_LIMIT_PCT = 62.0  # the specification's budget for each leg's free area
TOP_SIGNAL_LAYER = "M7"
CHAINS = 16
AXI_CHAINS = (14, 15)
CLOCK_AND_RESET = ("clk", "rst_n", "axi_clk", "axi_rst_n")  # free sides, outside the AXI interface
SYNC_PATTERN = os.environ.get("SYNC_PATTERN", "*reset_sync*")  # instance names of the reset synchronizers
HISTORY = "fakeram_256x128"
CALIBRATION = "fakeram7_256x32"
PROFILE = "fakeram7_64x256"
TRACKER = "fakeram7_128x64"
MACRO_COUNTS = {HISTORY: 16, CALIBRATION: 2, PROFILE: 1, TRACKER: 2}
PARTS = ("notch", "utilization", "keepouts", "pins", "macros", "layers", "scan")

# WIDE-MEMORY DERIVATIVE
# A layout that holds the 256x256 history banks or the register files is release 1.6, which keeps release
# 1.2's die, notch and pins exactly, so it is held to release 1.2's DEF. The specification gives no places
# for its memories yet, so their legs and the history columns are reported and not judged.
WIDE_HISTORY = "fakeram7_256x256"
REGISTER_FILE = "fakeregfile_128x64"
WIDE_COUNTS = {WIDE_HISTORY: 8, CALIBRATION: 2, PROFILE: 1, REGISTER_FILE: 2}

# RECTANGULAR SLOT
# The derivative's slot has no notch, so its outline part takes the notch part's place. Its budget is the
# whole core box, and the regions that the floorplan script writes (bank blocks, logic column, strip under
# the banks) are reported without a budget of their own.
RECT_PARTS = ("outline", "utilization", "keepouts", "pins", "macros", "layers", "scan")
SLOT_HEIGHT_UM = 207.0
RECT_NORTH_PREFIXES = ("est_",)
RECT_SOUTH_PREFIXES = ("rpt_", "axi_", "scan_")
RECT_SOUTH_NAMES = ("clk", "rst_n", "test_mode")
REGIONS = ("banks", "logic", "strip")
# Macro placement moves a macro onto the 48 nm grid above the slot it was given, so a macro may stand out of
# its region by up to that much.
MACRO_SNAP_UM = 0.048
REGION_TITLES = {"banks": "the bank blocks", "logic": "the logic column", "strip": "the strip under the banks",
                 "outside": "no region of the core"}


class Floorplan:
    """The die, the notch as drawn and the parts of the L, all in database units."""

    def __init__(self, design, technology, settings):
        self.design = design
        self.technology = technology
        self.settings = settings
        self.units = design.units
        self.die = design.die
        x0, y0, x1, y1 = self.die
        self.width = x1 - x0
        self.height = y1 - y0
        self.nominal = (x0 + round(NOTCH_X * self.width), y0 + round(NOTCH_Y * self.height))
        self.notch = (*self.nominal, x1, y1)
        self.masters = {}
        for component in design.components.values():
            master = technology.masters.get(component.master)
            if master is None:
                raise CannotRun(f"the master {component.master} of {component.name} is in no LEF that was read")
            self.masters[component.name] = master
        self.core = self._core()
        self.wide = any(c.master in (WIDE_HISTORY, REGISTER_FILE) for c in design.components.values())
        self.release = None

    def um(self, value):
        return value / self.units

    def _core(self, design=None):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in (design or self.design).rows:
            if site not in self.technology.sites:
                raise CannotRun(f"the row site {site} is in no LEF that was read")
            site_width, site_height = (round(size * self.units) for size in self.technology.sites[site])
            boxes.append((x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
        if not boxes:
            raise CannotRun("the DEF has no rows, so the core area is unknown")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def box(self, name):
        return component_box(self.design.components[name], self.masters[name], self.units)

    def legs(self):
        x0, y0, x1, y1 = self.core
        notch_x, notch_y = self.notch[:2]
        west = (x0, y0, min(notch_x, x1), y1)
        east = (notch_x, y0, x1, min(notch_y, y1))
        return {"west": west, "east": east}

    def leg_of(self, box):
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if centre_x < self.notch[0]:
            return "west"
        if centre_y < self.notch[1]:
            return "east"
        return "notch"

    def describe(self, box):
        return f"the {self.leg_of(box)} leg"

    def each(self, kind):
        for name, component in self.design.components.items():
            master = self.masters[name]
            if kind == "macro" and master.is_macro:
                yield component, master
            elif kind == "physical" and not master.is_macro and master.is_physical:
                yield component, master
            elif kind == "cell" and not master.is_macro and not master.is_physical:
                yield component, master


class RectFloorplan(Floorplan):
    """The rectangular slot: the die and core as drawn, with the regions that the floorplan script wrote."""

    def __init__(self, design, technology, settings, geometry):
        super().__init__(design, technology, settings)
        self.notch = None
        self.wide = False
        self.geometry = geometry
        self.die_box = self.geometry_box("die_box")
        self.core_box = self.geometry_box("core_box")
        blocks = geometry.get("bank_blocks")
        if not isinstance(blocks, list) or not blocks or not all(isinstance(block, list) for block in blocks):
            raise CannotRun("the geometry sets no bank_blocks")
        self.regions = {"banks": [self.to_box(block, "bank_blocks") for block in blocks],
                        "logic": [self.geometry_box("logic_box")],
                        "strip": [self.geometry_box("strip_box")]}
        self.south_blocked = [tuple(self.to_units(value, "south_blocked") for value in span)
                              for span in geometry.get("south_blocked", [])]

    def to_units(self, value, name):
        try:
            return round(float(value) * self.units)
        except (TypeError, ValueError):
            raise CannotRun(f"the geometry's {name} holds {value!r}, not a number")

    def to_box(self, values, name):
        if not isinstance(values, list) or len(values) != 4:
            raise CannotRun(f"the geometry's {name} is not a box of four numbers")
        return tuple(self.to_units(value, name) for value in values)

    def geometry_box(self, name):
        if name not in self.geometry:
            raise CannotRun(f"the geometry sets no {name}")
        return self.to_box(self.geometry[name], name)

    def region_of(self, box):
        # Bank blocks come first and the logic column next, so the strip keeps only what lies under the banks.
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        for region in REGIONS:
            if any(window[0] <= centre_x < window[2] and window[1] <= centre_y < window[3] for window in self.regions[region]):
                return region
        return "outside"

    def describe(self, box):
        return REGION_TITLES[self.region_of(box)]


def read_geometry(path):
    """The floorplan script's settings, one `set NAME VALUE` a line, with braced values read as nested lists."""
    values = {}
    for line in need_file(path, "geometry").read_text().splitlines():
        match = re.match(r"set (\w+)\s+(.*)$", line.strip())
        if not match:
            continue
        stack = [[]]
        word = ""
        for char in match.group(2) + " ":
            if char in "{} \t" and word:
                stack[-1].append(word)
                word = ""
            if char == "{":
                stack.append([])
            elif char == "}":
                if len(stack) == 1:
                    raise CannotRun(f"unbalanced braces in {path}: {line.strip()}")
                inner = stack.pop()
                stack[-1].append(inner)
            elif not char.isspace():
                word += char
        if len(stack) != 1 or len(stack[0]) != 1:
            raise CannotRun(f"cannot read {path}: {line.strip()}")
        values[match.group(1)] = stack[0][0]
    return values


def counted(number, singular, plural):
    return f"{number} {singular if number == 1 else plural}"


def overlaps(rect, window):
    return rect[0] < window[2] and rect[2] > window[0] and rect[1] < window[3] and rect[3] > window[1]


class FlowSettings:
    """The values that the flow's scripts pass to the layout tool, read from their text."""

    def __init__(self, paths):
        files = []
        for path in map(Path, paths):
            if path.is_dir():
                files.extend(sorted(p for p in path.iterdir() if p.suffix in (".tcl", ".mk")))
            else:
                files.append(need_file(path, "flow settings file"))
        if not files:
            raise CannotRun(f"no flow scripts in {', '.join(map(str, paths))}")
        self.files = files
        self.text = "\n".join(re.sub(r"\\\n", " ", path.read_text()) for path in files)
        self.make = {}
        for path in files:
            if path.suffix == ".mk":
                self.make.update(read_make_settings(path))

    def options(self, command, option):
        """Every value that a command takes for an option, in the order of the scripts."""
        found = []
        for line in self.text.splitlines():
            words = line.split()
            if command in words[:1] and option in words:
                found.append(words[words.index(option) + 1])
        return found

    def physical_cells(self):
        names = set(setting_words(self.make, "FILL_CELLS")) | set(setting_words(self.make, "TAP_CELL_NAME"))
        names |= set(self.options("tapcell", "-tapcell_master")) | set(self.options("tapcell", "-endcap_master"))
        for line in self.text.splitlines():
            words = line.replace("{", " ").replace("}", " ").split()
            if words[:1] == ["filler_placement"]:
                names |= {word for word in words[1:] if not word.startswith("-")}
        return names

    def halo(self, units):
        """The standard-cell keep-out around each macro, in database units, and where it comes from."""
        x_values = self.options("tapcell", "-halo_width_x")
        y_values = self.options("tapcell", "-halo_width_y")
        if x_values and y_values:
            return round(float(x_values[-1]) * units), round(float(y_values[-1]) * units), "tapcell -halo_width_x and _y"
        if self.make.get("MACRO_ROWS_HALO_X") or self.make.get("MACRO_ROWS_HALO_Y"):
            x = float(self.make.get("MACRO_ROWS_HALO_X") or 0)
            y = float(self.make.get("MACRO_ROWS_HALO_Y") or 0)
            return round(x * units), round(y * units), "MACRO_ROWS_HALO_X and _Y"
        raise CannotRun("the flow sets no macro keep-out (tapcell -halo_width_x and -halo_width_y, or MACRO_ROWS_HALO_X and _Y)")

    def top_layers(self):
        """Each top routing layer that the flow states for signals."""
        tops = [("set_routing_layers -signal", value.split("-")[-1]) for value in self.options("set_routing_layers", "-signal")]
        tops += [("detailed_route -top_routing_layer", value) for value in self.options("detailed_route", "-top_routing_layer")]
        if self.make.get("MAX_ROUTING_LAYER"):
            tops.append(("MAX_ROUTING_LAYER", self.make["MAX_ROUTING_LAYER"]))
        return tops


# NOTCH

def check_notch(plan, results):
    reasons = []
    design = plan.design
    nominal = plan.notch
    blockages = [clip(b[1:], plan.die) for b in design.placement_blockages if b[0] == "hard"]
    inside = [b for b in blockages if b and overlaps(b, nominal)]
    if not inside:
        reasons.append("no hard placement blockage lies in the notch")
        drawn = nominal
    else:
        drawn = (min(b[0] for b in inside), min(b[1] for b in inside), plan.die[2], plan.die[3])
    if abs(drawn[0] - nominal[0]) > NOTCH_TOLERANCE * plan.width or abs(drawn[1] - nominal[1]) > NOTCH_TOLERANCE * plan.height:
        reasons.append(f"the notch is drawn from ({plan.um(drawn[0]):.3f}, {plan.um(drawn[1]):.3f}) um, "
                       f"away from 0.6 W x 0.55 H at ({plan.um(nominal[0]):.3f}, {plan.um(nominal[1]):.3f}) um")
    plan.notch = drawn
    if plan.release is not None:
        reasons += release_outline(plan, results)
    results.figure("die_width_um", round(plan.um(plan.width), 3))
    results.figure("die_height_um", round(plan.um(plan.height), 3))
    results.figure("notch_x_um", round(plan.um(drawn[0] - plan.die[0]), 3))
    results.figure("notch_y_um", round(plan.um(drawn[1] - plan.die[1]), 3))
    results.figure("notch_width_share", round((drawn[2] - drawn[0]) / plan.width, 4))
    results.figure("notch_height_share", round((drawn[3] - drawn[1]) / plan.height, 4))

    # BLOCKAGES
    area = plan.um(plan.um((drawn[2] - drawn[0]) * (drawn[3] - drawn[1])))
    open_area = plan.um(plan.um(uncovered_area(drawn, blockages)))
    if inside and open_area > 0:
        reasons.append(f"hard placement blockages leave {open_area:.3f} of the notch's {area:.1f} um2 open")
    band = round(EDGE_BAND_UM * plan.units)
    metal_window = (drawn[0] + band, drawn[1] + band, drawn[2], drawn[3])
    layers = [layer for layer in plan.technology.routing_layers if re.fullmatch(r"M\d+", layer)]
    for layer in layers:
        rects = [clip(r, plan.die) for r in design.layer_blockages.get(layer, [])]
        open_area = plan.um(plan.um(uncovered_area(metal_window, [r for r in rects if r])))
        if open_area > 0:
            reasons.append(f"routing blockages on {layer} leave {open_area:.3f} of the notch's {area:.1f} um2 open")

    # CONTENTS
    components = [name for name in design.components if overlaps(plan.box(name), drawn)]
    if components:
        reasons.append(f"{counted(len(components), 'component lies', 'components lie')} in the notch, such as {', '.join(sorted(components)[:3])}")
    pins = [pin.name for pin in design.pins.values() if any(overlaps(shape[1:], drawn) for shape in pin.shapes)]
    if pins:
        reasons.append(f"{counted(len(pins), 'pin lies', 'pins lie')} in the notch, such as {', '.join(sorted(pins)[:3])}")
    signal = []
    supply = []
    for net in design.nets.values():
        touched = any(overlaps(wire[1:], metal_window) for wire in net.wires)
        touched = touched or any(overlaps((x, y, x, y), metal_window) for _, x, y, _ in net.vias)
        if touched:
            (supply if net.use in ("SPECIAL_POWER", "SPECIAL_GROUND") else signal).append(net.name)
    if signal:
        reasons.append(f"{counted(len(signal), 'signal net has', 'signal nets have')} wires in the notch, such as {', '.join(sorted(signal)[:3])}")
    if supply:
        reasons.append(f"the supply nets {', '.join(sorted(supply))} have metal in the notch")
    results.figure("notch_components", len(components))
    results.figure("notch_signal_nets", len(signal))
    return reasons


def drawn_notch(design, nominal):
    """The notch as its hard placement blockages draw it, or None where none lies in the nominal notch."""
    blockages = [clip(b[1:], design.die) for b in design.placement_blockages if b[0] == "hard"]
    inside = [b for b in blockages if b and overlaps(b, nominal)]
    if not inside:
        return None
    return (min(b[0] for b in inside), min(b[1] for b in inside), design.die[2], design.die[3])


def release_outline(plan, results):
    """The die and the notch's corner against release 1.2's, which the wide-memory derivative keeps."""
    release = plan.release
    reasons = []
    scale = plan.units / release.units
    die = tuple(round(value * scale) for value in release.die)
    if plan.die != die:
        reasons.append(f"the die ({' '.join(f'{plan.um(v):.3f}' for v in plan.die)}) is not release 1.2's "
                       f"({' '.join(f'{plan.um(v):.3f}' for v in die)})")
    x0, y0, x1, y1 = release.die
    nominal = (x0 + round(NOTCH_X * (x1 - x0)), y0 + round(NOTCH_Y * (y1 - y0)), x1, y1)
    notch = drawn_notch(release, nominal)
    if notch is None:
        raise CannotRun("release 1.2's DEF draws no notch with a hard placement blockage")
    corner = (round(notch[0] * scale), round(notch[1] * scale))
    if plan.notch[:2] != corner:
        reasons.append(f"the notch corner ({plan.um(plan.notch[0]):.3f}, {plan.um(plan.notch[1]):.3f}) um is not "
                       f"release 1.2's ({plan.um(corner[0]):.3f}, {plan.um(corner[1]):.3f}) um")
    results.figure("release_die_differs", int(plan.die != die))
    results.figure("release_notch_differs", int(plan.notch[:2] != corner))
    return reasons


# OUTLINE

def check_outline(plan, results):
    reasons = []
    x0, y0, x1, y1 = plan.die
    results.figure("die_width_um", round(plan.um(plan.width), 3))
    results.figure("die_height_um", round(plan.um(plan.height), 3))
    results.figure("core_width_um", round(plan.um(plan.core[2] - plan.core[0]), 3))
    results.figure("core_height_um", round(plan.um(plan.core[3] - plan.core[1]), 3))
    if len(plan.design.die_points) > 2:
        reasons.append(f"the DIEAREA is a polygon of {len(plan.design.die_points)} points, not a rectangle")
    if any(abs(a - b) > 1 for a, b in zip(plan.die, plan.die_box)):
        reasons.append(f"the die ({' '.join(f'{plan.um(v):.3f}' for v in plan.die)}) differs from the geometry's "
                       f"die_box ({' '.join(f'{plan.um(v):.3f}' for v in plan.die_box)})")
    if plan.um(plan.height) > SLOT_HEIGHT_UM:
        reasons.append(f"the die is {plan.um(plan.height):.3f} um tall, more than the slot's {SLOT_HEIGHT_UM} um")
    if any(abs(a - b) > 1 for a, b in zip(plan.core, plan.core_box)):
        reasons.append(f"the rows span ({' '.join(f'{plan.um(v):.3f}' for v in plan.core)}), not the geometry's "
                       f"core_box ({' '.join(f'{plan.um(v):.3f}' for v in plan.core_box)})")

    # CORNERS
    # A blockage over a corner of the die is what drew the L's notch, and has no place in the rectangle.
    corners = {"south-west": (x0, y0), "south-east": (x1, y0), "north-west": (x0, y1), "north-east": (x1, y1)}
    blockages = [("placement", b[1:]) for b in plan.design.placement_blockages if b[0] == "hard"]
    blockages += [(layer, rect) for layer, rects in sorted(plan.design.layer_blockages.items()) for rect in rects]
    for corner, (x, y) in corners.items():
        found = sorted({kind for kind, rect in blockages if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]})
        if found:
            reasons.append(f"blockages ({', '.join(found)}) cover the die's {corner} corner")
    return reasons


# UTILIZATION

def placed_areas(plan, part_of):
    """Cell, macro and spare-cell areas, and the placed cells' area by the part of the floorplan they lie in."""
    flow_physical = plan.settings.physical_cells()

    # The block's size figures leave the spare cells out, and their area is given apart.
    cell_area = macro_area = spare_area = 0.0
    part_cells = Counter()
    placed = 0
    for component, master in plan.each("cell"):
        if component.master in flow_physical:
            continue
        area = master.width * master.height
        if component.name.startswith("spare_"):
            spare_area += area
            continue
        cell_area += area
        if component.status:
            placed += 1
            part_cells[part_of(component_box(component, master, plan.units))] += area
    for component, master in plan.each("macro"):
        macro_area += master.width * master.height
    return cell_area, macro_area, spare_area, part_cells, placed


def blocked_rects(plan):
    """Hard placement blockages, and each macro grown by the keep-out."""
    halo_x, halo_y, _ = plan.settings.halo(plan.units)
    blocked = [b[1:] for b in plan.design.placement_blockages if b[0] == "hard"]
    for component, master in plan.each("macro"):
        box = component_box(component, master, plan.units)
        blocked.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    return blocked


def check_utilization(plan, results, stage, netlist_area):
    # The derivative's first bank column is twice as wide as release 1.2's, and the rows, which set the core,
    # start east of it. Its utilization is measured over release 1.2's core, so that the two compare.
    core = plan._core(plan.release) if plan.release is not None else plan.core
    if plan.release is not None:
        results.note("utilization measured over release 1.2's L core, from the rows of its DEF")
    notch_in_core = clip(plan.notch, core)
    notch_area = 0 if notch_in_core is None else (notch_in_core[2] - notch_in_core[0]) * (notch_in_core[3] - notch_in_core[1])
    l_area = plan.um(plan.um((core[2] - core[0]) * (core[3] - core[1]) - notch_area))
    cell_area, macro_area, spare_area, leg_cells, placed = placed_areas(plan, plan.leg_of)
    utilization = 100.0 * (cell_area + macro_area) / l_area
    results.figure("l_core_area_um2", round(l_area, 1))
    results.figure("cell_area_um2", round(cell_area, 1))
    results.figure("macro_area_um2", round(macro_area, 1))
    results.figure("l_utilization_pct", round(utilization, 2))
    results.figure("spare_cell_area_um2", round(spare_area, 1))
    results.figure("l_utilization_with_spares_pct", round(100.0 * (cell_area + spare_area + macro_area) / l_area, 2))
    reasons = []
    if netlist_area is not None:
        synthesized = 100.0 * (netlist_area + macro_area) / l_area
        results.figure("synth_l_utilization_pct", round(synthesized, 2))
        if synthesized > TARGET_PCT + TARGET_WINDOW_PCT:
            reasons.append(f"the synthesized cells and macros fill {synthesized:.2f}% of the L, "
                           f"above the specification's {TARGET_PCT}%")
        elif synthesized < TARGET_PCT - TARGET_WINDOW_PCT:
            results.note(f"the synthesized cells and macros fill {synthesized:.2f}% of the L, "
                         f"{TARGET_PCT - synthesized:.1f} points below the specification's {TARGET_PCT}%")
    if stage == "placed" and utilization > PLACED_LIMIT_PCT:
        reasons.append(f"cells and macros fill {utilization:.2f}% of the L, above {PLACED_LIMIT_PCT}% "
                       f"(the {TARGET_PCT}% target plus room for repair before the clock tree)")

    # LEGS
    blocked = blocked_rects(plan)
    for leg, window in plan.legs().items():
        leg_area = (window[2] - window[0]) * (window[3] - window[1])
        pieces = [piece for piece in (clip(rect, window) for rect in blocked) if piece]
        free = plan.um(plan.um(leg_area - union_area(pieces)))
        share = 100.0 * leg_cells[leg] / free if free > 0 else float("inf")
        results.figure(f"{leg}_leg_free_area_um2", round(free, 1))
        results.figure(f"{leg}_leg_cell_area_um2", round(leg_cells[leg], 1))
        results.figure(f"{leg}_leg_utilization_pct", round(share, 2))
        if stage in ("placed", "routed") and share > LEG_LIMIT_PCT:
            reasons.append(f"standard cells fill {share:.2f}% of the {leg} leg's free area, above the {LEG_LIMIT_PCT}% leg budget")
    if leg_cells["notch"]:
        reasons.append(f"{leg_cells['notch']:.1f} um2 of cells have their centre in the notch")
    if stage != "floorplan" and placed == 0:
        reasons.append("no standard cell is placed")
    return reasons


def check_rect_utilization(plan, results, stage, netlist_area):
    core = plan.core
    core_area = plan.um(plan.um((core[2] - core[0]) * (core[3] - core[1])))
    cell_area, macro_area, spare_area, region_cells, placed = placed_areas(plan, plan.region_of)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    results.figure("core_area_um2", round(core_area, 1))
    results.figure("cell_area_um2", round(cell_area, 1))
    results.figure("macro_area_um2", round(macro_area, 1))
    results.figure("core_utilization_pct", round(utilization, 2))
    results.figure("spare_cell_area_um2", round(spare_area, 1))
    results.figure("core_utilization_with_spares_pct", round(100.0 * (cell_area + spare_area + macro_area) / core_area, 2))
    reasons = []
    if netlist_area is not None:
        synthesized = 100.0 * (netlist_area + macro_area) / core_area
        results.figure("synth_core_utilization_pct", round(synthesized, 2))
        if synthesized > TARGET_PCT + TARGET_WINDOW_PCT:
            reasons.append(f"the synthesized cells and macros fill {synthesized:.2f}% of the core box, "
                           f"above the target of {TARGET_PCT}%")
        elif synthesized < TARGET_PCT - TARGET_WINDOW_PCT:
            results.note(f"the synthesized cells and macros fill {synthesized:.2f}% of the core box, "
                         f"{TARGET_PCT - synthesized:.1f} points below the target of {TARGET_PCT}%")
    if stage == "placed" and utilization > PLACED_LIMIT_PCT:
        reasons.append(f"cells and macros fill {utilization:.2f}% of the core box, above {PLACED_LIMIT_PCT}% "
                       f"(the {TARGET_PCT}% target plus room for repair before the clock tree)")

    # REGIONS
    # Bank blocks take precedence over the logic column, and both over the strip, as in region_of.
    blocked = blocked_rects(plan)
    higher = []
    for region in REGIONS:
        windows = plan.regions[region]
        region_area = union_area(windows)
        taken = [piece for window in windows for piece in (clip(rect, window) for rect in blocked + higher) if piece]
        free = plan.um(plan.um(region_area - union_area(taken)))
        share = 100.0 * region_cells[region] / free if free > 0 else float("inf")
        results.figure(f"{region}_free_area_um2", round(free, 1))
        results.figure(f"{region}_cell_area_um2", round(region_cells[region], 1))
        results.figure(f"{region}_utilization_pct", round(share, 2))
        higher.extend(windows)
    if region_cells["outside"]:
        reasons.append(f"{region_cells['outside']:.1f} um2 of cells have their centre outside the bank blocks, "
                       f"the logic column and the strip")
    if stage != "floorplan" and placed == 0:
        reasons.append("no standard cell is placed")
    return reasons


# KEEP-OUTS

def check_keepouts(plan, results):
    halo_x, halo_y, source = plan.settings.halo(plan.units)
    results.figure("macro_halo_x_um", plan.um(halo_x))
    results.figure("macro_halo_y_um", plan.um(halo_y))
    results.note(f"macro keep-out from {source}")
    macros = [(component.name, component_box(component, master, plan.units)) for component, master in plan.each("macro")]
    intruders = defaultdict(list)
    cells = [(component.name, component_box(component, master, plan.units)) for component, master in plan.each("cell")
             if component.status]
    for name, box in macros:
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for cell, cell_box in cells:
            if overlaps(cell_box, zone):
                intruders[name].append(cell)
    count = sum(len(found) for found in intruders.values())
    results.figure("keepout_intruders", count)
    reasons = []
    for name, found in sorted(intruders.items())[:5]:
        reasons.append(f"{counted(len(found), 'cell sits', 'cells sit')} within the keep-out of {name}, such as {found[0]}")
    return reasons


# PINS

def side_of(plan, shape):
    x0, y0, x1, y1 = plan.die
    tolerance = PIN_TOLERANCE_UM * plan.units
    if shape[2] <= plan.notch[0] + tolerance and shape[2] >= plan.notch[0] - tolerance and shape[1] >= plan.notch[1] - tolerance:
        return "notch"
    if shape[1] <= y0 + tolerance:
        return "south"
    if shape[3] >= y1 - tolerance:
        return "north"
    if shape[0] <= x0 + tolerance:
        return "west"
    if shape[2] >= x1 - tolerance:
        return "east"
    return "inside"


def check_pins(plan, results):
    reasons = []
    sides = Counter()
    groups = {"est_": [], "rpt_": [], "axi_": []}
    lower_half = plan.notch[1] + (plan.notch[3] - plan.notch[1]) / 2
    for pin in plan.design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            reasons.append(f"the pin {pin.name} is not placed")
            continue
        found = {side_of(plan, shape[1:]) for shape in pin.shapes}
        side = found.pop() if len(found) == 1 else "several"
        sides[side] += 1
        if pin.name in CLOCK_AND_RESET:
            results.note(f"{pin.name} is on the {side} edge")
            continue
        for prefix, members in groups.items():
            if pin.name.startswith(prefix):
                members.append((pin, side))
    for side, count in sorted(sides.items()):
        results.figure(f"pins_{side}", count)

    # ESTIMATE PINS
    if not groups["est_"]:
        reasons.append("the DEF has no est_* pins")
    wrong = [pin.name for pin, side in groups["est_"] if side != "notch"]
    high = [pin.name for pin, side in groups["est_"] if side == "notch" and max(s[4] for s in pin.shapes) > lower_half]
    if wrong:
        reasons.append(f"{counted(len(wrong), 'est_* pin is', 'est_* pins are')} off the notch's east-facing edge, such as {', '.join(sorted(wrong)[:3])}")
    if high:
        reasons.append(f"{counted(len(high), 'est_* pin lies', 'est_* pins lie')} in the upper half of the notch edge, such as {', '.join(sorted(high)[:3])}")

    # REPORT AND AXI PINS
    for prefix in ("rpt_", "axi_"):
        if not groups[prefix]:
            reasons.append(f"the DEF has no {prefix}* pins")
        wrong = [pin.name for pin, side in groups[prefix] if side != "south"]
        if wrong:
            reasons.append(f"{counted(len(wrong), prefix + '* pin is', prefix + '* pins are')} off the south edge, such as {', '.join(sorted(wrong)[:3])}")
    if groups["est_"]:
        top = max(max(s[4] for s in pin.shapes) for pin, _ in groups["est_"])
        results.figure("est_pins_top_um", round(plan.um(top - plan.die[1]), 3))
    if plan.release is not None:
        reasons += release_pins(plan, results)
    return reasons


def release_pins(plan, results):
    """Every signal pin against release 1.2's by name: direction, layers, shapes and placement."""
    scale = plan.units / plan.release.units

    def signal_pins(design, factor):
        return {pin.name: (pin.direction, pin.placed, sorted((shape[0], *(round(v * factor) for v in shape[1:]))
                                                            for shape in pin.shapes))
                for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")}
    release = signal_pins(plan.release, scale)
    layout = signal_pins(plan.design, 1)
    missing = sorted(set(release) - set(layout))
    extra = sorted(set(layout) - set(release))
    moved = sorted(name for name in set(release) & set(layout) if release[name] != layout[name])
    results.figure("release_pins", len(release))
    results.figure("release_pins_differ", len(missing) + len(extra) + len(moved))
    reasons = []
    for names, singular, plural in ((missing, "of release 1.2 is missing", "of release 1.2 are missing"),
                                    (extra, "is not release 1.2's", "are not release 1.2's"),
                                    (moved, "differs from release 1.2's", "differ from release 1.2's")):
        if names:
            reasons.append(f"{counted(len(names), 'pin', 'pins')} {singular if len(names) == 1 else plural} "
                           f"({', '.join(names[:5])}{' and more' if len(names) > 5 else ''})")
    return reasons


def side_of_rect(plan, shape):
    x0, y0, x1, y1 = plan.die
    tolerance = PIN_TOLERANCE_UM * plan.units
    if shape[1] <= y0 + tolerance:
        return "south"
    if shape[3] >= y1 - tolerance:
        return "north"
    if shape[0] <= x0 + tolerance:
        return "west"
    if shape[2] >= x1 - tolerance:
        return "east"
    return "inside"


def rect_edge_of(name):
    if name.startswith(RECT_NORTH_PREFIXES):
        return "north"
    if name.startswith(RECT_SOUTH_PREFIXES) or name in RECT_SOUTH_NAMES:
        return "south"
    return None


def check_rect_pins(plan, results):
    reasons = []
    sides = Counter()
    misplaced = defaultdict(list)
    ungrouped = defaultdict(list)
    found_prefixes = Counter()
    estimates = []
    south = []
    for pin in plan.design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            reasons.append(f"the pin {pin.name} is not placed")
            continue
        found = {side_of_rect(plan, shape[1:]) for shape in pin.shapes}
        side = found.pop() if len(found) == 1 else "several"
        sides[side] += 1
        if pin.name in CLOCK_AND_RESET:
            results.note(f"{pin.name} is on the {side} edge")
        for prefix in ("est_", "rpt_", "axi_"):
            found_prefixes[prefix] += pin.name.startswith(prefix)
        expected = rect_edge_of(pin.name)
        if expected is None:
            if side not in ("north", "south"):
                ungrouped[side].append(pin.name)
        elif side != expected:
            misplaced[expected, side].append(pin.name)
        if pin.name.startswith("est_"):
            estimates.append(pin)
        if side == "south":
            south.append(pin)
    for side, count in sorted(sides.items()):
        results.figure(f"pins_{side}", count)

    # EDGES BY GROUP
    for prefix in ("est_", "rpt_", "axi_"):
        if not found_prefixes[prefix]:
            reasons.append(f"the DEF has no {prefix}* pins")
    for (expected, side), names in sorted(misplaced.items()):
        where = {"inside": "off every die edge", "several": "on several edges"}.get(side, f"on the {side} edge")
        reasons.append(f"{counted(len(names), 'pin', 'pins')} of the {expected} edge "
                       f"{'is' if len(names) == 1 else 'are'} {where}, such as {', '.join(sorted(names)[:3])}")
    for side, names in sorted(ungrouped.items()):
        reasons.append(f"{counted(len(names), 'pin', 'pins')} outside the pin groups "
                       f"{'stands' if len(names) == 1 else 'stand'} off the north and south edges ({side}), "
                       f"such as {', '.join(sorted(names)[:3])}")

    # ESTIMATES OVER THE LOGIC
    logic = plan.regions["logic"][0]
    if estimates:
        left = min(s[1] for pin in estimates for s in pin.shapes)
        right = max(s[3] for pin in estimates for s in pin.shapes)
        results.figure("est_pins_left_um", round(plan.um(left - plan.die[0]), 3))
        results.figure("est_pins_right_um", round(plan.um(right - plan.die[0]), 3))
        over_banks = [pin.name for pin in estimates if any(s[1] < logic[0] or s[3] > logic[2] for s in pin.shapes)]
        if over_banks:
            reasons.append(f"{counted(len(over_banks), 'est_* pin lies', 'est_* pins lie')} beyond the logic column "
                           f"({plan.um(logic[0]):.3f} to {plan.um(logic[2]):.3f} um), such as {', '.join(sorted(over_banks)[:3])}")

    # SOUTH MEMORIES
    # No pin centre lies in the spans that the geometry keeps clear in front of the memories on the south core edge.
    blocked = [pin.name for pin in south
               if any(low < (s[1] + s[3]) / 2 < high for s in pin.shapes for low, high in plan.south_blocked)]
    results.figure("south_blocked_spans", len(plan.south_blocked))
    if blocked:
        spans = ", ".join(f"{plan.um(low):.3f} to {plan.um(high):.3f}" for low, high in plan.south_blocked)
        reasons.append(f"{counted(len(blocked), 'south pin stands', 'south pins stand')} within the spans kept clear in "
                       f"front of the memories on the south edge ({spans} um), such as {', '.join(sorted(blocked)[:3])}")
    return reasons


# MACROS

def pin_side(master):
    """The edge of an unrotated macro that holds its signal pins, from its LEF."""
    centres = [(rect[1] + rect[3]) / 2 for name, rects in master.pin_rects.items()
               if master.pin_use.get(name, "SIGNAL") == "SIGNAL" for rect in rects]
    if not centres:
        raise CannotRun(f"the LEF of {master.name} gives no signal pin shapes")
    mean = sum(centres) / len(centres)
    return "left" if mean < master.width / 2 else "right"


def check_macros(plan, results):
    reasons = []
    by_master = defaultdict(list)
    for component, master in plan.each("macro"):
        by_master[component.master].append((component, master))
    counts = WIDE_COUNTS if plan.wide else MACRO_COUNTS
    if plan.wide:
        results.note("the layout holds the wide-memory derivative's memories: "
                     + ", ".join(f"{count} {name}" for name, count in counts.items()))
    for name, count in counts.items():
        if len(by_master[name]) != count:
            reasons.append(f"{len(by_master[name])} {name} macros are placed, not {count}")
    extra = sorted(set(by_master) - set(counts))
    if extra:
        reasons.append(f"unexpected macros: {', '.join(extra)}")

    # REPORT EACH
    for master_name in sorted(by_master):
        for component, master in sorted(by_master[master_name], key=lambda item: (item[0].x, item[0].y)):
            box = component_box(component, master, plan.units)
            results.note(f"macro {component.name} {master_name} at ({plan.um(box[0]):.3f}, {plan.um(box[1]):.3f}) um "
                         f"{component.orient} in {plan.describe(box)}")
            if not component.status:
                reasons.append(f"{component.name} is not placed")

    if plan.wide:
        for reason in history_columns(plan, results, by_master, WIDE_HISTORY):
            results.note(f"not judged: {reason}")
        return reasons
    places = l_macro_places if plan.notch is not None else rect_macro_places
    return reasons + places(plan, by_master, results) + history_columns(plan, results, by_master, HISTORY)


def within(box, window):
    return box[0] >= window[0] and box[1] >= window[1] and box[2] <= window[2] and box[3] <= window[3]


def l_macro_places(plan, by_master, results):
    reasons = []
    x0, y0, x1, y1 = plan.die
    west = (x0, y0, plan.notch[0], y1)
    west_south = (x0, y0, plan.notch[0], plan.notch[1])
    east = (plan.notch[0], y0, x1, plan.notch[1])
    for component, master in by_master[HISTORY] + by_master[CALIBRATION]:
        if not within(component_box(component, master, plan.units), west):
            reasons.append(f"{component.name} ({component.master}) is not in the west leg")
    for component, master in by_master[TRACKER]:
        if not within(component_box(component, master, plan.units), west_south):
            reasons.append(f"{component.name} ({TRACKER}) is not in the west leg's south part")
    for component, master in by_master[PROFILE]:
        if not within(component_box(component, master, plan.units), east):
            reasons.append(f"{component.name} ({PROFILE}) is not in the east leg")
    return reasons


def rect_macro_places(plan, by_master, results):
    reasons = []
    snap = round(MACRO_SNAP_UM * plan.units)
    places = {HISTORY: "banks", CALIBRATION: "logic", TRACKER: "strip", PROFILE: "logic"}
    overhang = 0
    for master_name, region in places.items():
        for component, master in by_master[master_name]:
            box = component_box(component, master, plan.units)
            windows = plan.regions[region]
            if not any(within(box, (w[0] - snap, w[1] - snap, w[2] + snap, w[3] + snap)) for w in windows):
                reasons.append(f"{component.name} ({master_name}) is not in {REGION_TITLES[region]}")
                continue
            overhang = max(overhang, min(max(w[0] - box[0], w[1] - box[1], box[2] - w[2], box[3] - w[3], 0) for w in windows))
    results.figure("macro_region_overhang_um", round(plan.um(overhang), 3))
    return reasons


def history_columns(plan, results, by_master, history_master):
    reasons = []
    history = by_master[history_master]
    if not history:
        return reasons
    unrotated = pin_side(history[0][1])
    mirrored = {"left": "right", "right": "left"}[unrotated]
    columns = defaultdict(list)
    for component, master in history:
        if component.orient not in ("N", "FS", "FN", "S"):
            reasons.append(f"{component.name} is rotated ({component.orient}), so its pins leave the channel")
            continue
        columns[component.x].append(component)
    ordered = sorted(columns.items())
    width = round(history[0][1].width * plan.units)
    facing = {}
    for x, members in ordered:
        if len(members) > 3:
            reasons.append(f"the history column at x = {plan.um(x):.3f} um holds {len(members)} macros, more than three")
        sides = {unrotated if member.orient in ("N", "FS") else mirrored for member in members}
        if len(sides) > 1:
            reasons.append(f"the history column at x = {plan.um(x):.3f} um mixes pin sides")
        facing[x] = sides.pop()
    channels = []
    index = 0
    while index < len(ordered):
        x = ordered[index][0]
        partner = ordered[index + 1][0] if index + 1 < len(ordered) else None
        if facing[x] == "right" and partner is not None and facing[partner] == "left":
            channels.append(plan.um(partner - x - width))
            index += 2
            continue
        reasons.append(f"the history column at x = {plan.um(x):.3f} um has its pins on the {facing[x]} "
                       f"with no column facing it across a channel")
        index += 1
    results.figure("history_columns", len(ordered))
    results.figure("history_channels", len(channels))
    if channels:
        results.figure("history_channel_min_um", round(min(channels), 3))
    for width_um in channels:
        if width_um <= 0:
            reasons.append("two history columns that face each other overlap or abut, leaving no channel")
    return reasons


# LAYERS

def check_layers(plan, results, stage):
    reasons = []
    layers = plan.technology.routing_layers
    tops = plan.settings.top_layers()
    if not tops:
        reasons.append("the flow states no top routing layer (set_routing_layers -signal or detailed_route -top_routing_layer)")
    for where, layer in tops:
        results.note(f"{where} gives {layer} as the top signal layer")
        if layer != TOP_SIGNAL_LAYER:
            reasons.append(f"the flow's {where} gives {layer}, not {TOP_SIGNAL_LAYER}")
    if stage != "routed":
        return reasons
    top = layers.index(TOP_SIGNAL_LAYER)
    above = {layer for layer in layers[top + 1:]}
    via_layers = dict(plan.technology.via_layers)
    via_layers.update(plan.design.via_layers)
    offenders = set()
    wires = 0
    for net in plan.design.nets.values():
        if net.use in ("SPECIAL_POWER", "SPECIAL_GROUND", "POWER", "GROUND"):
            continue
        wires += len(net.wires)
        if any(wire[0] in above for wire in net.wires):
            offenders.add(net.name)
        for via, _, _, _ in net.vias:
            if via not in via_layers:
                raise CannotRun(f"the via {via} of the net {net.name} is defined nowhere")
            if via_layers[via] & above:
                offenders.add(net.name)
    results.figure("signal_wire_segments", wires)
    results.figure("signal_nets_above_top_layer", len(offenders))
    if wires == 0:
        reasons.append("the routed DEF has no signal wires")
    if offenders:
        reasons.append(f"{counted(len(offenders), 'signal net uses', 'signal nets use')} layers above {TOP_SIGNAL_LAYER}, such as {', '.join(sorted(offenders)[:3])}")
    return reasons


# SCAN CHAINS

class Connectivity:
    """Drivers and loads of the DEF's nets, with pin directions from the LEF."""

    def __init__(self, plan):
        self.plan = plan
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net in plan.design.nets.values():
            if net.name.startswith("special:"):
                continue
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance == "PIN":
                    port = plan.design.pins.get(pin)
                    direction = port.direction if port else ""
                    if direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    else:
                        self.loads[net.name].append(("PIN", pin))
                    continue
                master = plan.masters.get(instance)
                if master is None:
                    raise CannotRun(f"the net {net.name} names the unknown instance {instance}")
                direction = master.pins.get(pin, "")
                if direction.startswith("OUTPUT"):
                    self.driver[net.name] = (instance, pin)
                else:
                    self.loads[net.name].append((instance, pin))


def clean(name):
    return name.replace("\\", "")


def check_scan(plan, results, kinds, sync_pattern):
    reasons = []
    links = Connectivity(plan)
    components = plan.design.components
    role = {name: kinds[c.master].role if c.master in kinds else "logic" for name, c in components.items()}
    scan_flops = {name for name, c in components.items() if c.master.startswith("SDF")}
    synchronizer = re.compile(fnmatch.translate(sync_pattern))
    other_flops = {name for name, c in components.items() if role[name] == "flop" and name not in scan_flops}

    # CLOCK DOMAINS
    def domain(instance):
        net = links.net_of.get((instance, "CLK"))
        for _ in range(200):
            if net is None or net not in links.driver:
                return None
            source, pin = links.driver[net]
            if source == "PIN":
                return clean(pin)
            kind = kinds.get(components[source].master)
            if kind is None or kind.role not in ("buffer", "inverter", "clock_gate"):
                return f"logic:{source}"
            net = links.net_of.get((source, "CLK" if kind.role == "clock_gate" else kind.inputs[0]))
        return None

    # TRACE
    def next_stops(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters, with the inversions."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in links.loads.get(current, []):
                if instance == "PIN":
                    stops.append(("PIN", clean(pin), inversions))
                elif instance in scan_flops and pin == "SI":
                    stops.append((instance, pin, inversions))
                elif role[instance] in ("buffer", "inverter"):
                    kind = kinds[components[instance].master]
                    output = links.net_of.get((instance, kind.outputs[0]))
                    if output:
                        pending.append((output, inversions + (role[instance] == "inverter")))
        return stops

    chains = {}
    on_chain = Counter()
    stitched = 0
    unconnected = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = links.net_of.get(("PIN", port)) or links.net_of.get(("PIN", f"scan_in\\[{index}\\]"))
        if net is None:
            unconnected.append(port)
            continue
        members = []
        inversions = 0
        end = None
        while True:
            stops = [stop for stop in next_stops(net) if stop[0] != "PIN" or stop[1].startswith("scan_out")]
            if len(stops) != 1:
                where = members[-1] if members else port
                end = f"branches after {where} to {len(stops)} scan inputs or outputs" if stops else f"ends after {where} without reaching a scan output"
                break
            instance, pin, extra = stops[0]
            inversions += extra
            if instance == "PIN":
                end = pin
                break
            if instance in members:
                end = f"loops at {instance}"
                break
            members.append(instance)
            inversions += 1
            net = links.net_of.get((instance, "QN"))
            if net is None:
                end = f"stops at {instance}, whose QN drives nothing"
                break
        if members:
            stitched += 1
        chains[index] = members
        for member in members:
            on_chain[member] += 1
        if end != f"scan_out[{index}]":
            reasons.append(f"chain {index} {end}" if not end.startswith("scan_out") else f"chain {index} reaches {end}")
            continue
        results.figure(f"scan_chain_{index}_length", len(members))
        results.figure(f"scan_chain_{index}_inversions", inversions % 2)

        # DOMAIN OF EACH CHAIN
        domains = Counter(domain(member) for member in members)
        expected = "axi_clk" if index in AXI_CHAINS else "clk"
        wrong = {key: count for key, count in domains.items() if key != expected}
        if wrong:
            sample = ", ".join(f"{count} on {key}" for key, count in sorted(wrong.items(), key=lambda kv: str(kv[0])))
            reasons.append(f"chain {index} should hold only {expected} flops but has {sample}")
        if members and synchronizer.match(clean(members[-1])):
            reasons.append(f"chain {index} ends on the synchronizer flop {clean(members[-1])}")

    if unconnected:
        reasons.insert(0, f"{counted(len(unconnected), 'scan input has', 'scan inputs have')} no net, such as {unconnected[0]}")
    if stitched == 0:
        reasons.insert(0, "no scan chain is stitched")
        return reasons
    lengths = [len(members) for members in chains.values() if members]
    results.figure("scan_chains", stitched)
    results.figure("scan_flops", len(scan_flops))
    results.figure("scan_chain_max_length", max(lengths))
    results.figure("scan_chain_min_length", min(lengths))

    # COVERAGE
    missing = sorted(scan_flops - set(on_chain))
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    if missing:
        reasons.append(f"{counted(len(missing), 'scan flop is', 'scan flops are')} on no chain, such as {', '.join(clean(n) for n in missing[:3])}")
    if twice:
        reasons.append(f"{counted(len(twice), 'scan flop is', 'scan flops are')} on more than one chain")
    unscanned = sorted(name for name in other_flops if not synchronizer.match(clean(name)))
    results.figure("non_scan_flops", len(other_flops))
    if unscanned:
        reasons.append(f"{counted(len(unscanned), 'flop outside the reset synchronizers is not a scan flop', 'flops outside the reset synchronizers are not scan flops')}, such as "
                       f"{', '.join(clean(n) for n in unscanned[:3])}")
    return reasons


# MAIN

def detect_stage(plan):
    if any(net.wires for net in plan.design.nets.values() if not net.name.startswith("special:")):
        return "routed"
    cells = [component for component, _ in plan.each("cell")]
    if cells and sum(1 for c in cells if c.status) >= 0.95 * len(cells):
        return "placed"
    return "floorplan"


def netlist_cell_area(paths, technology, settings):
    from netlist import flatten, read_verilog, top_of
    modules = read_verilog(paths)
    flat = flatten(modules, top_of(modules), {name: list(m.pins) for name, m in technology.masters.items()})
    skip = settings.physical_cells()
    area = 0.0
    for cell in flat.cells:
        master = technology.masters.get(cell.master)
        if master is None:
            raise CannotRun(f"the netlist cell {cell.master} is in no LEF that was read")
        if not master.is_macro and not master.is_physical and cell.master not in skip:
            area += master.width * master.height
    return area


def def_units(path):
    with open(need_file(path, "DEF")) as stream:
        for _, line in zip(range(200), stream):
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    raise CannotRun(f"{path} states no UNITS DISTANCE MICRONS")


def main(results):
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed or routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--flow", action="append", help="a flow script or the folder of them (default flow/)")
    parser.add_argument("--stage", choices=("auto", "floorplan", "placed", "routed"), default="auto")
    parser.add_argument("--netlist", action="append", help="synthesized netlist, for the planned utilization")
    parser.add_argument("--only", help="parts to check, from " + ", ".join(PARTS) + " for the L and "
                        + ", ".join(RECT_PARTS) + " for the rectangle (default all)")
    parser.add_argument("--geometry", help="the floorplan's geometry.tcl, whose 'set slot rect' selects the "
                        "rectangular slot (default ../floorplan/geometry.tcl beside the DEF's folder, where it exists)")
    parser.add_argument("--sync-pattern", default=SYNC_PATTERN, help="glob of the reset synchronizers' instance names")
    parser.add_argument("--release-def", help="release 1.2's DEF, whose die, notch and pins a layout with the "
                        "wide-memory derivative's memories must keep")
    arguments = parser.parse_args()
    geometry_path = arguments.geometry or Path(arguments.def_file).resolve().parent.parent / "floorplan" / "geometry.tcl"
    geometry = read_geometry(geometry_path) if arguments.geometry or geometry_path.is_file() else {}
    slot = geometry.get("slot", "l")
    if slot not in ("l", "rect"):
        raise CannotRun(f"{geometry_path} sets the unknown slot {slot!r}")
    mode_parts = RECT_PARTS if slot == "rect" else PARTS
    parts = arguments.only.split(",") if arguments.only else list(mode_parts)
    unknown = [part for part in parts if part not in PARTS + RECT_PARTS]
    if unknown:
        raise CannotRun(f"unknown parts {', '.join(unknown)}")

    technology = read_lef(kit_lef_files())
    units = def_units(arguments.def_file)
    set_wire_widths(technology, units)
    design = read_def(arguments.def_file, want_wires=True)
    settings = FlowSettings(arguments.flow or ["flow"])
    if slot == "rect":
        plan = RectFloorplan(design, technology, settings, geometry)
    else:
        plan = Floorplan(design, technology, settings)
        if plan.wide:
            if not arguments.release_def:
                raise CannotRun("the layout holds the wide-memory derivative's memories, so it must keep release "
                                "1.2's slot, and no --release-def names release 1.2's DEF")
            plan.release = read_def_slot(arguments.release_def)
            results.note(f"die, notch and pins held to release 1.2's in {arguments.release_def}")
    stage = detect_stage(plan) if arguments.stage == "auto" else arguments.stage
    results.note(f"stage {stage}")
    netlist_area = netlist_cell_area(arguments.netlist, technology, settings) if arguments.netlist else None
    if slot == "rect":
        check_rect(plan, results, stage, netlist_area, parts, arguments, geometry_path)
        return

    # Every part runs, because the notch as drawn sets the legs and the pin edge for the others.
    checks = {"notch": lambda: check_notch(plan, results)}
    checks["utilization"] = lambda: check_utilization(plan, results, stage, netlist_area)
    checks["keepouts"] = lambda: check_keepouts(plan, results)
    checks["pins"] = lambda: check_pins(plan, results)
    checks["macros"] = lambda: check_macros(plan, results)
    checks["layers"] = lambda: check_layers(plan, results, stage)
    if stage != "floorplan":
        kinds = read_liberty_kinds(kit_liberty_files())
        checks["scan"] = lambda: check_scan(plan, results, kinds, arguments.sync_pattern)
    for part in PARTS:
        if part not in checks:
            results.note(f"{part} is not judged at the {stage} stage")
            continue
        reasons = checks[part]()
        if part in parts:
            results.verdict(f"floorplan_{part}", reasons)
    for part in parts:
        if part not in PARTS:
            results.note(f"{part} is judged in the rectangular slot only")


def check_rect(plan, results, stage, netlist_area, parts, arguments, geometry_path):
    results.note(f"rectangular slot ('set slot rect' in {geometry_path}): the parts judged are {', '.join(RECT_PARTS)}, "
                 f"and the L's notch part does not apply")
    checks = {"outline": lambda: check_outline(plan, results),
              "utilization": lambda: check_rect_utilization(plan, results, stage, netlist_area),
              "keepouts": lambda: check_keepouts(plan, results),
              "pins": lambda: check_rect_pins(plan, results),
              "macros": lambda: check_macros(plan, results),
              "layers": lambda: check_layers(plan, results, stage)}
    if stage != "floorplan":
        kinds = read_liberty_kinds(kit_liberty_files())
        checks["scan"] = lambda: check_scan(plan, results, kinds, arguments.sync_pattern)
    for part in RECT_PARTS:
        if part not in checks:
            results.note(f"{part} is not judged at the {stage} stage")
            continue
        reasons = checks[part]()
        if part in parts:
            results.verdict(f"floorplan_{part}", reasons)
    for part in parts:
        if part not in RECT_PARTS:
            results.note(f"{part} does not apply to the rectangular slot")


if __name__ == "__main__":
    run_main("floorplan_check", main)
