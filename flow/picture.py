# Run as: klayout -z -nc -rx -r flow/picture.py -rd def_file=DEF -rd png=PNG -rd width=PIXELS -rd run=NAME
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import pya

# UNITS
# Listed in data-flow order, which is also the legend's order. The lanes share one hue, alternating light
# and dark so that neighbouring lanes stay apart.
UNITS = {
    "ingress": ("ingress", "#8c510a"),
    "frontend": ("front end", "#f0a30a"),
    "history": ("history", "#1f5fbf"),
    "calibrate": ("calibration", "#8e44ad"),
    "broadcast": ("broadcast", "#e31a1c"),
    "profile": ("profile", "#e377c2"),
    "firstpath": ("first path", "#303030"),
    "phase": ("phase", "#ff7f0e"),
    "tracker": ("tracker", "#17a8b8"),
    "report": ("report", "#4e342e"),
    "registers": ("registers", "#9e9d24"),
    "sequencer": ("sequencer", "#c2185b"),
}
LANE_COLOURS = ["#1e8449", "#58d68d", "#145a32", "#82e0aa", "#239b56", "#abebc6"]
OTHER = "other"
OTHER_COLOUR = "#9a9a9a"
SMALL_UNIT = 50           # cells, below which a unit without a colour of its own is drawn as other
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
UNWALKED_PINS = {"CLK", "clk", "rclk", "wclk", "SE"}


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return None if head == name else head


def fail(message):
    print(f"picture.py: {message}", file=sys.stderr)
    sys.exit(1)


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


# LIBRARY
# Every block macro of the kit counts as a memory, so the picture draws whatever memories the layout holds.
sizes = {}
outputs = defaultdict(set)
memories = set()
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")):
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and master:
            memories.add(master)
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)

# LAYOUT
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
cells = {}
pins = []
placement_blockages = []
net_pins = []
section = None
dbu = 1000.0
statement = ""
if not os.path.isfile(def_file):
    fail(f"no layout at {def_file}")
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if keyword == "UNITS":
                dbu = float(words[3])
            elif keyword == "DIEAREA":
                die = [(int(x) / dbu, int(y) / dbu) for x, y in point.findall(line)]
            elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = keyword
                statement = ""
            continue

        if section == "COMPONENTS":
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                name = words[1].replace("\\", "")
                cells[name] = (words[2], int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5])
        elif section == "PINS":
            statement += line
            if ";" not in line:
                continue
            if "USE SIGNAL" in statement and "+ LAYER" in statement:
                name = statement.split()[1]
                corners = [(int(x), int(y)) for x, y in point.findall(statement)]
                (xa, ya), (xb, yb), (x, y) = corners[0], corners[1], corners[2]
                pins.append((name, (x + (xa + xb) / 2) / dbu, (y + (ya + yb) / 2) / dbu))
            statement = ""
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                (xa, ya), (xb, yb) = point.findall(line)
                placement_blockages.append((int(xa) / dbu, int(ya) / dbu, int(xb) / dbu, int(yb) / dbu))
        elif section == "NETS":
            if keyword == "-":
                net_pins.append([])
                statement = "open"
            if statement == "open":
                head = line.split("+", 1)[0]
                net_pins[-1].extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(head))
                if "+" in line or ";" in line:
                    statement = ""

if not cells or not net_pins:
    fail(f"no placed components or nets in {def_file}")
unknown = sorted({master for master, *_ in cells.values() if master not in sizes})
if unknown:
    fail(f"no LEF size for {', '.join(unknown[:5])}")

# UNIT OF EVERY CELL
# Gates carry made-up names after flattening, so each one takes the unit of the registers or macros whose
# input cones it lies in. What no cone reaches, such as output buffers and clock gates, takes the unit of
# its drivers. Clock and scan-enable buffers stay apart, since the walk does not follow those pins.
inputs = defaultdict(list)
for members in net_pins:
    sources = [inst for inst, pin in members if inst in cells and pin in outputs[cells[inst][0]]]
    if len(sources) != 1:
        continue
    for inst, pin in members:
        if inst in cells and inst != sources[0] and pin not in UNWALKED_PINS:
            inputs[inst].append(sources[0])

