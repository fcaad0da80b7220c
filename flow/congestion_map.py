#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 3                  # pixels per micron
MACRO = (150, 150, 150)
CELLS = (200, 215, 235)
OVERFLOW = (215, 40, 40)
BACKGROUND = (255, 255, 255)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        places.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
    if not places:
        fail(f"no placed components in {path}")
    return die, places


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--macro-size", action="append", default=[], help="NAME=WIDTHxHEIGHT in microns")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for entry in arguments.macro_size:
        name, size = entry.split("=")
        sizes[name] = tuple(float(v) for v in size.split("x"))
    die, places = read_def(arguments.def_file)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[column] = colour

    for master, x, y, orient in places:
        if master in sizes:
            w, h = sizes[master]
            fill(x, y, x + w, y + h, MACRO)
        else:
            fill(x, y, x + 0.3, y + 0.27, CELLS)

    text = Path(arguments.congestion).read_text()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(boxes):
        fail(f"{text.count('violation type')} entries but {len(boxes)} boxes in {arguments.congestion}")
    for box in boxes:
        fill(*(float(v) for v in box), OVERFLOW)
    write_png(arguments.png, width, height, pixels)
    print(f"congestion_map: {len(boxes)} gcells over the adjusted capacity drawn on {arguments.png}")


if __name__ == "__main__":
    main()
