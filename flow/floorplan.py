#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
RELEASE_MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64"]
WIDEMEM_MACROS = ["fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64"]
MACROS = sorted(set(RELEASE_MACROS + WIDEMEM_MACROS))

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
ARRANGEMENTS = {"l": ["west"], "rect": ["west", "split"], "widemem": ["west", "south"]}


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
    parser.add_argument("--slot", choices=["l", "rect", "widemem"], default="l")
    parser.add_argument("--arrangement", choices=["west", "split", "south"], default="west")
    parser.add_argument("--reference", help="release 1.2's geometry.tcl, whose outline the wide-memory derivative keeps")
    args = parser.parse_args()
    if args.arrangement not in ARRANGEMENTS[args.slot]:
        sys.exit(f"floorplan.py: the {args.slot} slot has no arrangement {args.arrangement}")
    if args.slot == "widemem" and not args.reference:
        sys.exit("floorplan.py: the wide-memory derivative needs --reference")
    macros = WIDEMEM_MACROS if args.slot == "widemem" else RELEASE_MACROS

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
        if master in macros:
            macro_area += width * height * count
            macro_counts[master] = count
            continue
        cell_area += width * height * count
        twin = scan_twin(master)
        if twin:
            scan_area += (sizes[twin][0] - width) * height * count
    expected = {"fakeram_256x128": 16, "fakeram7_256x32": 2, "fakeram7_64x256": 1, "fakeram7_128x64": 2}
    if args.slot == "widemem":
        expected = {"fakeram7_256x256": 8, "fakeram7_256x32": 2, "fakeram7_64x256": 1, "fakeregfile_128x64": 2}
    if macro_counts != expected:
        sys.exit(f"floorplan.py: macros {macro_counts}, expected {expected}")

    if args.slot == "widemem":
        widemem_plan(args, sizes, cell_area, scan_area, macro_area)
        return
    if args.slot == "rect":
        rect_plan(args, sizes, cell_area, scan_area, macro_area)
        return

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


# RECTANGULAR SLOT
# The derivative's slot is a rectangle 207 um tall between the channel estimators (north) and the positioning
# DSP (south). Banks stand two to a column, flush with the north core edge, and the strip below them holds
# the back end next to the south pins. 'west' puts the four bank pairs together at the west edge with the
# logic east of them. 'split' puts two pairs at each side with the logic in a column between them.
SLOT_HEIGHT = 207.0
RECT_BANKS_PER_COLUMN = 2
PIN_KEEPOUT = 4.0         # from a macro standing on the south core edge to the nearest pin
MACRO_GRID = 0.048


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


# Placement puts a macro's corner on the 48 nm grid, so each bank's place is snapped down to it, and the
# top bank stays inside the core.
def column_places(top, bank_height):
    places = []
    for row in range(RECT_BANKS_PER_COLUMN):
        places.append(snap_down(top - bank_height, MACRO_GRID))
        top = places[-1] - MACRO_GAP
    return places


def pair_slots(x, top, bank_width, bank_height, pairs):
    slots = []
    for pair in range(pairs):
        for column, orient in enumerate(("MY", "R0")):
            for y in column_places(top, bank_height):
                slots.append((snap_up(x, SITE_WIDTH), y, orient))
            x = snap_up(x, SITE_WIDTH) + bank_width + (BANK_CHANNEL if column == 0 else MACRO_GAP)
    return slots, snap_up(x - MACRO_GAP, SITE_WIDTH)


