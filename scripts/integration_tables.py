#!/usr/bin/env python3
"""Write the tables of the integration notes from the hand-off views and the clock measurement."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north")


def read_lef(path, top):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", text, re.M | re.S):
        body = pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, tuple(float(value) for value in rect.groups())))
        if not shapes:
            raise ValueError(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = {"direction": direction.group(1).lower() if direction else "?",
                              "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    return width, height, pins


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return None


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def bus_key(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def outline_and_pins(lef, top):
    width, height, pins = read_lef(lef, top)
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] != "signal":
            continue
        base, bit = bus_key(name)
        for layer, box in pin["shapes"]:
            side = side_of(box, width, height)
            if side is None:
                raise ValueError(f"pin {name} is not on the outline")
            groups[base].append((bit, side, layer, box, pin["direction"]))

    rows = []
    per_side = defaultdict(lambda: defaultdict(int))
    for base, items in groups.items():
        bits = sorted({bit for bit, *_ in items if bit is not None})
        sides = {side for _, side, *_ in items}
        layers = {layer for _, _, layer, *_ in items}
        directions = {direction for *_, direction in items}
        if len(sides) != 1 or len(layers) != 1 or len(directions) != 1:
            raise ValueError(f"{base}: bits on more than one side, layer or direction")
        side, layer, direction = sides.pop(), layers.pop(), directions.pop()
        along = [(box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
                 for *_, box, _ in items]
        x0, y0, x1, y1 = items[0][3]
        name = f"``{base}[{bits[-1]}:{bits[0]}]``" if bits else f"``{base}``"
        span = f"{min(along):.2f}" if len(along) == 1 else f"{min(along):.2f} to {max(along):.2f}"
        rows.append((side, min(along), [name, direction, side, layer, len(items), span, f"{x1 - x0:.2f} x {y1 - y0:.2f}"]))
        per_side[side][layer] += len(items)
    rows.sort(key=lambda row: (SIDES.index(row[0]), row[1]))

    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        boxes = [box for _, box in pin["shapes"]]
        horizontal = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
        centers = sorted((box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2 for box in boxes)
        pitch = (centers[-1] - centers[0]) / (len(centers) - 1) if len(centers) > 1 else 0.0
        thickness = {round(box[3] - box[1] if horizontal else box[2] - box[0], 3) for box in boxes}
        reach = (min(box[0] for box in boxes), max(box[2] for box in boxes)) if horizontal else \
                (min(box[1] for box in boxes), max(box[3] for box in boxes))
        supplies.append([f"``{name}``", ", ".join(sorted(layers)), len(boxes),
                         "horizontal" if horizontal else "vertical",
                         "/".join(f"{value:.2f}" for value in sorted(thickness)),
                         f"{pitch:.2f}", f"{centers[0]:.2f} to {centers[-1]:.2f}",
                         f"{reach[0]:.2f} to {reach[1]:.2f}"])
    return width, height, rows, per_side, supplies


def mean_arrivals(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines()[:12]:
        match = re.match(r"#\s+mean arrival of (\S+): ([-\d.]+) ns", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if not found:
        raise ValueError(f"{sdc}: no mean arrival in its header")
    return found


def reference_arrivals(sdc):
    """Late arrival of each clock's reference register, which the SDC's maximum delays count from."""
    found = {}
    for line in Path(sdc).read_text().splitlines()[:16]:
        match = re.match(r"#\s+reference register of (\S+): \S+, late ([-\d.]+) ns, early ([-\d.]+) ns", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if not found:
        raise ValueError(f"{sdc}: no reference register in its header")
    return found


def port_delays(sdc):
    delays = defaultdict(dict)
    pattern = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                         r"-add_delay \[get_ports \{([^}]+)\}\]")
    for line in Path(sdc).read_text().splitlines():
        match = pattern.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            delays[(bus_key(port)[0], kind, clock)].setdefault(side, set()).add(round(float(value), 4))
    return delays


def clock_report(path):
    text = Path(path).read_text()
    figures = {}
    for line in text.splitlines():
        match = re.match(r"(clk|pclk)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            figures[match.group(1)] = {"sinks": int(match.group(2)), "min": float(match.group(3)),
                                       "max": float(match.group(4)), "skew": float(match.group(6))}
        match = re.match(r"(u_tile_\d)\s+\d+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            figures.setdefault("tiles", []).append((float(match.group(2)), float(match.group(3)), float(match.group(4))))
        match = re.match(r"\s+(\d-\d)\s+([\d.]+)$", line)
        if match:
            figures.setdefault("adjacent", []).append(float(match.group(2)))
    if "clk" not in figures or "tiles" not in figures:
        raise ValueError(f"{path}: no clock figures")
    return figures


def scan_rows(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        chain, scan_in, scan_out, clock, length, route = line.split("\t")
        rows.append((int(chain), clock, int(length), route))
    groups = []
    for chain, clock, length, route in rows:
        tile = re.fullmatch(r"(u_tile_\d)\[(\d)\]", route)
        content = "chain of a tile" if tile else "top's own flops"
        if groups and groups[-1]["clock"] == clock and groups[-1]["length"] == length \
                and groups[-1]["content"] == content and groups[-1]["last"] == chain - 1:
            groups[-1]["last"] = chain
        else:
            groups.append({"first": chain, "last": chain, "clock": clock, "length": length, "content": content})
    table_rows = []
    for group in groups:
        chains = str(group["first"]) if group["first"] == group["last"] else f"{group['first']} to {group['last']}"
        content = ("chain c % 4 of ``u_tile_k``, k = c / 4" if group["content"] == "chain of a tile"
                   else "the top's own flops")
        table_rows.append([chains, f"``{group['clock']}``", group["length"], content])
    return table_rows, sum(length for _, _, length, _ in rows), len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the block's hand-off folder")
    parser.add_argument("--top", default="dentil_cgra")
    parser.add_argument("--grade", default="155", help="speed grade whose constraints give the port tables")
    parser.add_argument("--clock-report", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--run", required=True, help="the run that made the views, as the notes name it")
    parser.add_argument("--output", required=True, help="folder of the generated includes")
    args = parser.parse_args()

    folder = Path(args.handoff)
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    note = (f".. Generated by scripts/integration_tables.py from {args.run}.\n"
            f".. Do not edit: run make integration-tables after a new run.\n\n")
    try:
        width, height, pin_rows, per_side, supplies = outline_and_pins(folder / f"{args.top}.lef", args.top)
        func = {corner: folder / f"{args.top}_{args.grade}_func_{corner}.sdc" for corner in ("slow", "fast")}
        shift = {corner: folder / f"{args.top}_{args.grade}_shift_{corner}.sdc" for corner in ("slow", "fast")}
        arrivals = {corner: mean_arrivals(path) for corner, path in func.items()}
        references = {corner: reference_arrivals(path) for corner, path in func.items()}
        shift_references = {corner: reference_arrivals(path) for corner, path in shift.items()}
        delays = {corner: port_delays(path) for corner, path in func.items()}
        shift_delays = {corner: port_delays(path) for corner, path in shift.items()}
        clocks = {corner: clock_report(path) for corner, path in zip(("slow", "fast"), args.clock_report)}
        chains, flops, count = scan_rows(folder / "scan_chains.tsv")
    except (OSError, ValueError) as error:
        sys.exit(f"integration tables: {error}")

    # Outline and pins
    side_rows = [[side, ", ".join(f"{layer} ({count})" for layer, count in sorted(per_side[side].items())),
                  sum(per_side[side].values())] for side in SIDES if side in per_side]
    text = note + (f"The outline is {width:,.2f} x {height:,.2f} um ({width * height / 1e6:.2f} mm2), "
                   f"with its origin at the south-west corner.\n\n")
    text += table(["edge", "pin layer (pins)", "pins"], side_rows) + "\n"
    (out / "outline.rst").write_text(text)

    text = note + table(["port", "dir", "edge", "layer", "bits", "position (um)", "pin (um)"],
                        [row for _, _, row in pin_rows]) + "\n"
    (out / "pins.rst").write_text(text)

    text = note + table(["net", "layer", "stripes", "direction", "width (um)", "pitch (um)", "centers (um)",
                         "reach (um)"], supplies) + "\n"
    (out / "supplies.rst").write_text(text)

    # Clocks
    rows = []
    for corner in ("slow", "fast"):
        figures = clocks[corner]
        pins = [tile[0] for tile in figures["tiles"]]
        trees = [tile[1] for tile in figures["tiles"]]
        rows.append([corner, "``clk``", f"{figures['clk']['min']:.2f} to {figures['clk']['max']:.2f}",
                     f"{figures['clk']['skew']:.2f}", f"{arrivals[corner]['clk']:.2f}",
                     f"{min(pins):.2f} to {max(pins):.2f}", f"{max(trees):.2f}", f"{max(figures['adjacent']):.2f}"])
        rows.append([corner, "``pclk``", f"{figures['pclk']['min']:.2f} to {figures['pclk']['max']:.2f}",
                     f"{figures['pclk']['skew']:.2f}", f"{arrivals[corner]['pclk']:.2f}", "", "", ""])
    text = note + table(["corner", "clock", "insertion", "skew", "budget reference", "tile pins", "tile tree",
                         "adjacent tiles"], rows) + "\n"
    (out / "clocks.rst").write_text(text)

    # Port budgets as the hand-off SDC states them
    groups = [("``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``", "s_axis_tdata", "input", "clk"),
              ("``s_axis_tready``", "s_axis_tready", "output", "clk"),
              ("``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``", "m_axis_tdata", "output", "clk"),
              ("``m_axis_tready``", "m_axis_tready", "input", "clk"),
              ("``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``", "apb_psel", "input", "pclk"),
              ("``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``", "apb_pready", "output", "pclk")]
    rows = []
    for label, port, kind, clock in groups:
        cells = [label, kind, f"``{clock}``"]
        for corner in ("slow", "fast"):
            found = delays[corner].get((port, kind, clock))
            if not found or len(found.get("max", ())) != 1 or len(found.get("min", ())) != 1:
                sys.exit(f"integration tables: {port} has no single {kind} delay at the {corner} corner")
            if clock not in references[corner]:
                sys.exit(f"integration tables: no reference register of {clock} at the {corner} corner")
            late = references[corner][clock]
            budget = next(iter(found["max"])) - late if kind == "input" else next(iter(found["max"])) + late
            cells.append(f"{budget:.2f}")
            cells.append(f"{next(iter(found['max'])):.2f} / {next(iter(found['min'])):.2f}")
        rows.append(cells)
    for port, kind in (("scan_in", "input"), ("scan_out", "output")):
        for clock in ("clk", "pclk"):
            cells = [f"``{port}`` on ``{clock}`` (shift)", kind, f"``{clock}``"]
            for corner in ("slow", "fast"):
                found = shift_delays[corner].get((port, kind, clock))
                if not found or len(found.get("max", ())) != 1 or len(found.get("min", ())) != 1:
                    sys.exit(f"integration tables: {port} has no single {kind} delay on {clock} at the {corner} corner")
                if clock not in shift_references[corner]:
                    sys.exit(f"integration tables: no reference register of {clock} in shift at the {corner} corner")
                late = shift_references[corner][clock]
                budget = next(iter(found["max"])) - late if kind == "input" else next(iter(found["max"])) + late
                cells += [f"{budget:.2f}", f"{next(iter(found['max'])):.2f} / {next(iter(found['min'])):.2f}"]
            rows.append(cells)
    text = note + table(["ports", "dir", "clock", "budget slow", "SDC max / min slow", "budget fast",
                         "SDC max / min fast"], rows) + "\n"
    (out / "budgets.rst").write_text(text)

    # Scan chains
    text = note + f"{count} chains hold {flops:,} flops.\n\n"
    text += table(["chains", "clock", "length", "flops"], chains) + "\n"
    (out / "scan.rst").write_text(text)

    print(f"{out}: outline, pins, supplies, clocks, budgets and scan tables from {folder}")


if __name__ == "__main__":
    main()
