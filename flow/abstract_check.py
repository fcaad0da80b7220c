#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Shapes on the notch edge may reach past it by at most half the M4 pitch. The rails along the notch's
# south edge are shared with the rows below and reach 9 nm into it, and line ends at the estimate pins 11 nm.
EDGE_TOLERANCE = 0.024
BLOCK_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PINS = ("VDD", "VSS")
PARTS = ("south-west", "south", "south-east", "west", "middle", "east", "north-west", "north", "north-east")


def read_geometry(path):
    boxes = {}
    for name in ("die_box", "notch_box"):
        found = re.search(rf"^set {name} \{{([^}}]*)\}}", path.read_text(), re.M)
        if not found:
            raise ValueError(f"{path} sets no {name}")
        boxes[name] = tuple(float(value) for value in found.group(1).split())
    return boxes["die_box"], boxes["notch_box"]


def read_slot(path):
    found = re.search(r"^set slot (\w+)\s*$", path.read_text(), re.M)
    slot = found.group(1) if found else "l"
    if slot not in ("l", "rect"):
        raise ValueError(f"{path} sets the unknown slot {slot}")
    return slot


def read_abstract(path):
    size = None
    shapes = []
    owner = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:5]]
            shapes.append((owner, layer, *values))
        elif words[0] == "POLYGON":
            raise ValueError(f"{path} has a polygon, which this check does not read")
    return size, shapes


def overlap(shape, box):
    _, _, x0, y0, x1, y1 = shape
    return min(x1, box[2]) - max(x0, box[0]), min(y1, box[3]) - max(y0, box[1])


def main():
    parser = argparse.ArgumentParser(description="Check that a block abstract describes the L and leaves the notch free")
    parser.add_argument("lef", type=Path)
    parser.add_argument("geometry", type=Path, help="the floorplan's geometry.tcl")
    arguments = parser.parse_args()
    try:
        die, notch = read_geometry(arguments.geometry)
        slot = read_slot(arguments.geometry)
        size, shapes = read_abstract(arguments.lef)
        if slot == "rect" and notch:
            raise ValueError(f"{arguments.geometry} sets a rectangular slot with a notch_box")
        if slot == "l" and len(notch) != 4:
            raise ValueError(f"{arguments.geometry} sets no notch_box of four numbers")
    except (OSError, ValueError) as error:
        print(f"CHECK abstract FAIL: cannot run: {error}")
        return 2
    failed = False

    # OUTLINE
    expected = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if size != expected:
        print(f"CHECK abstract_outline FAIL: SIZE is {size}, the die is {expected[0]} by {expected[1]}")
        failed = True
    else:
        print("CHECK abstract_outline PASS")
    if slot == "rect":
        return 1 if check_rectangle(die, shapes) or failed else 0

    # NOTCH
    intruders = []
    deepest = 0.0
    for shape in shapes:
        width, height = overlap(shape, notch)
        if width > 0 and height > 0:
            depth = min(width, height)
            deepest = max(deepest, depth)
            if depth > EDGE_TOLERANCE:
                intruders.append(shape)
    print(f"FIGURE abstract_notch_depth_um {deepest:.3f}")
    if intruders:
        owner, layer, *box = intruders[0]
        count = f"{len(intruders)} shape lies" if len(intruders) == 1 else f"{len(intruders)} shapes lie"
        print(f"CHECK abstract_notch FAIL: {count} in the notch, the first {owner} on {layer} "
              f"at {' '.join(f'{value:g}' for value in box)}")
        failed = True
    else:
        print("CHECK abstract_notch PASS")

    # LEGS
    corner_x, corner_y = notch[0], notch[1]
    legs = {"west": (die[0], die[1], corner_x, die[3]), "east": (corner_x, die[1], die[2], corner_y)}
    empty = []
    for layer in BLOCK_LAYERS:
        for leg, box in legs.items():
            if not any(shape[0] == "OBS" and shape[1] == layer and min(overlap(shape, box)) > 0 for shape in shapes):
                empty.append(f"{layer} in the {leg} leg")
    missing = [name for name in SUPPLY_PINS if not any(shape[0] == name for shape in shapes)]
    if empty or missing:
        reasons = ([f"no obstruction on {', '.join(empty)}"] if empty else []) + \
                  ([f"no supply pin {', '.join(missing)}"] if missing else [])
        print(f"CHECK abstract_legs FAIL: {'; '.join(reasons)}")
        failed = True
    else:
        print("CHECK abstract_legs PASS")
    return 1 if failed else 0


def check_rectangle(die, shapes):
    """The rectangular slot's abstract: every shape inside the die, and metal of ours over all of it."""
    print("NOTE the rectangular slot has no notch, so abstract_notch does not apply")
    reasons = []

    # OUTSIDE THE DIE
    outside = [shape for shape in shapes if shape[2] < die[0] - EDGE_TOLERANCE or shape[3] < die[1] - EDGE_TOLERANCE
               or shape[4] > die[2] + EDGE_TOLERANCE or shape[5] > die[3] + EDGE_TOLERANCE]
    if outside:
        owner, layer, *box = outside[0]
        reasons.append(f"{len(outside)} shapes reach outside the die, the first {owner} on {layer} "
                       f"at {' '.join(f'{value:g}' for value in box)}")

    # COVER
    # The die is cut into three by three parts, and each layer's obstructions must reach every part, so
    # that no corner is left open as the L's notch was.
    width = (die[2] - die[0]) / 3
    height = (die[3] - die[1]) / 3
    open_parts = {}
    for index, part in enumerate(PARTS):
        left = die[0] + (index % 3) * width
        bottom = die[1] + (index // 3) * height
        box = (left, bottom, left + width, bottom + height)
        layers = [layer for layer in BLOCK_LAYERS
                  if not any(shape[0] == "OBS" and shape[1] == layer and min(overlap(shape, box)) > EDGE_TOLERANCE
                             for shape in shapes)]
        if layers:
            open_parts[part] = layers
    print(f"FIGURE abstract_open_parts {len(open_parts)}")
    for part, layers in open_parts.items():
        reasons.append(f"no obstruction in the {part} part on {', '.join(layers)}")
    missing = [name for name in SUPPLY_PINS if not any(shape[0] == name for shape in shapes)]
    if missing:
        reasons.append(f"no supply pin {', '.join(missing)}")
    if reasons:
        print(f"CHECK abstract_rectangle FAIL: {'; '.join(reasons)}")
        return True
    print("CHECK abstract_rectangle PASS")
    return False


if __name__ == "__main__":
    sys.exit(main())
