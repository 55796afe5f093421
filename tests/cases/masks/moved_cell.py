#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# moved_cell.py : bad input of the mask comparison, one cell moved
# -----------------------------------------------------------------------------
"""Usage: moved_cell.py LAYOUT.gds BAD.gds

Writes a copy of the layout with one standard cell moved by one placement
site (54 nm), which the comparison of base layers must refuse."""

import sys

import klayout.db as db


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    layout = db.Layout()
    layout.read(arguments[0])
    top = layout.top_cells()[0]
    for instance in top.each_inst():
        if instance.cell.name.startswith("INVx2_ASAP7_75t_R"):
            instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
            print(f"moved_cell: {instance.cell.name} moved by 0.054 um")
            break
    else:
        print("moved_cell: no INVx2 cell to move")
        return 2
    layout.write(arguments[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