def rect_plan(args, sizes, cell_area, scan_area, macro_area):
    core_height = round(math.floor((SLOT_HEIGHT - 2 * CORE_MARGIN) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT, 3)
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    core_width = snap_up((cell_area + macro_area) / UTILIZATION / core_height, SITE_WIDTH)
    die_width = round(core_width + 2 * CORE_MARGIN, 3)
    x0 = y0 = CORE_MARGIN
    x1 = round(x0 + core_width, 3)
    y1 = round(y0 + core_height, 3)

    # BANKS
    bank_width, bank_height = sizes["fakeram_256x128"]
    pair_width = 2 * bank_width + BANK_CHANNEL
    bank_bottom = column_places(y1, bank_height)[-1]
    column_height = round(y1 - bank_bottom, 3)
    if args.arrangement == "west":
        slots, west_east = pair_slots(x0, y1, bank_width, bank_height, 4)
        blocks = [(x0, bank_bottom, west_east, y1)]
        logic_x0, logic_x1 = west_east, x1
    else:
        slots, west_east = pair_slots(x0, y1, bank_width, bank_height, 2)
        east_x0 = snap(x1 - 2 * pair_width - MACRO_GAP, SITE_WIDTH)
        east_slots, east_east = pair_slots(east_x0, y1, bank_width, bank_height, 2)
        while east_east > x1 + 1e-6:
            east_x0 = round(east_x0 - SITE_WIDTH, 3)
            east_slots, east_east = pair_slots(east_x0, y1, bank_width, bank_height, 2)
        slots += east_slots
        blocks = [(x0, bank_bottom, west_east, y1), (east_x0, bank_bottom, east_east, y1)]
        logic_x0, logic_x1 = west_east, east_x0

    # OTHER MEMORIES
    # Calibration memories stand against the east side of the (west) bank block at its south end, pins east
    # into the logic. Tracker memories stand back to back on the south edge under that block's east pair,
    # pins facing out to either side. The profile memory stands on the south edge at the east end of the
    # logic, pins west towards the lanes.
    calib_width, calib_height = sizes["fakeram7_256x32"]
    calib_x = snap_up(logic_x0 + MACRO_GAP, SITE_WIDTH)
    calib_slots = [(calib_x, bank_bottom, "MY"), (calib_x, snap_up(bank_bottom + calib_height + MACRO_GAP, MACRO_GRID), "MY")]
    tracker_width, tracker_height = sizes["fakeram7_128x64"]
    tracker_x = snap(logic_x0 - pair_width / 2 - tracker_width, SITE_WIDTH)
    tracker_slots = [(tracker_x, y0, "R0"), (snap_up(tracker_x + tracker_width + MACRO_GAP, SITE_WIDTH), y0, "MY")]
    profile_width, profile_height = sizes["fakeram7_64x256"]
    profile_x = snap(logic_x1 - profile_width - (MACRO_GAP if args.arrangement == "split" else 0), SITE_WIDTH)
    logic_box = (logic_x0, y0, logic_x1, y1)
    strip_box = (x0, y0, x1, bank_bottom)

    core_area = core_width * core_height
    free_area = core_area - macro_area
    lines = ["# Generated by flow/floorplan.py from the synthesized netlist; do not edit.",
             f"set slot rect",
             f"set arrangement {args.arrangement}",
             f"set cell_area {cell_area:.1f}",
             f"set scan_area {scan_area:.1f}",
             f"set macro_area {macro_area:.1f}",
             f"set core_area {core_area:.1f}",
             f"set die_box {{0 0 {die_width} {die_height}}}",
             f"set core_box {{{x0} {y0} {x1} {y1}}}",
             "set notch_box {}",
             "set corner {}",
             "set bank_slots {" + " ".join(f"{{{sx} {sy} {so}}}" for sx, sy, so in slots) + "}",
             "set bank_blocks {" + " ".join("{" + " ".join(str(v) for v in box) + "}" for box in blocks) + "}",
             "set calibration_slots {" + " ".join(f"{{{sx} {sy} {so}}}" for sx, sy, so in calib_slots) + "}",
             "set tracker_slots {" + " ".join(f"{{{sx} {sy} {so}}}" for sx, sy, so in tracker_slots) + "}",
             f"set profile_slot {{{profile_x} {y0} R0}}",
             "set logic_box {" + " ".join(str(v) for v in logic_box) + "}",
             "set strip_box {" + " ".join(str(v) for v in strip_box) + "}"]

    # BROADCAST AND LANES
    # The broadcast's first stage sits where the read tree leaves the banks, beside the calibration
    # memories. The lanes take the logic above the profile memory and below the front end.
    calib_east = calib_x + calib_width
    lines.append(f"set broadcast_point {{{round(calib_east + 4, 3)} {round(bank_bottom + calib_height, 3)}}}")
    lane_box = (round(calib_east + 2, 3), round(y0 + profile_height + 4, 3), logic_x1, round(y1 - 40, 3))
    lines.append("set lane_box {" + " ".join(str(v) for v in lane_box) + "}")

    # PINS
    # Estimates enter on the north edge over the logic, clear of the banks. The south edge takes the
    # report, AXI, control and scan pins, none in front of a memory that stands on it.
    middle = (logic_x0 + logic_x1) / 2
    lines.append(f"set estimate_pin_span {{{round(middle - 20, 3)} {round(middle + 20, 3)}}}")
    south_blocked = [(tracker_x - PIN_KEEPOUT, tracker_slots[1][0] + tracker_width + PIN_KEEPOUT),
                     (profile_x - PIN_KEEPOUT, profile_x + profile_width + PIN_KEEPOUT)]
    lines.append("set south_blocked {" + " ".join(f"{{{round(a, 3)} {round(b, 3)}}}" for a, b in south_blocked) + "}")
    report_high = profile_x - PIN_KEEPOUT
    lines.append(f"set report_pin_span {{{round(report_high - 24, 3)} {round(report_high, 3)}}}")
    lines.append(f"set control_pin_span {{{round(report_high - 34, 3)} {round(report_high - 26, 3)}}}")
    axi_high = tracker_x - PIN_KEEPOUT
    lines.append(f"set axi_pin_span {{{round(axi_high - 36, 3)} {round(axi_high, 3)}}}")

    # Each chain's two pins stand together. The chains of clk spread evenly over the free length of the
    # south edge, since each takes a band of flops across the width, and those of axi_clk stand beside the
    # AXI pins.
    free = []
    start = x0 + 5
    for low, high in sorted(south_blocked):
        if low - 2 > start:
            free.append((start, low - 2))
        start = max(start, high + 2)
    if x1 - 5 > start:
        free.append((start, x1 - 5))
    length = sum(high - low for low, high in free)

    def along(distance):
        for low, high in free:
            if distance <= high - low:
                return low + distance
            distance -= high - low
        return free[-1][1]
    places = [along((chain + 0.5) * length / 14) for chain in range(14)]
    places += [round(axi_high - 36 - 6 * (chain + 1), 3) for chain in range(2)]
    lines.append("set scan_pin_places {" + " ".join(f"{x:.3f}" for x in places) + "}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join([f"cells {cell_area:.0f} um2, scan swap adds {scan_area:.0f}",
                     f"macros {macro_area:.0f} um2",
                     f"die {die_width} x {die_height} um ({die_width * die_height:.0f} um2), core {core_width} x {core_height}",
                     f"arrangement {args.arrangement}: logic column {logic_x0} to {logic_x1}, strip below the banks "
                     f"{core_height - column_height:.2f} um tall",
                     f"free core area {free_area:.0f} um2, utilization over the core {(cell_area + macro_area) / core_area:.1%} "
                     f"at synthesis, {(cell_area + scan_area + macro_area) / core_area:.1%} with the scan flops"]))


