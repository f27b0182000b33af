#!/usr/bin/env python3
"""Draws the global router's congestion report over the die, macros and partitions as a PNG."""

import argparse
import re
import struct
import sys
import zlib

MACRO = re.compile(r"^(RM_IHPSG13_|track_engine$)")


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text, re.M):
        if not MACRO.match(master):
            continue
        if master not in sizes:
            sys.exit("congestion_map: no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return die, boxes


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_report(path):
    cells = []
    usage = None
    for line in open(path):
        found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
        if found:
            capacity, used = int(found.group(1)), int(found.group(2))
            usage = used / capacity if capacity else 10.0
            continue
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if found and usage is not None:
            cells.append(tuple(float(value) for value in found.groups()) + (usage,))
            usage = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()

    die, boxes = read_def(args.def_file, read_sizes(args.lef))
    cells = read_report(args.report)
    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    width, height = int((die[2] - die[0]) * scale) + 1, int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([16, 16, 16] * width * height)

    def fill(box, colour, outline=False):
        x0, y0 = int((box[0] - die[0]) * scale), int((die[3] - box[3]) * scale)
        x1, y1 = int((box[2] - die[0]) * scale), int((die[3] - box[1]) * scale)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for box in boxes:
        fill(box, (60, 70, 110))
        fill(box, (150, 160, 200), outline=True)
    for x0, y0, x1, y1, usage in cells:
        level = min(max((usage - 1.0) / 1.0, 0.0), 1.0)
        fill((x0, y0, x1, y1), (255, int(220 * (1 - level)), 0))
    fill(die, (200, 200, 200), outline=True)
    write_png(args.png, width, height, pixels)
    worst = max((cell[4] for cell in cells), default=0.0)
    print("congestion map: %d overflowing gcell edges, worst usage %.0f%% of capacity" % (len(cells), 100 * worst))


if __name__ == "__main__":
    main()
