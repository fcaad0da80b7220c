#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

import numpy as np

from common import run_main, CannotRun, need_file
from layout import kit_lef_files, read_def, read_lef

KINDS = ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "AO22", "XOR2", "BUF")
TIES = ("TIELO", "TIEHI")
RADIUS_UM = 25.0  # the specification's spacing, Manhattan, from any cell to a spare of each kind
SHARE_PCT = 1.5  # the specification's cap on spares among placed cells
CLOCK_PINS = {"CLK", "clk", "GCLK"}
PASSING = ("BUF", "INV", "CKINV", "HB")  # buffers and inverters, through which clock and scan-enable trees run
SPARE = re.compile(r"^spare_(\d+)_")


def kind_of(master):
    match = re.match(r"^(.*?)x\d", master)
    if not match:
        raise CannotRun(f"the spare master {master} has no drive strength in its name")
    return match.group(1)


def main(results):
    parser = argparse.ArgumentParser(description="Spare cells: spacing, share, ties, and no clock or scan net")
    parser.add_argument("def_file")
    parser.add_argument("--share-pct", type=float, default=SHARE_PCT,
                        help="cap on spares among placed cells, for cases far smaller than the block")
    parser.add_argument("--used", action="store_true",
                        help="an ECO layout, where spares may drive logic and leave holes in the spacing")
    arguments = parser.parse_args()

    technology = read_lef(kit_lef_files())
    design = read_def(need_file(arguments.def_file, "DEF"), want_wires=False)
    if "NETS" not in design.sections:
        raise CannotRun(f"{arguments.def_file} has no NETS section")
    units = design.units

    # CELLS
    spares = {}
    cells = []
    for component in design.components.values():
        master = technology.masters.get(component.master)
        if master is None:
            raise CannotRun(f"the cell {component.master} of {component.name} is in no LEF that was read")
        if master.is_macro or master.is_physical:
            continue
        width, height = (master.width, master.height)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (component.x / units + width / 2, component.y / units + height / 2)
        if SPARE.match(component.name):
            spares[component.name] = (kind_of(component.master), centre, component)
        else:
            cells.append(centre)
    if not cells:
        raise CannotRun("the DEF holds no standard cells but spares")
    if not spares:
        raise CannotRun("the DEF holds no spare cells (names spare_N_...)")

    # CONNECTIONS
    pins_of_net = {}
    nets_of_spare = defaultdict(dict)
    nets_of_cell = defaultdict(dict)
    for net in design.nets.values():
        pins_of_net[net.name] = net.connections
        for instance, pin in net.connections:
            nets_of_cell[instance][pin] = net.name
            if instance in spares:
                nets_of_spare[instance][pin] = net.name

    # Clock nets are those with a clock pin and every net up their trees through buffers and inverters,
    # the clock ports' nets included. Scan-enable nets are traced from the SE pins alike. A scan input's
    # net also carries functional loads, so an ECO's spare may read it but not drive it.
    def traced(start_pins):
        found = {net for net, pins in pins_of_net.items() if any(pin in start_pins for _, pin in pins)}
        pending = list(found)
        while pending:
            net = pending.pop()
            for instance, pin in pins_of_net[net]:
                component = design.components.get(instance)
                if component is None or instance in spares or not component.master.startswith(PASSING):
                    continue
                master = technology.masters.get(component.master)
                if master is None or master.pins.get(pin) != "OUTPUT":
                    continue
                for other_pin, other_net in nets_of_cell[instance].items():
                    if master.pins.get(other_pin) == "INPUT" and other_net not in found:
                        found.add(other_net)
                        pending.append(other_net)
        return found

    clock_nets = traced(CLOCK_PINS)
    enable_nets = traced({"SE"})
    scan_input_nets = {net for net, pins in pins_of_net.items() if any(pin == "SI" for _, pin in pins)}
    driven_nets = {net for net, pins in pins_of_net.items()
                   if any(instance == "PIN" or (instance in design.components and technology.masters.get(
                       design.components[instance].master) is not None and technology.masters[
                       design.components[instance].master].pins.get(pin) == "OUTPUT") for instance, pin in pins)}
    reasons = []
    used = set()
    on_clock_or_scan = []
    loose = []
    floating = []
    for name, (kind, _, component) in spares.items():
        master = technology.masters[component.master]
        cluster = SPARE.match(name).group(1)
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
        for pin, net in nets_of_spare[name].items():
            barred = clock_nets | enable_nets | (scan_input_nets if pin in outputs else set())
            if net in barred:
                on_clock_or_scan.append(f"{name}/{pin}")
        if component.status != "FIXED":
            reasons.append(f"{name} is {component.status or 'unplaced'}, not fixed")
        if kind in TIES:
            continue
        if any(pin in nets_of_spare[name] for pin in outputs):
            used.add(name)
            floating += [f"{name}/{pin}" for pin in inputs if nets_of_spare[name].get(pin) not in driven_nets]
            continue
        for pin in inputs:
            net = nets_of_spare[name].get(pin)
            drivers = [instance for instance, _ in pins_of_net.get(net, [])
                       if instance in spares and spares[instance][0] in TIES
                       and SPARE.match(instance).group(1) == cluster]
            if not drivers:
                loose.append(f"{name}/{pin}")
    if on_clock_or_scan:
        reasons.append(f"{len(on_clock_or_scan)} spare pins on a clock or scan net ({', '.join(on_clock_or_scan[:5])})")
    if floating:
        reasons.append(f"{len(floating)} inputs of used spares have no driver ({', '.join(floating[:5])})")
    if loose:
        reasons.append(f"{len(loose)} inputs of unused spares are not tied in their own cluster "
                       f"({', '.join(loose[:5])})")
    if used and not arguments.used:
        reasons.append(f"{len(used)} spares drive logic in a layout that should have none ({', '.join(sorted(used)[:5])})")

    # SPACING
    # Distances run between cell centres. In an ECO layout the spares that now drive logic are left out.
    points = np.array(cells)
    for kind in KINDS:
        places = np.array([centre for name, (spare_kind, centre, _) in spares.items()
                           if spare_kind == kind and name not in used])
        if not len(places):
            reasons.append(f"no free spare {kind}")
            continue
        nearest = np.full(len(points), np.inf)
        for start in range(0, len(places), 64):
            block = places[start:start + 64]
            distance = np.abs(points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
            nearest = np.minimum(nearest, distance)
        farthest = float(nearest.max())
        results.figure(f"spare_distance_um_{kind.lower()}", round(farthest, 2))
        far = int((nearest > RADIUS_UM).sum())
        if far and not arguments.used:
            reasons.append(f"{far} cells lie over {RADIUS_UM:g} um from a spare {kind} (farthest {farthest:.1f} um)")
        elif far:
            results.note(f"{far} cells lie over {RADIUS_UM:g} um from a free spare {kind} after the ECO")

    # SHARE
    count = len(spares)
    share = 100.0 * count / len(cells)
    clusters = {SPARE.match(name).group(1) for name in spares}
    results.figure("spare_cells", count)
    results.figure("spare_clusters", len(clusters))
    results.figure("spare_cells_used", len(used))
    results.figure("placed_cells_without_spares", len(cells))
    results.figure("placed_cells_with_spares", len(cells) + count)
    results.figure("spare_share_pct", round(share, 3))
    kinds = Counter(kind for kind, _, _ in spares.values())
    results.note("spares by kind: " + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)))
    if share > arguments.share_pct:
        reasons.append(f"spares are {share:.2f}% of the placed cells, over {arguments.share_pct:g}%")
    results.verdict("spare_cells", reasons)


if __name__ == "__main__":
    run_main("spare_cells", main)
