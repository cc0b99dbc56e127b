#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_layouts.py  Small GDS inputs for the TopMetal2 check
# ----------------------------------------------------------------------------
# Writes tm2_bad.gds, whose TopMetal2 holds exactly one TM2.bR violation and
# two near misses, and tm2_clean.gds, which holds TopMetal1 only.
import os
import sys

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)


def line(cell, layer, x, y, width, length):
    cell.shapes(layer).insert(db.DBox(x, y, x + width, y + length))


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    for number, x, y, width, length in lines:
        line(top, layout.layer(*number), x, y, width, length)
    layout.write(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks"
    os.makedirs(folder, exist_ok=True)

    # Wide strap with a narrow line 3 um away over 200 um
    bad = [(TOPMETAL2, 0.0, 0.0, 10.0, 200.0),
           (TOPMETAL2, 13.0, 0.0, 2.0, 200.0)]
    # Same gap over 40 um only
    bad += [(TOPMETAL2, 100.0, 0.0, 10.0, 200.0),
            (TOPMETAL2, 113.0, 0.0, 2.0, 40.0)]
    # 6 um gap over 200 um
    bad += [(TOPMETAL2, 200.0, 0.0, 10.0, 200.0),
            (TOPMETAL2, 216.0, 0.0, 2.0, 200.0)]
    write(os.path.join(folder, "tm2_bad.gds"), bad)

    clean = [(TOPMETAL1, 0.0, 0.0, 10.0, 200.0),
             (TOPMETAL1, 13.0, 0.0, 2.0, 200.0)]
    write(os.path.join(folder, "tm2_clean.gds"), clean)


if __name__ == "__main__":
    main()
