#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge in the drawn layouts of every cell and macro."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Routed design, with the LEF abstracts standing in for the cells
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # Drawn layouts replace the abstracts
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)

    # The DEF reader draws each via it meets as a cell of its own, named VIA_ and the via's name.
    missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA_"))
    if missing:
        print(f"error: no drawn layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"wrote {args.output}: top {top.name}, {len(used)} cells below it, {len(args.gds)} layout files merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
