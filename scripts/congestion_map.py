#!/usr/bin/env python3
"""Congestion map of a globally routed level as a PNG.

Draws the die, the macros of the DEF and every gcell that the global router's congestion report
lists, shaded by how far its usage exceeds its capacity (yellow at capacity, red at 50% over).
"""

import argparse
import re
import struct
import zlib


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
                    name = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        master = found.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if found.group(5) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        macros.append((x, y, x + width, y + height))
    return die, macros


def read_congestion(path):
    cells = []
    usage = capacity = None
    with open(path) as report:
        for line in report:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and capacity is not None:
                box = [float(v) for v in found.groups()]
                cells.append((box, usage / max(capacity, 1)))
                capacity = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, macro_sizes(args.lef))
    cells = read_congestion(args.congestion)
    if not cells:
        raise SystemExit(f"no congested gcell read from {args.congestion}")
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour, outline_only=False):
        x0 = max(0, int((box[0] - die[0]) * args.scale))
        x1 = min(width - 1, int((box[2] - die[0]) * args.scale))
        y0 = max(0, int((box[1] - die[1]) * args.scale))
        y1 = min(height - 1, int((box[3] - die[1]) * args.scale))
        for y in range(y0, y1 + 1):
            row = height - 1 - y
            for x in range(x0, x1 + 1):
                if outline_only and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = (row * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for box in macros:
        fill(box, (215, 215, 215))
    for box, ratio in sorted(cells, key=lambda cell: cell[1]):
        over = min(max(ratio - 1.0, 0.0) / 0.5, 1.0)
        fill(box, (255, int(220 * (1.0 - over)), 0))
    for box in macros:
        fill(box, (90, 90, 90), outline_only=True)
    fill(die, (0, 0, 0), outline_only=True)
    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {len(cells)} congested gcells, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
