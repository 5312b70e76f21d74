#!/usr/bin/env python3
"""Hold a level's LVS netlist to its simulation netlist and its routed DEF: the same cells and
connections, the fill cells of the layout, and every instance on both supplies."""
import argparse
import importlib.util
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SUPPLIES = {"VDD", "VSS"}
FILL = re.compile(r"sg13g2_fill_\d+$")

# The netlist reader of the scan shift check
spec = importlib.util.spec_from_file_location("scan_run", ROOT / "tests/scan/run.py")
scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan)


def read_module(path, top):
    modules = scan.Parser(scan.tokens_of(Path(path).read_text())).modules()
    if top not in modules:
        raise scan.NetlistError(f"{path}: no module {top}")
    return modules[top]


def fill_in_def(path):
    counts = Counter()
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and FILL.match(fields[2]):
                    counts[fields[2]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the simulation netlist")
    parser.add_argument("--lvs", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        plain = read_module(args.netlist, args.top)
        full = read_module(args.lvs, args.top)
        fill = fill_in_def(args.def_file)
    except (scan.NetlistError, OSError) as error:
        sys.exit(f"FAIL {args.top}: {error}")

    errors = []
    if set(full.ports) != set(plain.ports) | SUPPLIES:
        errors.append(f"ports differ: {sorted(set(full.ports) ^ (set(plain.ports) | SUPPLIES))[:5]}")

    plain_cells = {name: (master, pins) for master, name, pins in plain.instances}
    full_cells = {name: (master, pins) for master, name, pins in full.instances}
    missing = sorted(set(plain_cells) - set(full_cells))
    if missing:
        errors.append(f"{len(missing)} cells of the simulation netlist missing, such as {missing[0]}")
    extra = Counter(master for name, (master, _) in full_cells.items() if name not in plain_cells)
    if set(extra) - {master for master in extra if FILL.match(master)}:
        errors.append(f"cells beyond the simulation netlist that are not fill: {sorted(extra)[:5]}")
    if Counter({master: count for master, count in extra.items() if FILL.match(master)}) != fill:
        errors.append(f"fill cells {dict(sorted(extra.items()))}, in the DEF {dict(sorted(fill.items()))}")

    changed = 0
    unpowered = []
    for name, (master, pins) in full_cells.items():
        signals = {pin: bits for pin, bits in pins.items() if pin.lstrip("\\").rstrip("!") not in SUPPLIES | {"VDDARRAY"}}
        supplies = {pin: bits for pin, bits in pins.items() if pin not in signals}
        nets = {bit for bits in supplies.values() for bit in bits}
        if not {"VDD", "VSS"} <= nets or not nets <= SUPPLIES:
            unpowered.append(name)
        if name in plain_cells and (plain_cells[name][0] != master or plain_cells[name][1] != signals):
            changed += 1
    if changed:
        errors.append(f"{changed} cells whose master or signal connections differ from the simulation netlist")
    if unpowered:
        errors.append(f"{len(unpowered)} cells not on both supplies alone, such as {unpowered[0]}")

    print(f"{args.top}: {len(full_cells)} cells in the LVS netlist, {len(plain_cells)} in the simulation netlist, "
          f"{sum(fill.values())} fill cells in the DEF")
    for error in errors:
        print(f"error: {error}")
    print(f"{'PASS' if not errors else 'FAIL'} {args.top}: LVS netlist {args.lvs}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
