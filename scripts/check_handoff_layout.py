#!/usr/bin/env python3
"""Read a level's hand-off LEF and GDS back and hold them to its outline, its pins and its netlist's ports."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as kdb

SUPPLIES = {"VDD", "VSS"}


def outline_of_def(path):
    with open(path) as text:
        head = text.read(20000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    return kdb.DBox(*(int(value) / scale for value in area.groups()))


def macros_of_def(path, names):
    counts = defaultdict(int)
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2] in names:
                    counts[fields[2]] += 1
    return counts


def ports_of_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        direction, msb, lsb, name = found.groups()
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the outline")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters placed in the level, each with its layout")
    args = parser.parse_args()

    errors = []
    try:
        outline = outline_of_def(args.def_file)
        ports = ports_of_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {args.top}: {error}")

    # Layer numbers of pins and pin labels
    pin_layers = {}
    label_layers = {}
    for line in open(args.layer_map):
        fields = line.split()
        if len(fields) != 4:
            continue
        if fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_layers[fields[1].split("/")[0]] = (int(fields[2]), int(fields[3]))
        elif fields[1] == "PIN,LEFPIN":
            pin_layers[fields[0]] = (int(fields[2]), int(fields[3]))
    layer_of = {number: name for name, number in pin_layers.items()}

    # Abstract
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.layer_map
    lefdef.produce_lef_pins = True
    lefdef.produce_pin_props = True
    lefdef.pin_property_name = 1
    lef = kdb.Layout()
    try:
        lef.read(args.lef, options)
    except RuntimeError as error:
        sys.exit(f"FAIL {args.top}: {args.lef}: {error}")
    cell = lef.cell(args.top)
    if cell is None:
        sys.exit(f"FAIL {args.top}: {args.lef} holds no macro {args.top}")
    outline_index = lef.find_layer(189, 4)
    lef_outline = cell.dbbox_per_layer(outline_index) if outline_index is not None else kdb.DBox()
    if lef_outline != outline:
        errors.append(f"LEF outline {lef_outline} differs from the DEF's die {outline}")

    pins = defaultdict(list)
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        if (info.layer, info.datatype) not in layer_of:
            continue
        for shape in cell.shapes(index).each():
            name = dict(lef.properties(shape.prop_id)).get(1) if shape.prop_id else None
            if name is None:
                errors.append(f"LEF pin shape without a name on {layer_of[(info.layer, info.datatype)]}")
                continue
            pins[name].append((layer_of[(info.layer, info.datatype)], shape.dbox))

    # Pins against the ports, and every signal pin on the outline
    signals = set(pins) - SUPPLIES
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    if missing:
        errors.append(f"{len(missing)} ports without a LEF pin, such as {missing[0]}")
    if extra:
        errors.append(f"{len(extra)} LEF pins that the netlist does not have, such as {extra[0]}")
    if not SUPPLIES <= set(pins):
        errors.append(f"no supply pin {' '.join(sorted(SUPPLIES - set(pins)))}")
    # Coordinates in um read from two files differ in the last bits (748.8 against 748.8000000000001),
    # so edges match within a thousandth of a database unit.
    def same(a, b):
        return abs(a - b) < 1e-6

    inside = outline.enlarged(1e-6, 1e-6)
    sides = defaultdict(int)
    for name in sorted(signals):
        for layer, box in pins[name]:
            if not inside.contains(box.p1) or not inside.contains(box.p2):
                errors.append(f"pin {name} on {layer} at {box} reaches outside the outline")
            side = ("west" if same(box.left, outline.left) else "east" if same(box.right, outline.right) else
                    "south" if same(box.bottom, outline.bottom) else "north" if same(box.top, outline.top) else None)
            if side is None:
                errors.append(f"pin {name} on {layer} at {box} is not on the outline")
            else:
                sides[side] += 1

    # Layout: one top cell on the outline, every master with shapes, each pin drawn and labelled
    gds = kdb.Layout()
    try:
        gds.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL {args.top}: {args.gds}: {error}")
    tops = [top.name for top in gds.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL {args.top}: {args.gds} has top cells {tops}")
    top = gds.cell(args.top)
    boundary = gds.find_layer(189, 4)
    gds_outline = top.dbbox_per_layer(boundary) if boundary is not None else kdb.DBox()
    if gds_outline != outline:
        errors.append(f"GDS boundary {gds_outline} differs from the DEF's die {outline}")
    empty = [gds.cell(index).name for index in top.each_child_cell() if gds.cell(index).is_empty()]
    if empty:
        errors.append(f"{len(empty)} masters placed with no layout, such as {empty[0]}")
    placed = defaultdict(int)
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    expected = macros_of_def(args.def_file, set(args.macros))
    for name in args.macros:
        if placed[name] != expected[name] or not expected[name]:
            errors.append(f"{name}: {placed[name]} placed in the GDS, {expected[name]} in the DEF")

    labels = defaultdict(list)
    drawn = {}
    for layer, (number, datatype) in label_layers.items():
        index = gds.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels[shape.text_string].append((layer, shape.text.to_dtype(gds.dbu).trans.disp))
    for layer, (number, datatype) in pin_layers.items():
        index = gds.find_layer(number, datatype)
        drawn[layer] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
    for name, shapes in sorted(pins.items()):
        for layer, box in shapes:
            if not (kdb.Region(box.to_itype(gds.dbu)) - drawn[layer]).is_empty():
                errors.append(f"pin {name} on {layer} at {box} is not drawn as a pin in the GDS")
        inside = [(layer, point) for layer, point in labels.get(name, [])
                  if any(layer == pin_layer and box.contains(point) for pin_layer, box in shapes)]
        if not inside:
            errors.append(f"pin {name} has no label in the GDS on its shapes")

    shapes = sum(len(value) for value in pins.values())
    print(f"{args.top}: outline {outline.width():.2f} x {outline.height():.2f} um, {len(signals)} signal pins "
          f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))}), "
          f"{len(pins) - len(signals)} supply nets, {shapes} pin shapes")
    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: and {len(errors) - 20} more")
    print(f"{'PASS' if not errors else 'FAIL'} {args.top}: LEF {args.lef}, GDS {args.gds}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
