#!/usr/bin/env python3
"""Rebuild a hardened block's obstructions on the given layers from its own layout.

The tile's abstract covers every routing layer with one rectangle taken from the Metal1 rails,
which overhang the outline by half a rail. Above Metal1 that overhang blocks the router's way
into the pins on the edges, and the blanket leaves no room beside a pin for a via's landing.
The copy keeps the blanket inside the outline, but opens a window around each edge pin, in
which the block's real shapes stand as obstructions, and keeps the real shapes that reach past
the outline (via stacks under some supply stripes). Without the block's GDS the copy is only
clipped to the outline, which serves placement but not routing.
"""
import argparse
import re
import sys

import klayout.db as kdb

# Window around an edge pin, um: to each side along the edge, and into the block
WINDOW_SIDE = 1.0
WINDOW_DEPTH = 3.0


def rects(region, dbu, indent):
    lines = []
    for polygon in region.merged().each():
        if polygon.is_box():
            box = polygon.bbox().to_dtype(dbu)
            lines.append(f"{indent}RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;")
        else:
            points = " ".join(f"{point.x * dbu:g} {point.y * dbu:g}" for point in polygon.each_point_hull())
            lines.append(f"{indent}POLYGON  {points} ;")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef_in")
    parser.add_argument("layer_map", help="the platform's LEF/DEF to GDS layer map")
    parser.add_argument("lef_out")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--gds", help="the block's own layout")
    args = parser.parse_args()

    text = open(args.lef_in).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        sys.exit(f"{args.lef_in}: no MACRO or SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Drawn layers of the routing layers
    numbers = {}
    for line in open(args.layer_map):
        fields = line.split()
        if len(fields) == 4 and fields[0] in args.layers and "NET" in fields[1].split(","):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))
    missing = set(args.layers) - set(numbers)
    if missing:
        sys.exit(f"{args.layer_map}: no drawn layer for {' '.join(sorted(missing))}")

    # Antenna figures of the signal pins
    # The top's antenna check sees a net across the block's edge only through these figures: the
    # gate area behind an input and the driver's diffusion behind an output.
    needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", text, re.M | re.S)
    checked = 0
    missing = []
    for name, body in pins:
        direction = re.search(r"DIRECTION (\w+)", body)
        figure = needed.get(direction.group(1) if direction else None)
        if not figure or re.search(r"USE (POWER|GROUND)", body):
            continue
        checked += 1
        if figure not in body:
            missing.append(f"{name} ({figure})")
    if missing:
        sys.exit(f"{args.lef_in}: {len(missing)} signal pins without antenna figures: {' '.join(missing[:8])}")

    layout = kdb.Layout()
    if args.gds:
        layout.read(args.gds)
        cell = layout.cell(macro.group(1))
        if cell is None:
            sys.exit(f"{args.gds}: no cell {macro.group(1)}")
    else:
        cell = layout.create_cell(macro.group(1))
        print(f"WARNING: no layout of {macro.group(1)}: obstructions only clipped, not fit for routing")
    dbu = layout.dbu

    def box(x0, y0, x1, y1):
        return kdb.Region(kdb.DBox(x0, y0, x1, y1).to_itype(dbu))

    outline = box(0, 0, width, height)

    # Windows around the signal pins that touch an edge, by layer
    windows = {layer: kdb.Region() for layer in args.layers}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if not rect or layer not in windows:
                continue
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            if y0 <= 0.0:
                windows[layer] += box(x0 - WINDOW_SIDE, 0, x1 + WINDOW_SIDE, WINDOW_DEPTH)
            if y1 >= height:
                windows[layer] += box(x0 - WINDOW_SIDE, height - WINDOW_DEPTH, x1 + WINDOW_SIDE, height)
            if x0 <= 0.0:
                windows[layer] += box(0, y0 - WINDOW_SIDE, WINDOW_DEPTH, y1 + WINDOW_SIDE)
            if x1 >= width:
                windows[layer] += box(width - WINDOW_DEPTH, y0 - WINDOW_SIDE, width, y1 + WINDOW_SIDE)

    # New obstruction of each layer
    obstructions = {}
    for layer, (number, datatype) in numbers.items():
        index = layout.find_layer(number, datatype)
        shapes = kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))
        window = windows[layer].merged() if args.gds else kdb.Region()
        obstructions[layer] = (outline - window) + (shapes & window) + (shapes - outline)

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit(f"{args.lef_in}: no OBS")
    lines = []
    layer = None
    replaced = set()
    for line in obstruction.group(1).splitlines():
        found = re.match(r"(\s*)LAYER (\S+)", line)
        if found:
            layer = found.group(2)
            lines.append(line)
            if layer in obstructions:
                lines.extend(rects(obstructions[layer], dbu, found.group(1) + " "))
                replaced.add(layer)
            continue
        if layer not in obstructions:
            lines.append(line)
    if replaced != set(args.layers):
        sys.exit(f"{args.lef_in}: no obstruction on {' '.join(sorted(set(args.layers) - replaced))}")

    body = "\n".join(lines) + "\n"
    text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]
    with open(args.lef_out, "w") as out:
        sources = args.lef_in + (f" and {args.gds}" if args.gds else "")
        out.write(f"# Written by scripts/clip_abstract.py from {sources}\n")
        out.write(text)
    windows_made = sum(window.merged().count() for window in windows.values()) if args.gds else 0
    print(f"{args.lef_out}: obstructions on {' '.join(args.layers)} rebuilt, {windows_made} pin windows, "
          f"antenna figures on all {checked} signal pins")


if __name__ == "__main__":
    main()
