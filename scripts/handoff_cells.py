#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_cells.py  Top cell of every hand-off view
# ------------------------------------------------------------------------------
"""Checks that every hand-off view of a level names the level as its top
cell: the GDS's one top cell, the LEF macro, each Liberty cell, the top
module of both netlists, the SPEF design, and the titles of the resolved
SDC and the insertion table."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]


def gds_tops(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.top_cells()]


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", path.read_text(), re.M)


def netlist_tops(path):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    used = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M))
    return [module for module in modules if module not in used]


def spef_designs(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\*DESIGN\s+"([^"]+)"', line)
            if match:
                return [match.group(1)]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    args = parser.parse_args()

    folder = Path(args.dir)
    design = args.design
    views = [(folder / f"{design}.gds", gds_tops), (folder / f"{design}.lef", lef_macros),
             (folder / f"{design}.v", netlist_tops), (folder / f"{design}_power.v", netlist_tops)]
    views += [(folder / f"{design}_{corner}.spef", spef_designs) for corner in CORNERS]
    views += [(folder / f"{design}_{mode}_{corner}.lib", liberty_cells) for mode in MODES for corner in CORNERS]

    faults = []
    for path, reader in views:
        if not path.is_file():
            faults.append(f"no view {path}")
            continue
        names = reader(path)
        verdict = "pass" if names == [design] else "FAIL"
        if verdict == "FAIL":
            faults.append(f"{path.name} names {', '.join(names) or 'no cell'}")
        print(f"{path.name:<44} {', '.join(names):<20} {verdict}")

    # Titles of the views without a cell
    titles = [(folder / f"{design}_{mode}_{corner}.sdc", rf"^# {design}_{mode}_{corner}\.sdc\s")
              for mode in MODES for corner in CORNERS]
    titles.append((folder / "insertion_delay.txt", rf"^{design} clock insertion delay$"))
    for path, title in titles:
        if not path.is_file():
            faults.append(f"no view {path}")
            continue
        verdict = "pass" if re.search(title, path.read_text(), re.M) else "FAIL"
        if verdict == "FAIL":
            faults.append(f"{path.name} has no title naming {design}")
        print(f"{path.name:<44} {'title':<20} {verdict}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"HANDOFF CELLS {'FAIL' if faults else 'PASS'} ({design}, {len(views) + len(titles)} views)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
