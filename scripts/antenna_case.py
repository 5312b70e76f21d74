#!/usr/bin/env python3
"""Small layout that the stricter antenna check must fail: the tile's scan_in[1] load with its Metal3 and no driver."""

import argparse
import os

import klayout.db as kdb

# The tile's scan_in[1] as its view gives it: 29.28 um2 of Metal3 into the A pin of a delay cell
RECEIVER = "sg13g2_dlygate4sd2_1"
RECEIVER_PIN = kdb.DBox(0.205, 1.425, 0.835, 1.945)
DRIVER = "sg13g2_buf_1"
DRIVER_PIN = kdb.DBox(1.41, 0.55, 1.6, 3.18)
METAL3_AREA = 29.28
WIDTH = 0.2

METAL = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0)}
VIA = {1: (19, 0), 2: (29, 0), 3: (49, 0)}


def stack(cell, layout, x, y, top):
    for level in range(1, top):
        cell.shapes(layout.layer(*VIA[level])).insert(kdb.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
        cell.shapes(layout.layer(*METAL[level + 1])).insert(kdb.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))
    cell.shapes(layout.layer(*METAL[1])).insert(kdb.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                             "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    top = layout.create_cell("antenna_case")
    receiver = layout.cell(RECEIVER)
    driver = layout.cell(DRIVER)
    length = METAL3_AREA / WIDTH
    metal3 = layout.layer(*METAL[3])
    metal4 = layout.layer(*METAL[4])

    # The receiver alone, and 20 um above it again with a buffer that joins the wire only through Metal4
    for y, driven in ((0.0, False), (20.0, True)):
        top.insert(kdb.DCellInstArray(receiver.cell_index(), kdb.DTrans(kdb.DVector(0, y))))
        pin = RECEIVER_PIN.center()
        stack(top, layout, pin.x, pin.y + y, 3)
        far = pin.x - length
        top.shapes(metal3).insert(kdb.DBox(far, pin.y + y - WIDTH / 2, pin.x, pin.y + y + WIDTH / 2))
        if driven:
            origin = kdb.DVector(far - 10, y)
            top.insert(kdb.DCellInstArray(driver.cell_index(), kdb.DTrans(origin)))
            output = DRIVER_PIN.center() + origin
            stack(top, layout, output.x, output.y, 4)
            top.shapes(metal4).insert(kdb.DBox(output.x - 0.2, output.y - WIDTH / 2, far + 0.3,
                                               output.y + WIDTH / 2))
            top.shapes(metal4).insert(kdb.DBox(far + 0.1, pin.y + y - 0.2, far + 0.3, output.y + WIDTH / 2))
            top.shapes(layout.layer(*VIA[3])).insert(kdb.DBox(far + 0.105, pin.y + y - 0.095, far + 0.295,
                                                              pin.y + y + 0.095))

    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top.name]:
        layout.prune_cell(index, -1)
    layout.write(args.output)
    print(f"{args.output}: {RECEIVER} with {METAL3_AREA} um2 of Metal3 on its A pin, alone and driven through Metal4")


if __name__ == "__main__":
    main()
