#!/usr/bin/env python3
import argparse
import re

from common import run_main, need_file, CannotRun


def read_pins(path):
    text = need_file(path, "DEF").read_text()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no PINS section")
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        words = entry.split()
        pins[words[0]] = " ".join(words)
    if len(pins) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return pins


def main(results):
    parser = argparse.ArgumentParser(description="Pins of a layout against those of the slot's reference layout")
    parser.add_argument("reference")
    parser.add_argument("layout")
    arguments = parser.parse_args()

    reference, layout = read_pins(arguments.reference), read_pins(arguments.layout)
    results.figure("pins", len(layout))

    # Each pin's entry holds its net, direction, use, layers, shapes, status, place and orientation.
    reasons = []
    missing = sorted(set(reference) - set(layout))
    extra = sorted(set(layout) - set(reference))
    moved = sorted(name for name in set(reference) & set(layout) if reference[name] != layout[name])
    for label, names in (("missing", missing), ("not in the reference", extra), ("differ", moved)):
        if names:
            reasons.append(f"{len(names)} pins {label} ({', '.join(names[:5])}{' and more' if len(names) > 5 else ''})")
    results.figure("pins_differ", len(missing) + len(extra) + len(moved))
    results.verdict("same_pins", reasons)


if __name__ == "__main__":
    run_main("same_pins", main)