unit = {}
for name, (master, *_) in cells.items():
    if master.startswith(PHYSICAL):
        continue
    if name.startswith("clkbuf_") or "clk_balance" in name:
        unit[name] = OTHER
    elif unit_of(name):
        unit[name] = unit_of(name)
pending = [name for name in unit if unit[name] != OTHER]
while pending:
    name = pending.pop()
    for source in inputs[name]:
        if source not in unit:
            unit[source] = unit[name]
            pending.append(source)
unlabelled = [name for name, (master, *_) in cells.items() if name not in unit and not master.startswith(PHYSICAL)]
while unlabelled:
    remaining = []
    for name in unlabelled:
        votes = Counter(unit[source] for source in inputs[name] if unit.get(source, OTHER) != OTHER)
        if votes:
            unit[name] = votes.most_common(1)[0][0]
        else:
            remaining.append(name)
    if len(remaining) == len(unlabelled):
        break
    unlabelled = remaining
for name in unlabelled:
    unit[name] = OTHER

# Spare cells belong to no unit. Each cluster is drawn as one mark at its centre.
spare_places = defaultdict(list)
for name in [name for name in unit if re.match(r"spare_\d+_", name)]:
    master, x, y, orient = cells[name]
    spare_places[name.split("_")[1]].append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
    del unit[name]
spare_count = sum(len(places) for places in spare_places.values())

for owner, count in Counter(unit.values()).items():
    if owner in UNITS or owner == OTHER or re.match(r"lanes\[\d+\]$", owner):
        continue
    if count >= SMALL_UNIT:
        fail(f"unit {owner} has {count} cells and no colour")
    unit.update([(name, OTHER) for name, value in unit.items() if value == owner])

# OUTLINE
die_width, die_height = die[1][0] - die[0][0], die[1][1] - die[0][1]
# A DEF without a placement blockage in the north-east corner is the derivative's rectangular slot.
notches = [box for box in placement_blockages if box[2] >= die_width and box[3] >= die_height]
if len(notches) > 1:
    fail(f"expected at most one placement blockage in the north-east corner, found {len(notches)}")
rectangle = not notches
if rectangle:
    outline = [(0, 0), (die_width, 0), (die_width, die_height), (0, die_height)]
else:
    notch_x, notch_y = notches[0][0], notches[0][1]
    outline = [(0, 0), (die_width, 0), (die_width, notch_y), (notch_x, notch_y), (notch_x, die_height), (0, die_height)]

# CAPTION
# A caption wider than the picture is broken after the comma nearest its middle.
lanes = sorted(owner for owner in set(unit.values()) if owner.startswith("lanes["))
memory_count = sum(1 for master, *_ in cells.values() if master in memories)
register_files = sum(1 for master, *_ in cells.values() if master in memories and "regfile" in master)
placed_cells = sum(1 for name in unit if cells[name][0] not in memories)
cells_text = f"{placed_cells:,} placed and {spare_count} spare cells" if spare_count else f"{placed_cells:,} placed cells"
memories_text = f"{memory_count} SRAMs"
if register_files:
    memories_text = f"{memory_count - register_files} SRAMs and {register_files} register files"
caption = (f"Archerfish-CPM, {run}: {len(lanes)} lanes, {cells_text}, {memories_text}, "
           f"{die_width:.1f} x {die_height:.1f} um")
if pya.QFontMetricsF(font(12)).horizontalAdvance(caption) > int(width) - 20:
    cut = min((index for index in range(len(caption)) if caption.startswith(", ", index)),
              key=lambda index: abs(index - len(caption) / 2))
    caption = caption[:cut + 1] + "\n" + caption[cut + 2:]

