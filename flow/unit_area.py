#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

from floorplan import MACROS, read_sizes

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return "(top)" if head == name else head


def read_netlist(path, sizes):
    cells = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.strip() + "\n") if statement.strip() else None
        if not match or match.group(1) not in sizes:
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
    return cells


def main():
    sizes = read_sizes()
    cells = read_netlist(sys.argv[1], sizes)

    # CONES
    # Gates carry made-up names after flattening, so each gate is given the unit of the registers or
    # macros whose input cones it lies in, by a walk back from their inputs.
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                driver[net] = name
    unit = {}
    sequential = [name for name, (master, _) in cells.items()
                  if master in MACROS or master.startswith(("DFF", "SDF", "ICG"))]
    for name in sequential:
        unit[name] = unit_of(name)
    pending = [(name, unit[name]) for name in sequential]
    while pending:
        name, owner = pending.pop()
        for pin, net in cells[name][1].items():
            if pin.split("[")[0] in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = owner
                pending.append((source, owner))

    area = defaultdict(float)
    count = Counter()
    flops = Counter()
    for name, (master, _) in cells.items():
        if master in MACROS:
            continue
        owner = unit.get(name, unit_of(name))
        width, height = sizes[master]
        area[owner] += width * height
        count[owner] += 1
        if master.startswith(("DFF", "SDF")):
            flops[owner] += 1

    print(f"{'unit':24s} {'cells':>8s} {'flops':>7s} {'area_um2':>10s}")
    for owner in sorted(area, key=lambda u: -area[u]):
        print(f"{owner:24s} {count[owner]:8d} {flops[owner]:7d} {area[owner]:10.1f}")
    groups = defaultdict(list)
    for owner in area:
        groups[re.sub(r"\[\d+\]$", "[*]", owner)].append(owner)
    for base, members in sorted(groups.items()):
        if len(members) > 1:
            print(f"{base:24s} {len(members)} copies, {sum(count[m] for m in members) / len(members):.0f} cells "
                  f"and {sum(area[m] for m in members) / len(members):.1f} um2 each")
    print(f"{'total':24s} {sum(count.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
