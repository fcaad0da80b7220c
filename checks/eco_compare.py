#!/usr/bin/env python3
"""Holds an ECO's layout to its swap list: its DEF must equal the layout it started from, line for line,
except that each listed component has its new master, with its place, orientation and status unchanged."""
import argparse
import sys
from pathlib import Path


def read_swaps(path):
    swaps = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path} line {number}: wanted an instance and a master, got '{line.strip()}'")
        if words[0] in swaps:
            raise ValueError(f"{path} line {number}: {words[0]} is listed twice")
        swaps[words[0]] = words[1]
    if not swaps:
        raise ValueError(f"{path} lists no swap")
    return swaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="the DEF that the ECO started from")
    parser.add_argument("after", type=Path, help="the ECO's DEF")
    parser.add_argument("swaps", type=Path, help="lines of 'instance master'; '#' starts a comment")
    arguments = parser.parse_args()

    try:
        swaps = read_swaps(arguments.swaps)
        before = arguments.before.read_text().splitlines()
        after = arguments.after.read_text().splitlines()
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"CHECK eco_layout FAIL: cannot run: {error}")
        return 2
    if not any(line.startswith("COMPONENTS ") for line in before):
        print(f"CHECK eco_layout FAIL: cannot run: {arguments.before} has no COMPONENTS section")
        return 2
    if len(before) != len(after):
        print(f"CHECK eco_layout FAIL: {arguments.after} has {len(after)} lines, {arguments.before} {len(before)}")
        return 1

    reasons = []
    seen = {}
    section = None
    for number, (old, new) in enumerate(zip(before, after), 1):
        words = old.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        if old == new:
            if section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[1] in swaps:
                seen.setdefault(words[1], []).append(number)
                if words[2] != swaps[words[1]]:
                    reasons.append(f"line {number}: {words[1]} keeps its master {words[2]}")
            continue
        new_words = new.split()
        if section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[1] in swaps:
            seen.setdefault(words[1], []).append(number)
            if len(new_words) != len(words) or new_words[:2] != words[:2] or new_words[3:] != words[3:]:
                reasons.append(f"line {number}: {words[1]} changed more than its master: '{new.strip()[:100]}'")
            elif new_words[2] != swaps[words[1]]:
                reasons.append(f"line {number}: {words[1]} became {new_words[2]}, listed as {swaps[words[1]]}")
            continue
        reasons.append(f"line {number} differs: '{old.strip()[:80]}' became '{new.strip()[:80]}'")
        if len(reasons) >= 5:
            break
    for name in swaps:
        if name not in seen:
            reasons.append(f"{name} is not a component of {arguments.before}")
        elif len(seen[name]) > 1:
            reasons.append(f"{name} appears {len(seen[name])} times")
    changed = sum(1 for name in seen if name in swaps)
    print(f"FIGURE eco_swapped_cells {changed}")
    if reasons:
        print(f"CHECK eco_layout FAIL: {'; '.join(reasons)}")
        return 1
    print(f"NOTE {len(swaps)} components have their new masters and nothing else changed")
    print("CHECK eco_layout PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
