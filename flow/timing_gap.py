#!/usr/bin/env python3
"""Sums up what flow/timing_gap.tcl wrote: failing setup endpoints by unit, a histogram of setup slack, the
worst paths split into clock-to-output, logic, wire, clock skew and the rest, the port groups' worst slack,
and the SLVT cells that the specification's cap leaves free."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SLVT_CAP_PCT = 28.0   # the specification's cap on SLVT cells
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$")
ENDPOINT_PORT = re.compile(r"^(\S+) \((?:output|input)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$")
STEP = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+) \((\S+)\)$")
BINS = [-80, -60, -40, -30, -20, -10, 0, 10, 20, 40, 80]
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")  # flops, SRAMs, the register files' two ports
MEMORY_PREFIXES = ("fakeram", "fakeregfile")


class GapError(Exception):
    pass


def unit_of(name):
    """The unit is the first part of a hierarchical cell name; cells made by the layout sit at the top."""
    if "." not in name.split("/")[0]:
        return "(top)" if "/" in name else "(port)"
    return name.split(".")[0]


def read_endpoints(path):
    worst = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        match = ENDPOINT.match(line)
        if match:
            name, slack = match.group(1), float(match.group(5))
        else:
            match = ENDPOINT_PORT.match(line)
            if not match:
                if line and line[0].isalnum() and ("MET" in line or "VIOLATED" in line):
                    raise GapError(f"unparsed endpoint line: {line}")
                continue
            name, slack = match.group(1), float(match.group(4))
        worst[name] = min(slack, worst.get(name, slack))
    if not worst:
        raise GapError(f"{path} holds no endpoints")
    return worst


def split_paths(path):
    blocks, block = [], []
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:") and block:
            blocks.append(block)
            block = []
        block.append(line)
    if block and any(line.startswith("Startpoint:") for line in block):
        blocks.append(block)
    return blocks


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def breakdown(block):
    """Splits one path into its parts, in ps. Skew is the launch clock's latency less the capture clock's."""
    text = "\n".join(block)
    start = re.search(r"Startpoint: (\S+)", text).group(1)
    end = re.search(r"Endpoint: (\S+)", text).group(1)
    slack_match = re.search(r"^\s*([-\d.]+)\s+slack", text, re.M)
    if not slack_match:
        raise GapError(f"no slack in the path from {start}")
    parts = Counter()
    lines = [line for line in block if line.strip()]
    arrival_index = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch, capture = lines[:arrival_index], lines[arrival_index + 1:]

    # LAUNCH
    edge = None
    from_port = False
    steps = []
    for line in launch:
        match = re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match:
            edge = float(match.group(2))
            continue
        if "input external delay" in line:
            parts["external"] += float(line.split()[0])
            from_port = True
            continue
        match = STEP.match(line)
        if match:
            steps.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
    if edge is None and not from_port:
        raise GapError(f"no launch edge in the path from {start}")
    launch_latency = 0.0
    data = steps
    clock_pin = next((i for i, step in enumerate(steps) if step[2] in (f"{start}/{pin}" for pin in CLOCK_PINS)), None)
    if clock_pin is not None:
        launch_latency = steps[clock_pin][1] - edge
        output = steps[clock_pin + 1]
        parts["clock_to_output_sram" if output[3].startswith(MEMORY_PREFIXES) else "clock_to_output_flop"] += output[0]
        data = steps[clock_pin + 2:]
    for index, step in enumerate(data):
        following = data[index + 1] if index + 1 < len(data) else None
        if step[3] in ("in", "out"):
            parts["wire"] += step[0]
        elif following is not None and instance_of(following[2]) == instance_of(step[2]):
            parts["wire"] += step[0]
        elif following is None:
            parts["wire"] += step[0]
        else:
            parts["logic"] += step[0]

    # CAPTURE
    capture_edge = None
    capture_latency = 0.0
    capture_found = False
    for line in capture:
        match = re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match:
            capture_edge = float(match.group(2))
            continue
        match = STEP.match(line)
        if match and match.group(4) in (f"{end}/CLK", f"{end}/clk") and capture_edge is not None:
            capture_latency = float(match.group(2)) - capture_edge
            capture_found = True
        for label, key in (("library setup time", "setup"), ("uncertainty", "uncertainty"),
                           ("output external delay", "external"), ("clock reconvergence pessimism", "crpr")):
            if label in line:
                parts[key] += -float(line.split()[0]) if key != "crpr" else float(line.split()[0])
    # A port's delay counts from the mean clock arrival at the registers, which the external delay holds, so
    # a path from or to a port has no skew of its own here.
    parts["skew"] = launch_latency - capture_latency if clock_pin is not None and capture_found else 0.0
    required_period = None
    if edge is not None and capture_edge is not None:
        required_period = capture_edge - edge
    elif capture_edge is not None:
        required_period = capture_edge
    return start, end, float(slack_match.group(1)), required_period, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gap_dir")
    parser.add_argument("--vt-report", required=True, help="output of checks/vt_mix.py on the layout's netlist")
    parser.add_argument("--paths", type=int, default=20)
    arguments = parser.parse_args()
    gap = Path(arguments.gap_dir)

    worst = read_endpoints(gap / "endpoints.rpt")
    failing = {name: slack for name, slack in worst.items() if slack < 0}
    print(f"GAP endpoints {len(worst)} timed, {len(failing)} failing setup at the slow corner, "
          f"worst {min(worst.values()):.1f} ps, total {sum(failing.values()):.1f} ps")

    print("\nFailing endpoints by unit")
    by_unit = defaultdict(list)
    for name, slack in failing.items():
        by_unit[unit_of(name)].append(slack)
    print(f"{'unit':<16}{'endpoints':>10}{'worst ps':>10}{'total ps':>11}")
    for unit, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"{unit:<16}{len(slacks):>10}{min(slacks):>10.1f}{sum(slacks):>11.1f}")

    print("\nSetup slack of every endpoint")
    counts = Counter()
    for slack in worst.values():
        bin_index = next((i for i, edge in enumerate(BINS) if slack < edge), len(BINS))
        counts[bin_index] += 1
    for index in range(len(BINS) + 1):
        low = f"{BINS[index - 1]}" if index else "below"
        high = f"{BINS[index]}" if index < len(BINS) else "above"
        label = f"{low} to {high} ps" if index and index < len(BINS) else (f"below {BINS[0]} ps" if not index else f"{BINS[-1]} ps and above")
        print(f"{label:<20}{counts[index]:>8}")

    print(f"\nThe {arguments.paths} worst paths, in ps (skew is the launch clock's derated latency less the capture "
          "clock's, and crpr the pessimism that sign-off gives back on their common branch)")
    header = ["slack", "c2q sram", "c2q flop", "logic", "wire", "skew", "crpr", "setup", "uncert", "external", "startpoint",
              "endpoint"]
    print("\t".join(header))
    rows = []
    for block in split_paths(gap / "paths.rpt"):
        rows.append(breakdown(block))
    rows.sort(key=lambda row: row[2])
    seen = set()
    listed = 0
    totals = Counter()
    for start, end, slack, period, parts in rows:
        if end in seen:
            continue
        seen.add(end)
        listed += 1
        totals.update(parts)
        print("\t".join([f"{slack:.1f}"] + [f"{parts[key]:.1f}" for key in
                                             ("clock_to_output_sram", "clock_to_output_flop", "logic", "wire", "skew",
                                              "crpr", "setup", "uncertainty", "external")] + [start, end]))
        if listed == arguments.paths:
            break
    if listed < arguments.paths:
        raise GapError(f"only {listed} paths in {gap / 'paths.rpt'}")
    print("mean\t\t" + "\t".join(f"{totals[key] / listed:.1f}" for key in
                                 ("clock_to_output_sram", "clock_to_output_flop", "logic", "wire", "skew", "crpr",
                                  "setup", "uncertainty", "external")))

    print("\nPort groups, worst setup slack")
    for line in (gap / "ports.rpt").read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] != "PORT":
            raise GapError(f"unparsed port line: {line}")
        print(f"{words[1]:<14}{float(words[2]):>8.1f} ps  {words[3]} -> {words[4]}")

    figures = {}
    for line in Path(arguments.vt_report).read_text().splitlines():
        match = re.match(r"FIGURE (vt_cells\w*) (\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "vt_cells" not in figures or "vt_cells_SL" not in figures:
        raise GapError("the Vt report gives no cell counts")
    cap = int(figures["vt_cells"] * SLVT_CAP_PCT / 100)
    print(f"\nSLVT: {figures['vt_cells_SL']} of {figures['vt_cells']} cells "
          f"({100.0 * figures['vt_cells_SL'] / figures['vt_cells']:.1f}%); the cap of {SLVT_CAP_PCT:.0f}% "
          f"leaves {cap - figures['vt_cells_SL']} cells for swapping")


if __name__ == "__main__":
    try:
        main()
    except (GapError, StopIteration, AttributeError) as error:
        print(f"timing gap: cannot run: {error}")
        sys.exit(1)
