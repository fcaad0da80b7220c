#!/usr/bin/env python3
"""Sets each endpoint's slack after an ECO beside its slack before, and lists those that moved."""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PORT_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_endpoints(path):
    slacks = {}
    group = None
    for line in open(path):
        line = line.rstrip()
        header = re.match(r"^(max|min)_delay/(setup|hold) group (\S+)$", line)
        if header:
            group = header.group(3)
            continue
        match = ROW.match(line) or PORT_ROW.match(line)
        if match and group:
            slacks[(group, match.group(1))] = float(match.groups()[-2])
    if not slacks:
        sys.exit(f"compare_endpoints: no endpoint rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--check", required=True, help="setup or hold, for the printout")
    parser.add_argument("--moved-ps", type=float, default=2.0)
    arguments = parser.parse_args()

    before = read_endpoints(arguments.before)
    after = read_endpoints(arguments.after)
    lost = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    moved = sorted(((after[key] - before[key], key) for key in set(before) & set(after)
                    if abs(after[key] - before[key]) > arguments.moved_ps), key=lambda item: item[0])
    print(f"{arguments.check}: {len(before)} endpoints before, {len(after)} after, "
          f"worst {min(before.values()):.1f} ps before and {min(after.values()):.1f} ps after")
    for key in lost:
        print(f"{arguments.check}: only before: {key[0]} {key[1]} {before[key]:.1f}")
    for key in new:
        print(f"{arguments.check}: only after: {key[0]} {key[1]} {after[key]:.1f}")
    for change, key in moved:
        print(f"{arguments.check}: moved {change:+.1f} ps: {key[0]} {key[1]} {before[key]:.1f} -> {after[key]:.1f}")
    print(f"{arguments.check}: {len(moved)} endpoints moved by more than {arguments.moved_ps:g} ps")


if __name__ == "__main__":
    main()
