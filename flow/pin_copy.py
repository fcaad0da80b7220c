#!/usr/bin/env python3
"""Writes place_pin commands that put every signal pin where a DEF has it.

Usage: pin_copy.py SOURCE_DEF OUTPUT_TCL
"""
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = Path(sys.argv[1]).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"pin_copy: {sys.argv[1]} has no units or no PINS section")
scale = float(units.group(1))

PIN = re.compile(r"- (\S+) \+ NET \S+.*?\+ USE (\w+)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.S)
lines = []
for entry in section.group(1).split("\n    - ")[0:]:
    entry = entry.strip()
    if not entry.startswith("- "):
        entry = "- " + entry
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    match = PIN.match(entry)
    if not match:
        sys.exit(f"pin_copy: unparsed pin: {entry.splitlines()[0]}")
    name, use, layer, x1, y1, x2, y2, status, x, y, orient = match.groups()
    if orient != "N":
        sys.exit(f"pin_copy: {name} is placed {orient}; only N is handled")
    x1, y1, x2, y2, x, y = (int(value) for value in (x1, y1, x2, y2, x, y))
    center_x = (x + (x1 + x2) / 2) / scale
    center_y = (y + (y1 + y2) / 2) / scale
    width, height = (x2 - x1) / scale, (y2 - y1) / scale
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{center_x:.3f} {center_y:.3f}}} "
                 f"-pin_size {{{width:.3f} {height:.3f}}}")
    if status == "PLACED":
        lines.append(f"foreach bpin [[$block findBTerm {{{name}}}] getBPins] {{ $bpin setPlacementStatus PLACED }}")
if not lines:
    sys.exit(f"pin_copy: {sys.argv[1]} has no signal pins")
Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
print(f"pin_copy: {sum(1 for line in lines if line.startswith('place_pin'))} pins")