# WIDE-MEMORY DERIVATIVE
# Release 1.6 sits in release 1.2's slot, so the die, core, notch, pin spans and the places of the
# calibration and profile memories are read from release 1.2's geometry. Its eight 256x256 banks are as
# tall as release 1.2's and twice as wide. Six stand in two facing columns of three against the west edge,
# buffer 0 in the northern two rows and two banks of buffer 1 in the southern row. The other two banks of
# buffer 1 stand in a third column east of the pair, pins east into the logic beside it ('west'), or as a
# facing pair of their own along the south edge, which makes buffer 1 one row of four ('south').
def read_reference(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (?:\{(.*)\}|(\S+))$", line)
        if match:
            values[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3)
    for name in ("die_box", "core_box", "notch_box", "corner", "calibration_slots", "profile_slot"):
        if name not in values:
            sys.exit(f"floorplan.py: {path} sets no {name}")
    return values


def numbers(text):
    return [float(value) for value in text.split()]


def slots_of(text):
    return [(float(x), float(y), orient) for x, y, orient in re.findall(r"\{(\S+) (\S+) (\w+)\}", text)]


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def widemem_plan(args, sizes, cell_area, scan_area, macro_area):
    reference = read_reference(args.reference)
    die_width, die_height = numbers(reference["die_box"])[2:]
    x0, y0, x1, y1 = numbers(reference["core_box"])
    corner_x, corner_y = numbers(reference["corner"])
    core_height = round(y1 - y0, 3)

    # BANKS
    bank_width, bank_height = sizes["fakeram7_256x256"]
    rows = [snap_down(y1 - bank_height, MACRO_GRID)]
    while len(rows) < BANKS_PER_COLUMN:
        rows.append(snap_down(rows[-1] - MACRO_GAP - bank_height, MACRO_GRID))
    if rows[-1] < y0:
        sys.exit(f"floorplan.py: three banks do not fit the core height {core_height}")
    north, middle, south = rows
    columns = [x0, snap_up(x0 + bank_width + BANK_CHANNEL, SITE_WIDTH)]
    columns.append(snap_up(columns[1] + bank_width + MACRO_GAP, SITE_WIDTH))
    pair_east = round(columns[1] + bank_width, 3)
    slots = [(columns[0], north, "MY"), (columns[1], north, "R0"), (columns[0], middle, "MY"), (columns[1], middle, "R0"),
             (columns[0], south, "MY"), (columns[1], south, "R0")]
    blocks = [(x0, south, pair_east, round(north + bank_height, 3))]
    channels = [("pair", round(columns[1] - columns[0] - bank_width, 3))]
    if args.arrangement == "west":
        slots += [(columns[2], middle, "MY"), (columns[2], south, "MY")]
        blocks.append((columns[2], south, round(columns[2] + bank_width, 3), round(middle + bank_height, 3)))
    else:
        columns.append(snap_up(columns[2] + bank_width + BANK_CHANNEL, SITE_WIDTH))
        slots += [(columns[2], south, "MY"), (columns[3], south, "R0")]
        blocks.append((columns[2], south, round(columns[3] + bank_width, 3), round(south + bank_height, 3)))
        channels.append(("south pair", round(columns[3] - columns[2] - bank_width, 3)))
    bank_east = max(block[2] for block in blocks)

    # OTHER MEMORIES
    # The calibration and profile memories keep release 1.2's places. The register files stand at the
    # south edge: against the corner line with their pins west to the back end beside the banks ('west'),
    # or against the south pair with their pins east to the back end in the east leg ('south').
    calibration_slots = slots_of(reference["calibration_slots"])
    profile_slot = slots_of("{" + reference["profile_slot"] + "}")[0]
    tracker_width, tracker_height = sizes["fakeregfile_128x64"]
    tracker_top = round(y0 + tracker_height + MACRO_GAP, 3)
    if args.arrangement == "west":
        tracker_x = snap_down(corner_x - tracker_width, SITE_WIDTH)
        tracker_slots = [(tracker_x, y0, "R0"), (tracker_x, tracker_top, "R0")]
    else:
        tracker_x = snap_up(bank_east + MACRO_GAP, SITE_WIDTH)
        tracker_slots = [(tracker_x, y0, "MY"), (tracker_x, tracker_top, "MY")]

    calibration_width, calibration_height = sizes["fakeram7_256x32"]
    profile_width, profile_height = sizes["fakeram7_64x256"]
    macros = [(f"bank {index}", "fakeram7_256x256", slot) for index, slot in enumerate(slots)]
    macros += [(f"calibration {index}", "fakeram7_256x32", slot) for index, slot in enumerate(calibration_slots)]
    macros += [(f"tracker {index}", "fakeregfile_128x64", slot) for index, slot in enumerate(tracker_slots)]
    macros.append(("profile", "fakeram7_64x256", profile_slot))
    boxes = [(name, (x, y, round(x + sizes[master][0], 3), round(y + sizes[master][1], 3)), orient)
             for name, master, (x, y, orient) in macros]
    for index, (name, box, _) in enumerate(boxes):
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            sys.exit(f"floorplan.py: {name} leaves the core")
        if box[2] > corner_x and box[3] > corner_y:
            sys.exit(f"floorplan.py: {name} reaches into the notch")
        for other, other_box, _ in boxes[index + 1:]:
            if overlap(box, other_box):
                sys.exit(f"floorplan.py: {name} overlaps {other}")

    # AREAS
    # As in release 1.2, the first column stands flush with the west core edge over its full height, so
    # the rows, and the L's core as the floorplan check measures it, begin east of that column.
    row_x0 = x0 + bank_width + HALO_X
    l_area = (x1 - row_x0) * core_height - (x1 - corner_x) * (y1 - corner_y)
    west_area = (corner_x - row_x0) * core_height
    east_area = (x1 - corner_x) * (corner_y - y0)
    legs = {"west": (x0, y0, corner_x, y1), "east": (corner_x, y0, x1, corner_y)}
    room = {leg: (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for _, macro, _ in boxes)
            for leg, box in legs.items()}

    def slot_list(items):
        return "{" + " ".join(f"{{{x} {y} {orient}}}" for x, y, orient in items) + "}"

    lines = ["# Generated by flow/floorplan.py from the synthesized netlist; do not edit.",
             f"set arrangement {args.arrangement}",
             f"set cell_area {cell_area:.1f}",
             f"set scan_area {scan_area:.1f}",
             f"set macro_area {macro_area:.1f}",
             f"set l_area {l_area:.1f}",
             f"set west_area {west_area:.1f}",
             f"set east_area {east_area:.1f}",
             f"set die_box {{{reference['die_box']}}}",
             f"set core_box {{{reference['core_box']}}}",
             f"set notch_box {{{reference['notch_box']}}}",
             f"set corner {{{reference['corner']}}}",
             f"set bank_slots {slot_list(slots)}",
             "set bank_blocks {" + " ".join("{" + " ".join(str(value) for value in block) + "}" for block in blocks) + "}",
             f"set calibration_slots {slot_list(calibration_slots)}",
             f"set tracker_slots {slot_list(tracker_slots)}",
             f"set profile_slot {{{reference['profile_slot']}}}"]
    for name in ("estimate_pin_span", "report_pin_span", "axi_pin_span", "control_pin_span", "scan_pin_span"):
        if name in reference:
            lines.append(f"set {name} {{{reference[name]}}}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    # GEOMETRY REPORT
    report = [f"arrangement {args.arrangement}",
              f"cells {cell_area:.0f} um2, scan swap adds {scan_area:.0f}",
              f"macros {macro_area:.0f} um2",
              f"die {die_width} x {die_height} um, core {reference['core_box']}, corner at ({corner_x}, {corner_y})",
              f"notch {reference['notch_box']}",
              f"L core {l_area:.0f} um2: west leg {west_area:.0f}, east leg {east_area:.0f}",
              f"utilization over the L {(cell_area + macro_area) / l_area:.1%} at synthesis, "
              f"{(cell_area + scan_area + macro_area) / l_area:.1%} with the scan flops"]
    for name, box, orient in boxes:
        report.append(f"macro {name:<14} {orient:<2} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
    for name, width in channels:
        report.append(f"channel {name}: {width:.3f} um between facing bank pins")
    if args.arrangement == "west":
        report.append(f"channel third column: {calibration_slots[0][0] - bank_east:.3f} um from its pins to the "
                      f"calibration memories, {corner_x - bank_east:.3f} um to the corner line")
    for leg, box in legs.items():
        report.append(f"room {leg} leg: {room[leg]:.0f} um2 free of macros in ({box[0]}, {box[1]}) to ({box[2]}, {box[3]})")
    print("\n".join(report))


if __name__ == "__main__":
    main()
