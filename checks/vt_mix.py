#!/usr/bin/env python3
import argparse
import re
from collections import Counter

from common import run_main, CannotRun
from netlist import load_netlist

LIMIT_PCT = 28.0  # the specification's cap on SLVT cells
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main(results):
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    technology, _, flat, _ = load_netlist(arguments.netlist, arguments.top)

    # COUNT BY FLAVOUR
    # Fill, decap and tap cells carry no logic and are left out, because their thousands of copies would dilute
    # the share of SLVT logic cells.
    flavours = Counter()
    physical = macros = 0
    for cell in flat.cells:
        master = technology.masters.get(cell.master)
        if master is None:
            raise CannotRun(f"the cell {cell.master} of {cell.name} is in no LEF that was read")
        if master.is_macro:
            macros += 1
            continue
        if master.is_physical:
            physical += 1
            continue
        match = VT_SUFFIX.search(cell.master)
        if not match:
            raise CannotRun(f"the cell {cell.master} of {cell.name} has no threshold flavour in its name")
        flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        raise CannotRun("the netlist holds no standard cells")
    share = 100.0 * flavours["SL"] / total
    results.figure("vt_cells", total)
    for flavour in ("L", "R", "SL", "SRAM"):
        results.figure(f"vt_cells_{flavour}", flavours[flavour])
    results.note("fill, decap and tap cells and the macros are not counted")
    results.figure("vt_skipped_physical", physical)
    results.figure("vt_skipped_macros", macros)
    results.figure("slvt_pct", round(share, 2))
    results.verdict("vt_mix", [] if share <= LIMIT_PCT else [f"SLVT is {share:.2f}% of {total} cells, above the specification's {LIMIT_PCT}%"])


if __name__ == "__main__":
    run_main("vt_mix", main)
