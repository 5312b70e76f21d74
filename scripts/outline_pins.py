#!/usr/bin/env python3
"""Table of a level's outline and pins from its LEF abstract or DEF, and its comparison with a committed table."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Orientations of a DEF pin: each maps a shape's offset (x, y) from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r"[()]|[^\s()]+", text)


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path, macro):
    """Outline and pins of one macro, in nanometres."""
    words = tokens(path)
    units = 1000
    outline = None
    pins = []
    index = 0
    inside = False
    while index < len(words):
        word = words[index]
        if word == "DATABASE" and words[index + 1] == "MICRONS":
            units = int(float(words[index + 2]))
            index += 3
            continue
        if word == "MACRO":
            inside = macro is None or words[index + 1] == macro
            if inside:
                macro = words[index + 1]
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if word == "SIZE":
            outline = (round(float(words[index + 1]) * 1000), round(float(words[index + 3]) * 1000))
            index += 4
            continue
        if word == "PIN":
            name = words[index + 1]
            end = index + 2
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
            pins.extend(lef_pin(name, words[index + 2:end]))
            index = end + 2
            continue
        if word == "END" and index + 1 < len(words) and words[index + 1] == macro:
            break
        index += 1
    if outline is None:
        sys.exit(f"{path}: no macro {macro or ''} with a SIZE")
    if units != 1000:
        sys.exit(f"{path}: database units of {units} a micron, where 1000 are expected")
    return macro, outline, pins


def lef_pin(name, words):
    direction = "INPUT"
    layer = None
    shapes = []
    for position, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[position + 1]
        elif word == "LAYER" and position > 0 and words[position - 1] in (";", "PORT"):
            layer = words[position + 1]
        elif word == "RECT":
            values = [round(float(value) * 1000) for value in words[position + 1:position + 5]]
            shapes.append((name, direction, layer, rectangle(*values)))
    if not shapes:
        sys.exit(f"pin {name} has no rectangle")
    return shapes


def read_def(path):
    """Outline and pins of a DEF's design, in nanometres from the die's lower left corner."""
    words = tokens(path)
    units = 1000
    design = None
    die = None
    pins = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DESIGN" and design is None:
            design = words[index + 1]
        elif word == "UNITS" and words[index + 1] == "DISTANCE":
            units = int(words[index + 3])
        elif word == "DIEAREA":
            corners = []
            position = index + 1
            while words[position] != ";":
                if words[position] == "(":
                    corners.append((int(words[position + 1]), int(words[position + 2])))
                    position += 4
                else:
                    position += 1
            if len(corners) != 2:
                sys.exit(f"{path}: the die is not a rectangle")
            die = rectangle(*corners[0], *corners[1])
        elif word == "PINS" and words[index + 1].isdigit():
            end = words.index("END", index)
            while words[end + 1] != "PINS":
                end = words.index("END", end + 1)
            for entry in " ".join(words[index + 3:end]).split(" ; "):
                pins.extend(def_pin(entry.replace(" ;", "").split()))
            index = end + 2
            continue
        index += 1
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    scale = 1000 / units
    outline = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    shapes = []
    for name, direction, layer, (x1, y1, x2, y2) in pins:
        shapes.append((name, direction, layer, rectangle(round((x1 - die[0]) * scale), round((y1 - die[1]) * scale),
                                                         round((x2 - die[0]) * scale), round((y2 - die[1]) * scale))))
    return design, outline, shapes


def def_pin(words):
    if not words or words[0] != "-":
        return []
    name = words[1]
    direction = "INPUT"
    ports = []
    offsets = []
    for position, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[position + 1]
        elif word == "PORT" and offsets:
            ports.append((offsets, None))
            offsets = []
        elif word == "LAYER":
            values = [words[position + 3], words[position + 4], words[position + 7], words[position + 8]]
            offsets.append((words[position + 1], tuple(int(value) for value in values)))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[position + 2]), int(words[position + 3]))
            ports.append((offsets, (origin, words[position + 5])))
            offsets = []
    shapes = []
    for offsets, placement in ports:
        if placement is None:
            sys.exit(f"pin {name} is not placed")
        (x0, y0), orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in offsets:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((name, direction, layer, rectangle(x0 + ax, y0 + ay, x0 + bx, y0 + by)))
    return shapes


def micrometres(value):
    return f"{value / 1000:.3f}"


def table(level, outline, shapes):
    rows = [f"outline\t{level}\t{micrometres(outline[0])}\t{micrometres(outline[1])}"]
    for name, direction, layer, box in sorted(shapes, key=lambda shape: (shape[0], shape[2], shape[3])):
        rows.append("\t".join(["pin", name, direction.lower(), layer] + [micrometres(value) for value in box]))
    return rows


def pending_rows(path):
    rows = set()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            rows.add(line.split()[0])
    return rows


def rows_of(path):
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


def compare(reference, rows):
    """Differences as lines of text: the outline, then each pin whose shapes differ."""
    def by_pin(lines):
        pins = {}
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "pin":
                pins.setdefault(fields[1], Counter())[tuple(fields[2:])] += 1
        return pins

    differences = []
    def outline(lines):
        found = [line.split("\t")[1:] for line in lines if line.startswith("outline\t")]
        return " and ".join(f"{name} {width} x {height} um" for name, width, height in found) or "none"

    if outline(reference) != outline(rows):
        differences.append(f"outline: {outline(reference)} before, {outline(rows)} now")
    old, new = by_pin(reference), by_pin(rows)
    for name in sorted(set(old) | set(new)):
        if name not in new:
            differences.append(f"pin {name}: missing")
        elif name not in old:
            differences.append(f"pin {name}: not in the reference")
        elif old[name] != new[name]:
            gone = sorted((old[name] - new[name]).elements())
            added = sorted((new[name] - old[name]).elements())
            text = "; ".join(" ".join(shape) for shape in gone) or "nothing"
            differences.append(f"pin {name}: {text} before, "
                               f"{'; '.join(' '.join(shape) for shape in added) or 'nothing'} now")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="abstract of the level")
    source.add_argument("--def", dest="def_file", help="the level's DEF")
    parser.add_argument("--macro", help="macro of the LEF to read; default: the first")
    parser.add_argument("--output", required=True, help="table to write")
    parser.add_argument("--source", help="where the views come from, for the table's header")
    parser.add_argument("--reference", help="committed table that the new one must equal")
    parser.add_argument("--pending", help="pending list whose row outline_pins_LEVEL may list moved pins")
    args = parser.parse_args()

    if args.lef:
        level, outline, shapes = read_lef(args.lef, args.macro)
        view = args.lef
    else:
        level, outline, shapes = read_def(args.def_file)
        view = args.def_file
    rows = table(level, outline, shapes)
    names = {shape[0] for shape in shapes}
    header = [f"# Outline and pins of {level} in um: outline, then each pin shape (x1 y1 x2 y2)",
              f"# Written by scripts/outline_pins.py from {args.source or view}"]
    Path(args.output).write_text("\n".join(header + rows) + "\n")
    print(f"{level}: {micrometres(outline[0])} x {micrometres(outline[1])} um, {len(names)} pins, "
          f"{len(shapes)} shapes -> {args.output}")

    if args.reference:
        differences = compare(rows_of(args.reference), rows)
        for line in differences[:50]:
            print(line)
        if len(differences) > 50:
            print(f"... and {len(differences) - 50} more")
        # Pins that moved may stand as a listed miss; an outline, a missing pin or a new one never
        moved = [line for line in differences if line.startswith("pin ") and line.endswith(" now")]
        row = f"outline_pins_{level}"
        if differences and args.pending and len(moved) == len(differences) and row in pending_rows(args.pending):
            print(f"PENDING {level}: {len(moved)} pins moved from {args.reference}, listed as {row}")
            return
        if differences:
            print(f"FAIL {level}: {len(differences)} differences from {args.reference}")
            sys.exit(1)
        print(f"PASS {level}: outline and pins equal {args.reference}")


if __name__ == "__main__":
    main()
