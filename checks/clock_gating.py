#!/usr/bin/env python3
import argparse
from collections import Counter

from common import run_main, CannotRun
from netlist import load_netlist, drivers_and_loads

LIMIT_PCT = 90.0  # the specification's floor for flops behind a clock gate


def clock_source(net, drivers, flat, kinds, port_of):
    """Follows a clock net back through buffers and inverters to a clock gate, a port or other logic."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in port_of:
            return "port", port_of[net]
        if net in flat.constants.values():
            return "constant", None
        found = drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "multiple drivers"), None
        cell, pin = found[0]
        kind = kinds.get(cell.master)
        role = kind.role if kind else "logic"
        if role == "clock_gate":
            return "gate", cell
        if role in ("buffer", "inverter"):
            net = cell.pins[kind.inputs[0]]
            continue
        return "logic", cell
    return "loop", None


def main(results):
    parser = argparse.ArgumentParser(description="Share of flops whose clock passes a clock gate")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    _, kinds, flat, directions = load_netlist(arguments.netlist, arguments.top)
    drivers, _ = drivers_and_loads(flat, directions)
    port_of = {net: bit for bit, net in flat.ports.items() if flat.directions.get(bit) == "input"}

    # TRACE EACH FLOP
    sources = Counter()
    ungated_by_port = Counter()
    problems = []
    flops = 0
    for cell in flat.cells:
        kind = kinds.get(cell.master)
        if kind is None or kind.role != "flop":
            continue
        flops += 1
        if not kind.clock_pins or kind.clock_pins[0] not in cell.pins:
            problems.append(f"{cell.name} has no clock connection")
            continue
        source, where = clock_source(cell.pins[kind.clock_pins[0]], drivers, flat, kinds, port_of)
        sources[source] += 1
        if source == "port":
            ungated_by_port[where] += 1
        elif source in ("logic", "constant"):
            results.note(f"the clock of {cell.name} comes from {source}" + (f" {where.name} ({where.master})" if where else ""))
        elif source != "gate":
            problems.append(f"the clock of {cell.name} is {source}")

    if flops == 0:
        raise CannotRun("the netlist holds no flops that Liberty describes")
    share = 100.0 * sources["gate"] / flops
    results.figure("flops", flops)
    results.figure("gated_flops", sources["gate"])
    for port, count in sorted(ungated_by_port.items()):
        results.figure(f"ungated_flops_{port}", count)
    results.figure("clock_gated_pct", round(share, 2))
    reasons = problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else [])
    if share < LIMIT_PCT:
        reasons.insert(0, f"{share:.2f}% of {flops} flops are behind a clock gate, below the specification's {LIMIT_PCT}%")
    results.verdict("clock_gating", reasons)


if __name__ == "__main__":
    run_main("clock_gating", main)
