#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge in the layouts of every cell it places.

Every master that the DEF instantiates must find its layout in one of the GDS files given;
one that does not stops the merge, unless it is named with --missing, in which case it stays an
empty cell and the merge says so.
"""
import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--missing", nargs="*", default=[],
                        help="masters that may stay empty, for a merge known to be partial")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.layer_map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    # DEF and LEF, with absolute paths so that no technology file moves them
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.abspath(args.layer_map)
    lefdef.produce_cell_outlines = True
    lefdef.produce_fills = True
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # Masters placed by the DEF, each emptied for its real layout
    masters = {}
    for instance in top.each_inst():
        cell = instance.cell
        masters[cell.name] = cell
    for cell in masters.values():
        if not cell.name.startswith("VIA"):
            cell.clear()

    # Cells' layouts: a cell of the same name replaces the empty master
    for path in args.gds:
        layout.read(path)

    missing = sorted(name for name, cell in masters.items()
                     if not name.startswith("VIA") and cell.is_empty() and cell.child_cells() == 0)
    unexpected = [name for name in missing if name not in args.missing]
    if unexpected:
        sys.exit(f"no layout for {len(unexpected)} master(s): {' '.join(unexpected[:20])}")

    # Only what the top uses goes out
    output = kdb.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.output)
    print(f"{args.output}: {len(masters)} masters merged from {len(args.gds)} layouts")
    for name in missing:
        print(f"WARNING: {name} has no layout; the GDS is not complete")


if __name__ == "__main__":
    main()