# CANVAS
margin_left, margin_right, margin_top, margin_bottom = 34, 10, 10, 46
# The rectangle takes its estimate pins on the north edge and its scan pins on the south edge, so it needs
# room for their labels above the outline and for a third row below it.
if rectangle:
    margin_top, margin_bottom = 36, 56
scale = (int(width) - margin_left - margin_right) / die_width
map_height = round(die_height * scale)
legend_top = margin_top + map_height + margin_bottom
COLUMNS = 4
legend_rows = -(-(len(UNITS) + 3 + bool(spare_places)) // COLUMNS) + bool(spare_places)
image_height = legend_top + legend_rows * 18 + 34 + 14 * caption.count("\n")
image = pya.QImage(int(width), image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))


def to_pixel(x, y):
    return margin_left + x * scale, margin_top + (die_height - y) * scale


def colour_of(owner):
    lane = re.match(r"lanes\[(\d+)\]$", owner)
    if lane:
        return LANE_COLOURS[int(lane.group(1)) % len(LANE_COLOURS)]
    return UNITS[owner][1] if owner in UNITS else OTHER_COLOUR


# CELL AREA BY UNIT
# Single cells are far below a pixel, so each pixel sums the cell area of every unit over the cells that
# cover it. Rows are 0.27 um against a pixel of about 0.4 um, so the sums are smoothed over a window of a
# few rows, or the rows would show as stripes. Clock and scan-enable buffers colour a pixel only where no
# unit has cells.
area = defaultdict(Counter)
for name, owner in unit.items():
    master, x, y, orient = cells[name]
    if master in memories:
        continue
    cell_width, cell_height = sizes[master]
    left, top = to_pixel(x, y + cell_height)
    right, bottom = to_pixel(x + cell_width, y)
    for column in range(int(left), int(right) + 1):
        overlap_x = min(right, column + 1) - max(left, column)
        for row in range(int(top), int(bottom) + 1):
            overlap_y = min(bottom, row + 1) - max(top, row)
            if overlap_x > 0 and overlap_y > 0:
                area[column, row][owner] += overlap_x * overlap_y

WINDOW = 2
owner_of = {}
density = {}
near = {(column + dx, row + dy) for column, row in area for dx in (-1, 0, 1) for dy in (-1, 0, 1)}
for column, row in near:
    window = Counter()
    for dx in range(-WINDOW, WINDOW + 1):
        for dy in range(-WINDOW, WINDOW + 1):
            window.update(area.get((column + dx, row + dy), ()))
    units = {owner: value for owner, value in window.items() if owner != OTHER} or window
    owner_of[column, row] = max(units, key=units.get)
    density[column, row] = sum(window.values()) / (2 * WINDOW + 1) ** 2

# Islands of a pixel or two are taken into the unit around them.
smoothed = {}
for (column, row), owner in owner_of.items():
    votes = Counter(owner_of.get((column + dx, row + dy)) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
    votes.pop(None, None)
    smoothed[column, row] = votes.most_common(1)[0][0] if votes[owner] < 4 else owner
owner_of = smoothed

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

background = pya.QColor("#f3f1ea")
l_shape = pya.QPolygonF([pya.QPointF(*to_pixel(x, y)) for x, y in outline])
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(background))
painter.drawPolygon(l_shape)

# A pixel takes its unit's full colour where cells cover half its window and fades towards the background
# below that. Borders between units are left in the background colour, so that neighbouring units with
# similar colours stay apart.
shades = {}
for (column, row), owner in owner_of.items():
    border = any(owner_of.get(neighbour, owner) != owner for neighbour in ((column + 1, row), (column, row + 1)))
    if border:
        continue
    strength = round(min(1.0, density[column, row] / 0.5) * 8)
    if (owner, strength) not in shades:
        colour = pya.QColor(colour_of(owner))
        mix = strength / 8 * 0.8 + 0.2
        shades[owner, strength] = pya.QColor(round(colour.red * mix + background.red * (1 - mix)),
                                             round(colour.green * mix + background.green * (1 - mix)),
                                             round(colour.blue * mix + background.blue * (1 - mix)))
    painter.fillRect(column, row, 1, 1, shades[owner, strength])


