#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from cell_counts import MEMORIES, MEMORY_CLOCKS, OUTPUTS, PHYSICAL, assign_units, read_geometry, read_library, \
    read_placement, regions
from floorplan import count_masters
from unit_area import read_netlist

CLASSES = ("macro", "scan", "data", "other")
HOLD = re.compile(r"^hold\d+$")
PASSING = ("BUF", "INV", "HB")
FLOPS = ("DFF", "SDF")


def fail(reason):
    print(f"CHECK hold_buffers FAIL: {reason}", flush=True)
    sys.exit(1)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [word.strip() for word in expression[1:-1].split(",") if word.strip()]
    return [expression] if expression else []


def read_design(path, sizes):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the netlist: {error}")
    if not re.search(r"^\s*module\s", text, re.M) or not text.rstrip().endswith("endmodule"):
        fail(f"the netlist is cut off or holds no module: {path}")
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    unknown = sorted(master for master in count_masters(path) if master not in sizes and master not in modules)
    if unknown:
        fail(f"the netlist uses masters without a LEF size: {', '.join(unknown[:3])}")
    cells = read_netlist(path, sizes)
    if not cells:
        fail(f"the netlist holds no cells: {path}")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M):
        outputs.add(match.group(1))
    return cells, outputs


def read_layout(path):
    try:
        places = read_placement(path)
    except SystemExit as error:
        fail(f"cannot read the DEF: {error.code}")
    except (OSError, UnicodeDecodeError, ValueError, TypeError) as error:
        fail(f"cannot read the DEF: {error}")
    return {name.replace("\\", ""): place for name, place in places.items()}


def compare(cells, places):
    logical = {name.lstrip("\\"): master for name, (master, _) in cells.items() if not master.startswith(PHYSICAL)}
    placed = {name: master for name, (master, _, _) in places.items() if not master.startswith(PHYSICAL)}
    only_netlist = sorted(set(logical) - set(placed))
    only_def = sorted(set(placed) - set(logical))
    changed = sorted(name for name in set(logical) & set(placed) if logical[name] != placed[name])
    problems = []
    for label, names in (("only in the netlist", only_netlist), ("only in the DEF", only_def),
                         ("with another master in the DEF", changed)):
        if names:
            problems.append(f"{len(names)} {label} ({', '.join(names[:3])})")
    if problems:
        fail("the DEF does not match the netlist: " + ", ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--data-pins", help="file to take the flop D pins that hold buffers reach")
    arguments = parser.parse_args()

    sizes = read_library()
    cells, outputs = read_design(arguments.netlist, sizes)
    places = read_layout(arguments.def_file)
    compare(cells, places)
    try:
        geometry = read_geometry(arguments.geometry)
        parts, part_of = regions(geometry)
    except SystemExit as error:
        fail(str(error.code))
    except (OSError, ValueError) as error:
        fail(f"cannot read the geometry: {error}")
    heading = "region" if geometry.get("slot") == "rect" else "leg"
    unit = assign_units(cells)

    # CONNECTIONS
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, expression in pins.items():
            if pin not in OUTPUTS:
                for net in bits(expression):
                    loads[net].append((name, pin))
    holds = sorted((name for name in cells if HOLD.match(name)), key=lambda name: int(name[4:]))

    # TRACE
    # Each hold buffer is followed on its own, so a chain of them counts every member in its class.
    kind = {}
    owner = {}
    detail = Counter()
    data_pins = set()
    for hold in holds:
        master, pins = cells[hold]
        if not master.startswith(PASSING) or "Y" not in pins:
            fail(f"{hold} ({master}) has no buffer output to follow")
        ends = []
        seen = {hold}
        pending = [pins["Y"]]
        while pending:
            net = pending.pop()
            to_port = re.sub(r"\[\d+\]$", "", net) in outputs
            if to_port:
                ends.append(("port", None, net))
            elif not loads[net]:
                fail(f"{hold} cannot be traced: net {net} has no load")
            for cell, pin in loads[net]:
                sink_master, sink_pins = cells[cell]
                if sink_master.startswith(PASSING) and "Y" in sink_pins:
                    if cell not in seen:
                        seen.add(cell)
                        pending.append(sink_pins["Y"])
                elif sink_master in MEMORIES and pin not in MEMORY_CLOCKS[sink_master]:
                    ends.append(("macro", cell, pin))
                elif sink_master.startswith(FLOPS) and pin == "SI":
                    ends.append(("scan", cell, pin))
                elif sink_master.startswith(FLOPS) and pin == "D":
                    ends.append(("data", cell, pin))
                else:
                    ends.append(("logic", cell, pin))
        if not ends:
            fail(f"{hold} cannot be traced: its buffers form a loop")
        # Logic gates on the way are passed by, as they end in no hold check of their own here.
        classes = {label for label, _, _ in ends}
        checked = classes & set(CLASSES)
        if len(checked) == 1:
            kind[hold] = checked.pop()
        else:
            kind[hold] = "other"
            detail[" and ".join(sorted(classes))] += 1
        # Where the ends lie in several units, the buffer takes the unit that holds most of them.
        units = Counter("(port)" if cell is None else re.sub(r"\[\d+\]$", "[*]", unit.get(cell, "(top)"))
                        for _, cell, _ in ends)
        owner[hold] = min(units, key=lambda name: (-units[name], name))
        data_pins.update(cell.lstrip("\\") + "/D" for label, cell, _ in ends if label == "data")

    # TABLES
    by_unit = defaultdict(Counter)
    by_leg = defaultdict(Counter)
    for hold in holds:
        _, x, y = places[hold]
        leg = part_of(x, y)
        by_unit[owner[hold]][kind[hold]] += 1
        by_leg[leg][kind[hold]] += 1
    totals = Counter(kind.values())

    columns = " ".join(f"{label:>7s}" for label in CLASSES) + f" {'total':>7s}"
    print(f"{'unit':24s} {columns}")
    for name in sorted(by_unit, key=lambda name: (-sum(by_unit[name].values()), name)):
        row = by_unit[name]
        print(f"{name:24s} " + " ".join(f"{row[label]:7d}" for label in CLASSES) + f" {sum(row.values()):7d}")
    print()
    print(f"{heading:24s} {columns}")
    for leg in sorted(by_leg, key=parts.index):
        row = by_leg[leg]
        print(f"{leg:24s} " + " ".join(f"{row[label]:7d}" for label in CLASSES) + f" {sum(row.values()):7d}")
    print(f"{'all':24s} " + " ".join(f"{totals[label]:7d}" for label in CLASSES) + f" {len(holds):7d}")
    if detail:
        print("other: " + ", ".join(f"{count} at {label}" for label, count in detail.most_common()))
    print()
    for label in CLASSES:
        print(f"FIGURE hold_buffers_{label} {totals[label]}")
    print(f"FIGURE hold_buffers {len(holds)}")

    if arguments.data_pins:
        with open(arguments.data_pins, "w") as pin_file:
            pin_file.write("".join(f"{pin}\n" for pin in sorted(data_pins)))
    print("CHECK hold_buffers PASS")


if __name__ == "__main__":
    main()
