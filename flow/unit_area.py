#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

from floorplan import MACROS, count_masters, read_sizes

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if head == name:
        return "(top)"
    return head


def main():
    netlist = sys.argv[1]
    sizes = read_sizes()
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) not in sizes:
            continue
        master, name = match.groups()
        if master in MACROS:
            continue
        unit = unit_of(name)
        width, height = sizes[master]
        cells[unit] += 1
        area[unit] += width * height
        if master.startswith(("DFF", "SDF", "ICG")):
            flops[unit] += 1

    # per-unit table, with arrays of one unit summed under their base name as well
    groups = defaultdict(list)
    for unit in cells:
        groups[re.sub(r"\[\d+\]$|_\d+$", "[*]", unit)].append(unit)
    print(f"{'unit':32s} {'cells':>8s} {'flops':>7s} {'area_um2':>10s}")
    for unit in sorted(cells, key=lambda u: -area[u]):
        print(f"{unit:32s} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
    print()
    for base, members in sorted(groups.items()):
        if len(members) > 1:
            total = sum(area[m] for m in members)
            count = sum(cells[m] for m in members)
            print(f"{base:32s} {len(members)} copies, {count / len(members):.0f} cells and "
                  f"{total / len(members):.1f} um2 each")
    print(f"{'total':32s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
