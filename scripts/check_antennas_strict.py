#!/usr/bin/env python3
"""Antenna check of a merged GDS with a stricter copy of the kit's deck."""

import argparse
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Edits of the kit's deck, each expected exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0",
     "no net counts as protected, so every one is held to Ant.b (200) and Ant.d (20), never Ant.e or Ant.f"),
    ("{ var =>", '{ "d" => diode, var =>', None),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})",
     "a layer's area counts unless a diffusion (driver or diode) already joins the net through that layer "
     "or those below it, so a driver reached only through a higher metal protects nothing"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
         "TopVia2": "tv2"}

# Cumulative ratio that each rule compares, by the names the deck gives its properties
RATIO_OF = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio", "Ant.d_Via1": "sum_v1", "Ant.f_Via1": "sum_v1"}
for metal in METALS[1:]:
    RATIO_OF[f"Ant.b_{metal}"] = RATIO_OF[f"Ant.e_{metal}"] = f"sum_m1_{SHORT[metal]}"
for via in VIAS[1:]:
    RATIO_OF[f"Ant.d_{via}"] = RATIO_OF[f"Ant.f_{via}"] = f"sum_v1_{SHORT[via]}"
EXPECTED_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | set(RATIO_OF)

# The sign-off notes for this kit let a ratio up to 220 stand on this deck, against the limit of 200
ACCEPTED_FAMILY = "Ant.b"
ACCEPTED_RATIO = 220.0
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Stricter deck

def derive_deck(kit_deck, output):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, _ in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"{kit_deck}: '{old}' found {count} times, expected once; the kit's deck has changed")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"script_dir = '{os.path.dirname(kit_deck)}'", text)
    if count != 1:
        raise CheckError(f"{kit_deck}: script_dir set {count} times, expected once")
    first, rest = text.split("\n", 1)
    with open(output, "w") as handle:
        handle.write(f"{first}\n# Stricter copy of {kit_deck}, written by scripts/check_antennas_strict.py\n{rest}")


def run_deck(deck, gds, top, report, log, threads):
    # KLayout takes a relative report path from the layout's folder
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode} after {seconds:.0f} s (see {log})")

    # KLayout can end with 0 after an error in its own clean-up, such as a report it could not write
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"klayout reported {errors[0]} (see {log})")
    return seconds


# Report

