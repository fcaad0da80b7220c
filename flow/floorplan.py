#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64"]

# SIZES AND MARGINS
UTILIZATION = 0.62        # synthesized cells and macros over the L's core
NOTCH_WIDTH = 0.40        # share of the box width taken by the notch
NOTCH_HEIGHT = 0.45       # share of the box height taken by the notch
CORE_MARGIN = 2.16        # die edge to core edge, 8 rows
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
BANK_CHANNEL = 16.2       # shared channel between two facing bank columns
MACRO_GAP = 0.27          # between macros that stand back to back or stacked, room for track snapping
HALO_X = 1.08             # rows are cut this far from a macro's sides
BANKS_PER_COLUMN = 3
MIN_WEST_STRIP = 30.0     # logic beside the bank block in the west leg


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def read_sizes():
    sizes = {}
    files = [PLATFORM / "lef" / name for name in CELL_LEFS]
    files += [PLATFORM / "lef" / f"{name}.lef" for name in MACROS]
    for path in files:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def count_masters(netlist):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = read_sizes()
    counts = count_masters(args.netlist)
    unknown = [name for name in counts if name not in sizes and name != "archerfish_cpm"]
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(sorted(unknown)[:5])}")

    # MEASURED AREAS
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    macro_counts = {}
    for master, count in counts.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master in MACROS:
            macro_area += width * height * count
            macro_counts[master] = count
            continue
        cell_area += width * height * count
        twin = scan_twin(master)
        if twin:
            scan_area += (sizes[twin][0] - width) * height * count
    expected = {"fakeram_256x128": 16, "fakeram7_256x32": 2, "fakeram7_64x256": 1, "fakeram7_128x64": 2}
    if macro_counts != expected:
        sys.exit(f"floorplan.py: macros {macro_counts}, expected {expected}")

    l_core = (cell_area + macro_area) / UTILIZATION

    # BANK BLOCK
    bank_width, bank_height = sizes["fakeram_256x128"]
    columns = math.ceil(16 / BANKS_PER_COLUMN)
    pairs = math.ceil(columns / 2)
    bank_block = snap_up(columns * bank_width + pairs * BANK_CHANNEL + (pairs - 1) * MACRO_GAP, SITE_WIDTH)
    column_height = BANKS_PER_COLUMN * bank_height + (BANKS_PER_COLUMN - 1) * MACRO_GAP

    # OUTLINE
    # The core height is the bank column's, so the columns stand flush with both core edges. The notch is
    # cut from the die, the bounding box, and the core width is found so that the L's share of the core
    # holds the measured area at the target utilization.
    core_height = snap_up(column_height, ROW_HEIGHT)
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    x0 = y0 = CORE_MARGIN
    y1 = round(y0 + core_height, 3)
    corner_y = round(y0 + round(((1 - NOTCH_HEIGHT) * die_height - y0) / ROW_HEIGHT) * ROW_HEIGHT, 3)

    # The first bank column stands flush with the core's west edge over its full height, so the rows, and
    # with them the core as the floorplan check measures it, begin east of that column.
    row_x0 = x0 + bank_width + HALO_X

    def l_area_of(width):
        die_width = width + 2 * CORE_MARGIN
        corner = (1 - NOTCH_WIDTH) * die_width
        return (x0 + width - row_x0) * core_height - (x0 + width - corner) * (y1 - corner_y)

    core_width = bank_block + MIN_WEST_STRIP
    while l_area_of(core_width) < l_core or (1 - NOTCH_WIDTH) * (core_width + 2 * CORE_MARGIN) - x0 < bank_block + MIN_WEST_STRIP:
        core_width += SITE_WIDTH
    core_width = snap_up(core_width, SITE_WIDTH)
    die_width = round(core_width + 2 * CORE_MARGIN, 3)
    x1 = round(x0 + core_width, 3)
    corner_x = snap((1 - NOTCH_WIDTH) * die_width, SITE_WIDTH)
    l_area = (x1 - row_x0) * core_height - (x1 - corner_x) * (y1 - corner_y)
    west_area = (corner_x - row_x0) * core_height
    east_area = (x1 - corner_x) * (corner_y - y0)

    lines = ["# Generated by flow/floorplan.py from the synthesized netlist; do not edit.",
             f"set cell_area {cell_area:.1f}",
             f"set scan_area {scan_area:.1f}",
             f"set macro_area {macro_area:.1f}",
             f"set l_area {l_area:.1f}",
             f"set west_area {west_area:.1f}",
             f"set east_area {east_area:.1f}",
             f"set die_box {{0 0 {die_width} {die_height}}}",
             f"set core_box {{{x0} {y0} {x1} {y1}}}",
             f"set notch_box {{{corner_x} {corner_y} {die_width} {die_height}}}",
             f"set corner {{{corner_x} {corner_y}}}"]

    # MACRO SLOTS
    # Columns pair up across a shared channel: the west column of a pair is mirrored so that its pins, on
    # the macro's west edge when unturned, face east into the channel. Pairs stand back to back. Columns
    # fill from the west, so the last pair holds the short columns and leaves their southern slots free.
    slots = []
    x = x0
    per_column = [BANKS_PER_COLUMN] * (16 // BANKS_PER_COLUMN)
    if 16 % BANKS_PER_COLUMN:
        per_column.append(16 % BANKS_PER_COLUMN)
    while len(per_column) < columns:
        per_column.append(0)
    # balance the short columns within the last pair
    if len(per_column) % 2 == 0 and per_column[-1] < per_column[-2] - 1:
        per_column[-2] -= 1
        per_column[-1] += 1
    for column, banks in enumerate(per_column):
        orient = "MY" if column % 2 == 0 else "R0"
        for row in range(banks):
            top = y1 - row * (bank_height + MACRO_GAP)
            slots.append((snap_up(x, SITE_WIDTH), round(top - bank_height, 3), orient))
        x = snap_up(x, SITE_WIDTH) + bank_width + (BANK_CHANNEL if column % 2 == 0 else MACRO_GAP)
    bank_east = snap_up(x - MACRO_GAP, SITE_WIDTH)
    lines.append("set bank_slots {" + " ".join(f"{{{sx} {sy} {so}}}" for sx, sy, so in slots) + "}")
    lines.append(f"set bank_block {{{x0} {y0} {bank_east} {y1}}}")

    # Calibration memories sit against the back of the last bank column, at the height of the corner,
    # with their pins facing east to the read tree and the calibration logic.
    calib_width, calib_height = sizes["fakeram7_256x32"]
    calib_y = snap(corner_y - calib_height, ROW_HEIGHT)
    calib_x = snap_up(bank_east + MACRO_GAP, SITE_WIDTH)
    calib_top = round(calib_y + calib_height + MACRO_GAP, 3)
    lines.append(f"set calibration_slots {{{{{calib_x} {calib_y} MY}} {{{calib_x} {calib_top} MY}}}}")

    # Tracker memories stand at the south edge of the west leg against the corner line, pins facing west to
    # the back end.
    tracker_width, tracker_height = sizes["fakeram7_128x64"]
    tracker_x = snap(corner_x - tracker_width, SITE_WIDTH)
    tracker_top = round(y0 + tracker_height + MACRO_GAP, 3)
    lines.append(f"set tracker_slots {{{{{tracker_x} {y0} R0}} {{{tracker_x} {tracker_top} R0}}}}")

    # The profile memory stands in the south-east corner of the east leg, pins facing west to the lanes.
    profile_width, profile_height = sizes["fakeram7_64x256"]
    profile_x = snap(x1 - profile_width, SITE_WIDTH)
    lines.append(f"set profile_slot {{{profile_x} {y0} R0}}")

    # PIN REGIONS
    # The estimate pins keep to the lower third of the notch's inner edge, next to the front end.
    est_low = corner_y + 2.0
    est_high = corner_y + (die_height - corner_y) / 3
    lines.append(f"set estimate_pin_span {{{corner_x} {round(est_low, 3)} {round(est_high, 3)}}}")
    south_logic = bank_east
    lines.append(f"set report_pin_span {{{round((south_logic + corner_x) / 2, 3)} {round(corner_x + 20, 3)}}}")
    lines.append(f"set axi_pin_span {{{round(x0 + 60, 3)} {round((south_logic + corner_x) / 2, 3)}}}")
    lines.append(f"set control_pin_span {{{round(corner_x + 20, 3)} {round(corner_x + 60, 3)}}}")
    lines.append(f"set scan_pin_span {{{round(y0 + 10, 3)} {round(y1 - 10, 3)}}}")

    Path(args.output).write_text("\n".join(lines) + "\n")

    report = [f"cells {cell_area:.0f} um2, scan swap adds {scan_area:.0f}",
              f"macros {macro_area:.0f} um2",
              f"die {die_width} x {die_height} um, core {core_width} x {core_height}, corner at ({corner_x}, {corner_y})",
              f"L core {l_area:.0f} um2: west leg {west_area:.0f}, east leg {east_area:.0f}",
              f"utilization over the L {(cell_area + macro_area) / l_area:.1%} at synthesis, "
              f"{(cell_area + scan_area + macro_area) / l_area:.1%} with the scan flops"]
    print("\n".join(report))


if __name__ == "__main__":
    main()