SPARE_COLOUR = "#111111"
for places in spare_places.values():
    x, y = to_pixel(sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    painter.setPen(pya.QPen(pya.QColor("#ffffff")))
    painter.setBrush(pya.QBrush(pya.QColor(SPARE_COLOUR)))
    painter.drawRect(pya.QRectF(x - 2.5, y - 2.5, 5, 5))


def pen(colour, line_width, style=None):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(line_width)
    if style is not None:
        result.setStyle(style)
    return result


def label(text, x, y, pixels, colour="#202020", halo=True, angle=0, bold=False, align="centre"):
    path = pya.QPainterPath()
    metrics = pya.QFontMetricsF(font(pixels, bold))
    lines = text.split("\n")
    for number, line in enumerate(lines):
        text_width = metrics.horizontalAdvance(line)
        start = {"centre": -text_width / 2, "left": 0, "right": -text_width}[align]
        baseline = metrics.ascent() / 2 - metrics.descent() / 2 + (number - (len(lines) - 1) / 2) * metrics.height()
        path.addText(start, baseline, font(pixels, bold), line)
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    if halo:
        painter.setPen(pen("#ffffff", 3))
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawPath(path)
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawPath(path)
    painter.restore()


# NOTCH
if not rectangle:
    left, top = to_pixel(notch_x, die_height)
    right, bottom = to_pixel(die_width, notch_y)
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor("#c8c8c8"), pya.Qt.BDiagPattern))
    painter.drawRect(pya.QRectF(left, top, right - left, bottom - top))
    label("notch", (left + right) / 2, (top + bottom) / 2 - 10, 14, "#505050")
    label("channel estimator FFT", (left + right) / 2, (top + bottom) / 2 + 8, 12, "#505050")

# MACROS
macro_boxes = []
for name, (master, x, y, orient) in cells.items():
    if master not in memories:
        continue
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    left, top = to_pixel(x, y + macro_height)
    right, bottom = to_pixel(x + macro_width, y)
    painter.setPen(pen("#3c3c3c", 1.2))
    painter.setBrush(pya.QBrush(pya.QColor("#dddad2")))
    macro_boxes.append(pya.QRectF(left, top, right - left, bottom - top))
    painter.drawRect(macro_boxes[-1])
    index = re.search(r"\[(\d+)\]", name)
    words = [word for word in re.split(r"[.\[\]]", name) if word and not word.isdigit()]
    if words[0] == "history":
        text = f"bank {index.group(1)}"
    elif words[0] == "calibrate":
        text = f"calibration {index.group(1)}"
    elif words[0] == "tracker":
        text = "tracker\n" + words[1].removeprefix("u_")
    else:
        text = words[0] + "\nmemory"
    tall = bottom - top > 1.5 * (right - left)
    # A register file is too narrow for two lines turned upright, so its label takes one line.
    if tall and "\n" in text:
        text, size = text.replace("\n", " "), 9
    else:
        size = 11 if tall or right - left > 60 else 9
    label(text, (left + right) / 2, (top + bottom) / 2, size, halo=False, angle=-90 if tall else 0)

# OUTLINE
painter.setPen(pen("#202020", 2))
painter.setBrush(pya.Qt.NoBrush)
painter.drawPolygon(l_shape)

# LANES
lane_pixels = defaultdict(list)
for pixel, owner in owner_of.items():
    if owner.startswith("lanes["):
        lane_pixels[owner].append(pixel)