def parse_transform(text):
    match = re.fullmatch(r"\s*([rm])(\d+)(?:\s+\*([-0-9.eE]+))?\s+([-0-9.eE]+),([-0-9.eE]+)\s*", text)
    if not match:
        raise CheckError(f"unreadable transformation '{text}'")
    kind, angle, magnification, dx, dy = match.groups()
    angle = int(angle)
    magnification = float(magnification or 1)
    dx, dy = float(dx), float(dy)

    def apply(x, y):
        x, y = x * magnification, y * magnification
        if kind == "m":
            # mirror at the line through the origin at the given angle
            cos, sin = math.cos(math.radians(2 * angle)), math.sin(math.radians(2 * angle))
            x, y = x * cos + y * sin, x * sin - y * cos
        else:
            cos, sin = math.cos(math.radians(angle)), math.sin(math.radians(angle))
            x, y = x * cos - y * sin, x * sin + y * cos
        return round(x + dx, 4), round(y + dy, 4)
    return apply


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"{path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path}: not a KLayout report")
    if (root.findtext("top-cell") or "").strip() != top:
        raise CheckError(f"{path}: top cell '{root.findtext('top-cell')}', expected '{top}'")

    rules = {element.findtext("name") for element in root.iterfind("categories/category")}
    missing = sorted(EXPECTED_RULES - rules)
    if missing:
        raise CheckError(f"{path}: rules that did not run: {', '.join(missing)}")

    # References of each cell into its parents, for markers kept below the top
    parents = defaultdict(list)
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name")
        for reference in cell.iterfind("references/ref"):
            parents[name].append((reference.findtext("parent"), parse_transform(reference.findtext("trans"))))

    markers = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        box = None
        properties = {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if tagged:
                properties[tagged.group(1)] = float(tagged.group(2))
                continue
            shape = re.match(r"(polygon|box|edge-pair|edge|path):\s*\((.*)\)", text)
            if shape:
                points = [tuple(float(v) for v in point.split(",")) for point in re.split(r"[;/]", shape.group(2))
                          if "," in point]
                if points:
                    xs, ys = zip(*points)
                    box = (min(xs), min(ys), max(xs), max(ys))
        if box is None:
            raise CheckError(f"{path}: a marker of {rule} has no shape")
        markers.append({"rule": rule, "cell": cell, "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                        "ratio": properties.get(RATIO_OF.get(rule, ""), None),
                        "area": (box[2] - box[0]) * (box[3] - box[1])})
    return sorted(rules), markers, parents


def place_in_top(markers, parents, gds, top):
    """Repeat a marker that the report keeps in a cell below the top at every placement of that cell."""
    below = {marker["cell"] for marker in markers} - {top}
    placements = {top: [lambda x, y: (round(x, 4), round(y, 4))]}
    if below:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(gds)
        top_index = layout.cell(top).cell_index()

        def walk(index, steps):
            if index == top_index:
                yield steps
                return
            for parent in layout.cell(index).each_parent_inst():
                instance = parent.child_inst()
                for a in range(max(instance.na, 1) if instance.is_regular_array() else 1):
                    for b in range(max(instance.nb, 1) if instance.is_regular_array() else 1):
                        shift = instance.da * a + instance.db * b if instance.is_regular_array() else kdb.DVector()
                        step = kdb.DCplxTrans(shift) * instance.dcplx_trans
                        yield from walk(parent.parent_cell_index(), [step] + steps)

        for name in below:
            cell = layout.cell(name)
            if cell is not None:
                placements[name] = []
                for steps in walk(cell.cell_index(), []):
                    transform = kdb.DCplxTrans()
                    for step in steps:
                        transform = transform * step
                    placements[name].append(lambda x, y, t=transform: (round(t.trans(kdb.DPoint(x, y)).x, 4),
                                                                       round(t.trans(kdb.DPoint(x, y)).y, 4)))
            elif parents.get(name):
                # a cell variant that the layout does not hold; the report gives one placement
                chain = []
                current = name
                while current != top and parents.get(current) and len(chain) < 20:
                    parent, transform = parents[current][0]
                    chain.append(transform)
                    current = parent
                if current != top:
                    raise CheckError(f"marker in cell {name}, which the report does not place in {top}")

                def through(x, y, chain=chain):
                    for transform in chain:
                        x, y = transform(x, y)
                    return x, y
                placements[name] = [through]
            else:
                raise CheckError(f"marker in cell {name}, which is neither in {gds} nor placed by the report")

    placed = []
    for marker in markers:
        for transform in placements[marker["cell"]]:
            placed.append(dict(marker, at=transform(*marker["centre"])))
    return placed


# Layout databases, to name the net at a marker

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                    pin["rects"].append(tuple(numbers[:4]))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] in macros:
                        macro = pin = None
    return macros


def read_def(path):
    design = None
    units = None
    die = None
    components = {}
    pins = {}
    connections = {}
    net_members = defaultdict(list)
    instance_pins = defaultdict(set)
    net_pins = defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            if section == "NETS":
                # Connections only: they come before the first '+' of a net
                if words[0] == "-":
                    statement = [plain(words[1]), True]
                    words = words[2:]
                if not statement or not statement[1]:
                    continue
                text = " ".join(words)
                if "+" in words or ";" in words:
                    text = text.split("+")[0].split(";")[0]
                    statement[1] = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance == "PIN":
                        net_pins[statement[0]].append(plain(pin))
                    else:
                        instance, pin = plain(instance), plain(pin)
                        connections[(instance, pin)] = statement[0]
                        net_members[statement[0]].append((instance, pin))
                        instance_pins[instance].add(pin)
                continue
            statement += words
            if ";" not in words:
                continue
            tokens, statement = statement, []
            if tokens[0] != "-":
                continue
            if section == "COMPONENTS":
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                        components[plain(tokens[1])] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]),
                                                        tokens[index + 5])
            elif section == "PINS":
                direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
                pins[plain(tokens[1])] = direction
    if design is None or units is None or die is None:
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
    return {"design": design, "units": units, "die": die, "components": components, "pins": pins,
            "connections": connections, "net_members": net_members, "instance_pins": instance_pins,
            "net_pins": net_pins, "path": path}


