#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from floorplan import PLATFORM, read_sizes
from unit_area import OUTPUT_PINS, read_netlist, unit_of

PHYSICAL = ("FILLER", "TAP", "DECAP", "FILLCELL")
SPARE = re.compile(r"^spare_\d+_")
KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock buffers", re.compile(r"^(clkbuf_|clkload|axi_clk_balance|clk_balance)")),
    ("repair buffers", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length|fanout)\d*")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
]


def read_memories():
    """Every block macro of the kit with its size, output pins and clock pins, from its LEF and Liberty."""
    sizes, outputs, clocks = {}, set(), {}
    for path in sorted((PLATFORM / "lef").glob("*.lef")):
        text = path.read_text()
        name = re.search(r"^MACRO\s+(\S+)", text, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
        if not name or not size or not re.search(r"^\s*CLASS\s+BLOCK\b", text, re.M):
            continue
        master = name.group(1)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", text, re.M):
            outputs.add(pin.group(1).split("[")[0])
        liberty = PLATFORM / "lib" / "NLDM" / f"{master}.lib"
        pins = re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?\bclock\s*:\s*true", liberty.read_text()) \
            if liberty.is_file() else []
        clocks[master] = set(pins)
    if not sizes:
        sys.exit(f"cell_counts: no block macro in {PLATFORM / 'lef'}")
    return sizes, outputs, clocks


MEMORY_SIZES, MEMORY_OUTPUTS, MEMORY_CLOCKS = read_memories()
MEMORIES = set(MEMORY_SIZES)
OUTPUTS = OUTPUT_PINS | MEMORY_OUTPUTS


def read_library():
    sizes = read_sizes()
    sizes.update(MEMORY_SIZES)
    return sizes


def read_geometry(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) \{([-\d. ]*)\}$", line.strip())
        if match:
            values[match.group(1)] = [float(word) for word in match.group(2).split()]
        match = re.match(r"set (\w+) \{((?:\{[-\d. ]*\}\s*)+)\}$", line.strip())
        if match:
            values[match.group(1)] = [[float(word) for word in box.split()]
                                      for box in re.findall(r"\{([-\d. ]*)\}", match.group(2))]
        match = re.match(r"set slot (\w+)$", line.strip())
        if match:
            values["slot"] = match.group(1)
    if "corner" not in values:
        sys.exit(f"cell_counts: no corner in {path}")
    if values.get("slot") == "rect":
        missing = [name for name in ("bank_blocks", "logic_box", "strip_box") if name not in values]
        if missing:
            sys.exit(f"cell_counts: no {', '.join(missing)} in {path}")
    return values


def regions(geometry):
    """The parts of the floorplan in print order, with the last one an error, and a function that names
    the part of a cell's origin."""
    if geometry.get("slot") == "rect":
        # Bank blocks (with their channels) come first and the logic column next, so the strip keeps only
        # what lies under the banks.
        boxes = [("banks", box) for box in geometry["bank_blocks"]]
        boxes += [("logic", geometry["logic_box"]), ("strip", geometry["strip_box"])]

        def region_of(x, y):
            return next((name for name, (x0, y0, x1, y1) in boxes if x0 <= x < x1 and y0 <= y < y1), "outside")
        return ("banks", "logic", "strip", "outside"), region_of

    corner_x, corner_y = geometry["corner"]

    def leg_of(x, y):
        return "west" if x < corner_x else "east" if y < corner_y else "notch"
    return ("west", "east", "notch"), leg_of


def read_placement(path):
    places = {}
    inside = False
    units_per_micron = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                sys.exit(f"cell_counts: no location in '{line.strip()}'")
            places[words[1]] = (words[2], int(match.group(1)) / units_per_micron,
                                int(match.group(2)) / units_per_micron)
    if not places or units_per_micron is None:
        sys.exit(f"cell_counts: no components in {path}")
    return places


def assign_units(cells):
    # As in the synthesis count, every gate takes the unit of the registers or macros it feeds.
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUTS:
                driver[net] = name
    unit = {}
    sequential = [name for name, (master, _) in cells.items()
                  if master in MEMORIES or master.startswith(("DFF", "SDF", "ICG"))]
    for name in sequential:
        unit[name] = unit_of(name)

    # Clock gates made in synthesis carry no unit in their name, so they take that of a register they clock.
    clocked = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("DFF", "SDF")) and "CLK" in pins:
            clocked.setdefault(pins["CLK"], unit[name])
    for name in sequential:
        master, pins = cells[name]
        if master.startswith("ICG") and unit[name] == "(top)" and pins.get("GCLK") in clocked:
            unit[name] = clocked[pins["GCLK"]]
    pending = [(name, unit[name]) for name in sequential]
    while pending:
        name, owner = pending.pop()
        for pin, net in cells[name][1].items():
            if pin.split("[")[0] in OUTPUTS:
                continue
            source = driver.get(net)
            if source and source not in unit and not cells[source][0].startswith("ICG"):
                unit[source] = owner
                pending.append((source, owner))
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    arguments = parser.parse_args()

    sizes = read_library()
    cells = read_netlist(arguments.netlist, sizes)
    places = read_placement(arguments.def_file)
    geometry = read_geometry(arguments.geometry)
    parts, part_of = regions(geometry)
    heading = "region" if geometry.get("slot") == "rect" else "leg"

    unit = assign_units(cells)

    by_unit = Counter()
    by_kind = Counter()
    by_leg = defaultdict(Counter)
    spares = Counter()
    for name, (master, x, y) in places.items():
        if master in MEMORIES or master.startswith(PHYSICAL):
            continue
        plain = name.replace("\\", "")
        leg = part_of(x, y)
        # The block's size figures leave the spare cells out, so they are counted apart.
        if SPARE.match(plain):
            spares[leg] += 1
            continue
        kind = next((label for label, pattern in KINDS if pattern.match(plain)), "logic")
        owner = re.sub(r"\[\d+\]$", "[*]", unit.get(name, unit.get(plain, unit_of(plain))))
        by_unit[owner] += 1
        by_kind[kind] += 1
        by_leg[leg][kind] += 1

    total = sum(by_kind.values())
    print(f"{'unit':24s} {'placed':>8s}")
    for owner, count in by_unit.most_common():
        print(f"{owner:24s} {count:8d}")
    print()
    kinds = [label for label, _ in KINDS] + ["logic"]
    print(f"{heading:8s} " + " ".join(f"{kind:>15s}" for kind in kinds) + f" {'total':>8s} {'spares':>8s}"
          + f" {'with spares':>12s}")
    for leg in parts:
        placed = sum(by_leg[leg].values())
        print(f"{leg:8s} " + " ".join(f"{by_leg[leg][kind]:15d}" for kind in kinds)
              + f" {placed:8d} {spares[leg]:8d} {placed + spares[leg]:12d}")
    print(f"{'all':8s} " + " ".join(f"{by_kind[kind]:15d}" for kind in kinds) + f" {total:8d}"
          + f" {sum(spares.values()):8d} {total + sum(spares.values()):12d}")
    stray = parts[-1]
    if by_leg[stray] or spares[stray]:
        where = "in the notch" if stray == "notch" else "outside the bank blocks, the logic column and the strip"
        sys.exit(f"cell_counts: {sum(by_leg[stray].values()) + spares[stray]} cells lie {where}")


if __name__ == "__main__":
    main()