every_lane = [pixel for pixels in lane_pixels.values() for pixel in pixels]
if every_lane:
    columns = sorted(column for column, _ in every_lane)
    rows = sorted(row for _, row in every_lane)
    low, high = int(0.005 * len(columns)), int(0.995 * len(columns))
    painter.setPen(pen("#1e5a32", 1.5, pya.Qt.DashLine))
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawRect(pya.QRectF(columns[low] - 3, rows[low] - 3, columns[high] - columns[low] + 6,
                                rows[high] - rows[low] + 6))
    label("lanes", columns[low] + 4, rows[low] - 3, 11, "#1e5a32", align="left")
    lanes_box = pya.QRectF(columns[low] + 2, rows[low] - 10, 34, 14)
lane_centres = []
for owner, pixels in lane_pixels.items():
    column = sorted(column for column, _ in pixels)[len(pixels) // 2]
    row = sorted(row for _, row in pixels)[len(pixels) // 2]
    lane_centres.append((column, row))
    label("lane " + owner[6:-1], column, row, 13, bold=True)

# UNIT NAMES
# A unit's name goes where its pixels are densest, since some units are spread over several places, but
# never outside the L or over a macro or another name. It stands upright where a dense place is too
# narrow for it.
BLOCK = 12
taken = [pya.QRectF(column - 25, row - 8, 50, 16) for column, row in lane_centres] + macro_boxes
if every_lane:
    taken.append(lanes_box)


def free(left, top, right, bottom):
    corners = [(left, top), (right, top), (left, bottom), (right, bottom)]
    if not all(l_shape.containsPoint(pya.QPointF(x, y), pya.Qt.OddEvenFill) for x, y in corners):
        return False
    box = pya.QRectF(left, top, right - left, bottom - top)
    return not any(box.intersects(other) for other in taken)


for owner, (title, _) in UNITS.items():
    blocks = Counter((column // BLOCK, row // BLOCK) for (column, row), value in owner_of.items() if value == owner)
    if sum(blocks.values()) < 300 or owner == "history":
        continue
    score = {block: sum(blocks.get((block[0] + dx, block[1] + dy), 0) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
             for block in blocks}
    half = pya.QFontMetricsF(font(12)).horizontalAdvance(title) / 2 + 2
    ranked = sorted(score, key=score.get, reverse=True)
    strong = [block for block in ranked if score[block] >= 0.8 * score[ranked[0]]]
    for candidates, angle in ((strong, 0), (strong, -90), (ranked, 0), (ranked, -90)):
        spans = (half, 8) if angle == 0 else (8, half)
        places = [((column + 0.5) * BLOCK, (row + 0.5) * BLOCK) for column, row in candidates]
        place = next(((x, y) for x, y in places if free(x - spans[0], y - spans[1], x + spans[0], y + spans[1])), None)
        if place is not None:
            x, y = place
            taken.append(pya.QRectF(x - spans[0], y - spans[1], 2 * spans[0], 2 * spans[1]))
            label(title, x, y, 12, angle=angle)
            break

# PINS
# Pins are marked on the edge they sit on and labelled by group, one label for each run of pins that
# stand close together.
PIN_GROUPS = [(r"est_", "estimates in"), (r"rpt_", "reports out"), (r"axi_", "AXI4-Lite"),
              (r"scan_in\[", "scan in"), (r"scan_out\[", "scan out"), (r"", "clock, reset, test")]
if rectangle:
    # Every chain's two pins stand together on the south edge, so they share one label.
    PIN_GROUPS[3:5] = [(r"scan_(in|out)\[", "scan")]
pin_runs = defaultdict(list)
for name, x, y in pins:
    title = next(title for pattern, title in PIN_GROUPS if re.match(pattern, name))
    if y < 1:
        edge, position = "south", x
    elif x < 1:
        edge, position = "west", y
    elif rectangle and y > die_height - 1:
        edge, position = "north", x
    elif not rectangle and abs(x - notch_x) < 1 and y > notch_y:
        edge, position = "notch", y
    else:
        fail(f"pin {name} at ({x}, {y}) is on no edge the picture knows")
    pin_runs[edge, title].append(position)

TICK = 6
marks = []
painter.setPen(pen("#202020", 1))
for (edge, title), positions in pin_runs.items():
    positions.sort()
    start = 0
    for index in range(1, len(positions) + 1):
        if index < len(positions) and positions[index] - positions[index - 1] < 10:
            continue
        group = positions[start:index]
        start = index
        for position in group:
            if edge == "south":
                x, y = to_pixel(position, 0)
                painter.drawLine(pya.QLineF(x, y, x, y + TICK))
            elif edge == "north":
                x, y = to_pixel(position, die_height)
                painter.drawLine(pya.QLineF(x, y - TICK, x, y))
            elif edge == "west":
                x, y = to_pixel(0, position)
                painter.drawLine(pya.QLineF(x - TICK, y, x, y))
            else:
                x, y = to_pixel(notch_x, position)
                painter.drawLine(pya.QLineF(x, y, x + TICK, y))
        marks.append((edge, title, group[0], group[-1]))

levels = defaultdict(list)
for edge, title, low, high in sorted(marks, key=lambda mark: mark[2]):
    middle = (low + high) / 2
    if edge in ("south", "north"):
        text_width = pya.QFontMetricsF(font(11)).horizontalAdvance(title)
        x, y = to_pixel(middle, 0 if edge == "south" else die_height)
        level = 0
        while any(abs(x - other) < (text_width + other_width) / 2 + 6 for other, other_width in levels[edge, level]):
            level += 1
        levels[edge, level].append((x, text_width))
        if edge == "south":
            label(title, x, y + TICK + 9 + 14 * level, 11, halo=False)
        else:
            label(title, x, y - TICK - 9 - 14 * level, 11, halo=False)
    elif edge == "west":
        x, y = to_pixel(0, middle)
        label(title, x - TICK - 9, y, 11, halo=False, angle=-90)
    else:
        x, y = to_pixel(notch_x, middle)
        label(title, x + TICK + 4, y, 11, halo=False, align="left")

# LEGEND
entries = []
for owner, (title, _) in UNITS.items():
    if owner in set(unit.values()):
        entries.append(("unit", [colour_of(owner)], title))
    if owner == "broadcast" and lanes:
        entries.append(("unit", [colour_of(lane) for lane in lanes], f"lanes 0 to {len(lanes) - 1}"))
entries.append(("macro", [], "SRAM or register file" if register_files else "SRAM macro"))
if spare_places:
    # The long last entry starts a row of its own.
    entries.append(("spare", [], f"spare-cell cluster ({len(spare_places)})"))
    entries += [None] * (-len(entries) % COLUMNS)
entries.append(("unit", [OTHER_COLOUR], "clock and scan-enable trees, reset synchronizers"))
column_width = (int(width) - margin_left - margin_right) / COLUMNS
for index, entry in enumerate(entries):
    if entry is None:
        continue
    kind, colours, title = entry
    x = margin_left + (index % COLUMNS) * column_width
    y = legend_top + (index // COLUMNS) * 18
    painter.setPen(pya.Qt.NoPen)
    for part, colour in enumerate(colours):
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawRect(pya.QRectF(x + part * 22 / len(colours), y, 22 / len(colours), 12))
    if kind == "spare":
        painter.setBrush(pya.QBrush(pya.QColor(SPARE_COLOUR)))
        painter.drawRect(pya.QRectF(x + 8, y + 3, 6, 6))
    if kind == "macro":
        painter.setPen(pen("#3c3c3c", 1.2))
        painter.setBrush(pya.QBrush(pya.QColor("#dddad2")))
        painter.drawRect(pya.QRectF(x, y, 22, 12))
    label(title, x + 28, y + 6, 11, halo=False, align="left")

label(caption, int(width) / 2, image_height - 14 - 7 * caption.count("\n"), 12, halo=False)
painter.end()

image.setText("Comment", "Generated by 'make picture' (flow/picture.py) from the layout's DEF.")
if not image.save(png):
    fail(f"cannot write {png}")