class Level:
    GRID = 20.0

    def __init__(self, data, macros, blocks):
        self.data = data
        self.units = data["units"]
        self.macros = macros
        self.blocks = blocks
        self.index = defaultdict(list)
        for name, (master, x, y, orient) in data["components"].items():
            size = self.master_size(master)
            if size is None:
                continue
            width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
            box = (x / self.units, y / self.units, x / self.units + width, y / self.units + height)
            for column in range(int(box[0] // self.GRID), int(box[2] // self.GRID) + 1):
                for row in range(int(box[1] // self.GRID), int(box[3] // self.GRID) + 1):
                    self.index[(column, row)].append((box, name, master, orient, size))

    def master_size(self, master):
        if master in self.blocks:
            die = self.blocks[master].data["die"]
            units = self.blocks[master].units
            return ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        if master in self.macros and self.macros[master]["size"]:
            return self.macros[master]["size"]
        return None

    def find(self, x, y):
        for box, name, master, orient, size in self.index.get((int(x // self.GRID), int(y // self.GRID)), []):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return box, name, master, orient, size
        return None


def to_cell(x, y, box, orient, size):
    dx, dy = x - box[0], y - box[1]
    width, height = size
    local = {"N": (dx, dy), "S": (width - dx, height - dy), "FN": (width - dx, dy), "FS": (dx, height - dy),
             "W": (dy, height - dx), "E": (width - dy, dx)}
    return local.get(orient)


class CellInputs:
    """Input pin behind a gate of a cell, traced in the cell's own layout from the gate's poly through a contact to
    Metal1 and on to a pin shape of its LEF."""

    def __init__(self, gds):
        import klayout.db as kdb
        self.kdb = kdb
        self.layout = kdb.Layout()
        self.layout.read(gds)
        self.cells = {}

    def layers(self, master):
        if master not in self.cells:
            cell = self.layout.cell(master)
            found = None
            if cell is not None:
                found = {}
                for name, number in (("poly", (5, 0)), ("contact", (6, 0)), ("metal1", (8, 0))):
                    index = self.layout.find_layer(*number)
                    region = self.kdb.Region() if index is None else self.kdb.Region(cell.begin_shapes_rec(index))
                    found[name] = region.merged()
            self.cells[master] = found
        return self.cells[master]

    def pin(self, master, macro, x, y, connected):
        layers = self.layers(master)
        if layers is None:
            return None
        dbu = self.layout.dbu

        def box(x1, y1, x2, y2):
            return self.kdb.Region(self.kdb.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))

        poly = layers["poly"].interacting(box(x - 0.001, y - 0.001, x + 0.001, y + 0.001))
        metal = layers["metal1"].interacting(layers["contact"].interacting(poly))
        for pin, shape in macro["pins"].items():
            if shape["direction"] in ("INPUT", "INOUT") and pin in connected:
                if any(not metal.interacting(box(*rect)).is_empty() for rect in shape["rects"]):
                    return pin
        return None


def describe(point, level, inputs):
    """Walk down from the checked level to the cell at a point, then up along its input net through block pins."""
    path = []
    x, y = point
    while True:
        found = level.find(x, y)
        if found is None:
            where = "/".join(name for _, name, _ in path) or "the top"
            return f"in {where}, no cell at ({x:.2f}, {y:.2f})"
        box, name, master, orient, size = found
        path.append((level, name, master))
        local = to_cell(x, y, box, orient, size)
        if local is None:
            return f"{name} ({master}, orientation {orient})"
        if master not in level.blocks:
            break
        level = level.blocks[master]
        die = level.data["die"]
        x, y = local[0] + die[0] / level.units, local[1] + die[1] / level.units

    # Input pin of the cell behind the gate, and its net; a macro's inside is not traced
    instance_path = "/".join(name for _, name, _ in path)
    macro = level.macros.get(master)
    pin = None
    if macro and macro["class"] == "CORE":
        pin = inputs.pin(master, macro, *local, level.data["instance_pins"][name])
    if pin is None:
        return f"{instance_path} ({master})"
    net = level.data["connections"][(name, pin)]
    text = f"{instance_path} ({master}) pin {pin}, net {net}"

    # Up through the block pins that the net crosses
    for depth in range(len(path) - 1, 0, -1):
        parent, block_instance, _ = path[depth - 1]
        edge_pins = level.data["net_pins"].get(net, [])
        if not edge_pins:
            break
        net = parent.data["connections"].get((block_instance, edge_pins[0]))
        text += f", enters {block_instance} at pin {edge_pins[0]} from net {net}"
        level = parent
        if net is None:
            return text

    # Pins of the checked level and hard blocks that the net reaches
    for pin_name in level.data["net_pins"].get(net, []):
        text += f", at the layout's pin {pin_name}"
    joined = []
    for instance, pin_name in level.data["net_members"].get(net, []):
        master = level.data["components"].get(instance, ("",))[0]
        hard = master in level.blocks or level.macros.get(master, {}).get("class") == "BLOCK"
        if hard and not instance_path.startswith(instance + "/"):
            joined.append(f"{instance}/{pin_name}")
    if joined:
        text += f", also joins {', '.join(sorted(joined)[:4])}" + (" and more" if len(joined) > 4 else "")
    return text


# Check

def accepted(marker):
    family = marker["rule"].split("_")[0]
    return family == ACCEPTED_FAMILY and marker["ratio"] is not None and marker["ratio"] <= ACCEPTED_RATIO


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, report, log and summary")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--def", dest="def_files", nargs="*", default=[],
                        help="routed DEF of the top cell, and of any hardened block that it places, to name nets")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF, for sizes and pins")
    parser.add_argument("--report", help="judge an existing report instead of running the deck")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, f"{args.top}.summary")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECK)
    say(f"Stricter antenna check of {args.top} in {args.gds}")
    say(f"deck: {kit_deck}, changed so that")
    for _, _, reason in EDITS:
        if reason:
            say(f"  {reason}")
    say(f"accepted: Ant.b markers up to a ratio of {ACCEPTED_RATIO:.0f} against the limit of {LIMITS['Ant.b']:.0f}, "
        "since the sign-off notes for this kit let that stand on this stricter copy of its deck")
    say("every other marker fails, an Ant.d (via) marker at any ratio among them")

    try:
        if args.report:
            report, seconds = args.report, None
        else:
            if not os.path.isfile(args.gds):
                raise CheckError(f"no layout {args.gds}")
            deck = os.path.join(args.out, "antenna_strict.drc")
            derive_deck(kit_deck, deck)
            report = os.path.join(args.out, f"{args.top}.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            seconds = run_deck(deck, args.gds, args.top, report,
                               os.path.join(args.out, f"{args.top}.log"), args.threads)
        if not os.path.isfile(report):
            raise CheckError(f"klayout wrote no report {report}")
        rules, markers, parents = read_report(report, args.top)
        markers = place_in_top(markers, parents, args.gds, args.top)

        # Names at each marker
        level = None
        if markers and args.def_files:
            macros = read_lef(args.lef)
            designs = {data["design"]: data for data in (read_def(path) for path in args.def_files)}
            if args.top not in designs:
                raise CheckError(f"no DEF of {args.top} among {' '.join(args.def_files)}")
            blocks = {}
            for design, data in designs.items():
                if design != args.top:
                    blocks[design] = Level(data, macros, {})
            level = Level(designs[args.top], macros, blocks)
            inputs = CellInputs(args.gds)
        for marker in markers:
            marker["text"] = describe(marker["at"], level, inputs) if level else ""
    except (CheckError, OSError, ValueError) as error:
        say(f"error: {error}")
        say("ANTENNA STRICT FAIL (the check did not complete)")
        with open(summary_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 2

    # Markers grouped by gate, lowest failing layer first
    gates = defaultdict(list)
    for marker in markers:
        gates[marker["at"]].append(marker)
    failed = 0
    passed = 0
    if seconds is None:
        say(f"rules run: {len(rules)}, judged from {report}")
    else:
        duration = f"{seconds / 60:.1f} min" if seconds >= 120 else f"{seconds:.0f} s"
        say(f"rules run: {len(rules)}, in {duration} with {args.threads} threads allowed")
    say(f"markers: {len(markers)} (one for each rule and each placement of its cell), at {len(gates)} gates")
    worst = None
    for at, group in sorted(gates.items(), key=lambda entry: -max(m["ratio"] or 0 for m in entry[1])):
        families = defaultdict(list)
        for marker in group:
            families[marker["rule"].split("_")[0]].append(marker)
        parts = []
        for family, members in sorted(families.items()):
            rated = [m for m in members if m["ratio"] is not None]
            first = members[0]["rule"]
            if len(members) > 1:
                first += f" and {len(members) - 1} higher"
            parts.append(f"{first}, ratio {max(m['ratio'] for m in rated):.1f}" if rated else first)
            if family in LIMITS and rated:
                ratio = max(m["ratio"] for m in rated) / LIMITS[family]
                if worst is None or ratio > worst[0]:
                    worst = (ratio, family, max(m["ratio"] for m in rated), at, group[0].get("text"))
        if all(accepted(marker) for marker in group):
            passed += 1
            verdict = f"accepted, within {ACCEPTED_RATIO:.0f}"
        else:
            failed += 1
            verdict = "FAIL"
        say(f"  ({at[0]:.3f}, {at[1]:.3f}) um, gate {group[0]['area']:.4f} um2: {'; '.join(parts)}: {verdict}")
        if group[0].get("text"):
            say(f"      {group[0]['text']}")
    if worst:
        say(f"worst: {worst[1]} ratio {worst[2]:.1f} at ({worst[3][0]:.3f}, {worst[3][1]:.3f}) um"
            + (f", {worst[4]}" if worst[4] else ""))
    if failed:
        say(f"ANTENNA STRICT FAIL ({failed} gates not accepted, {passed} accepted)")
    else:
        say(f"ANTENNA STRICT PASS ({passed} gates accepted)")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
