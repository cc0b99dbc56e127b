#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_layouts.py  Small GDS inputs for the mask difference report
# ----------------------------------------------------------------------------
# Writes mask_before.gds, with a placed via cell and wires on Metal2 and
# Metal3, and mask_after.gds, in which one Metal3 wire is longer and the via
# cell has moved, so Metal3, Metal2, Via1 and Metal1 differ and no other
# layer does.
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)


def write(path, metal3_length, via_x):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mask_case")
    via = layout.create_cell("via1_case")
    for layer, half in ((METAL1, 0.145), (VIA1, 0.095), (METAL2, 0.145)):
        via.shapes(layout.layer(*layer)).insert(db.DBox(-half, -half, half, half))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.0, 0.0, 0.2, 20.0))
    top.shapes(layout.layer(*METAL3)).insert(db.DBox(0.0, 0.0, metal3_length, 0.2))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(via_x, 5.0)))
    layout.write(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks"
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "mask_before.gds"), 10.0, 1.0)
    write(os.path.join(folder, "mask_after.gds"), 12.0, 3.0)


if __name__ == "__main__":
    main()
