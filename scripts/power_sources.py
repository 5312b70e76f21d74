#!/usr/bin/env python3
"""Write the top's sign-off power feed points: each TopMetal2 stripe at its two ends and its middle."""
import argparse
import re
import sys


def stripes(path):
    found = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    units = None
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if not in_special:
            continue
        if line.startswith("END SPECIALNETS"):
            break
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
            continue
        match = re.search(r"TopMetal2 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match and net in found:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            if y0 != y1:
                sys.exit(f"{path}: a TopMetal2 stripe of {net} is not horizontal")
            found[net].append((x0 / units, x1 / units, y0 / units))
    if units is None:
        sys.exit(f"{path}: no DEF units")
    for name, items in found.items():
        if not items:
            sys.exit(f"{path}: no TopMetal2 stripe of {name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-mw", type=float, required=True, help="each tile's power from its own sign-off run")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [
        f"# Power of the top at outline {args.outline}. Written by scripts/power_sources.py from the routed",
        "# top's DEF (make power-sources); do not edit by hand.",
        "[power]",
        "# Supply feed points: each TopMetal2 stripe at its two ends and its middle, as the integration",
        "# notes ask of the chip. Fed along their whole length instead, the stripes' own drop would be left",
        "# out of the figure.",
        "# Each tile's power from the tile's own sign-off run (power_mw, runs/signoff.csv). Without it the",
        "# top's power run gave the tile instances 0 W, and its IR check drew only the top's own cells.",
        f"macro_mw.dentil_tile = {args.tile_mw:.2f}",
    ]
    for net, items in stripes(args.def_path).items():
        points = []
        for x0, x1, y in sorted(items, key=lambda item: item[2]):
            for x in (x0 + 2.2, (x0 + x1) / 2, x1 - 2.2):
                points.append(f'["TopMetal2", {x:.2f}, {y:.2f}]')
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
