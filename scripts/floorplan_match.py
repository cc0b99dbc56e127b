#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_match.py  Outline, pins, clock root and spares against a release
# ------------------------------------------------------------------------------
"""Compare the kept parts of a layout's floorplan with a reference DEF.

The die area, rows, SRAM places, every port's shapes and places, the cells
of the hand-built clock root and every spare cell must be exactly those of
the reference. Each difference is printed as a FAULT line, and the script
exits 1 if there is any.
"""

import argparse
import re
import sys

CLOCK_ROOT = re.compile(r"^(clock_(scan_buffer|scan_delay|branch_\w+|trunk_\d+)"
                        r"|u_clkrst/u_(core_mux|core_root|pclk_mux|icg_core|icg_div2|icg_div4)/u_cell)$")
SPARE = re.compile(r"^spare_")
SRAM = re.compile(r"^RM_IHPSG13_")


def statements(lines, section):
    """Statements of one DEF section, each joined into one line."""
    inside = False
    current = []
    for line in lines:
        word = line.split(None, 1)[0] if line.strip() else ""
        if not inside:
            inside = word == section
            continue
        if word == "END":
            break
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"outline": {}, "pins": {}, "cells": {}}

    for line in lines:
        if line.startswith("DIEAREA"):
            design["outline"]["die area"] = line.split(None, 1)[1].strip()
        elif line.startswith("ROW "):
            fields = line.split()
            design["outline"][f"row {fields[1]}"] = " ".join(fields[2:])
    if "die area" not in design["outline"]:
        raise SystemExit(f"floorplan_match: no DIEAREA in {path}")

    for statement in statements(lines, "PINS"):
        name = statement.split()[1]
        ports = re.split(r"\+ PORT", statement)
        head = re.sub(r"\s+", " ", ports[0]).rstrip(" ;")
        shapes = [re.sub(r"\s+", " ", port).strip(" ;") for port in ports[1:]] or [head]
        design["pins"][name] = " | ".join([head] + shapes)
    if not design["pins"]:
        raise SystemExit(f"floorplan_match: no pins in {path}")

    for statement in statements(lines, "COMPONENTS"):
        fields = statement.split()
        name = fields[1].replace("\\", "")
        if not (CLOCK_ROOT.match(name) or SPARE.match(name) or SRAM.match(fields[2])):
            continue
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place is None:
            design["cells"][name] = (fields[2], "unplaced")
        else:
            design["cells"][name] = (fields[2], f"{place.group(2)} {place.group(3)} {place.group(4)}")
    return design


def compare(kind, reference, layout):
    faults = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            faults.append(f"FAULT {kind} {name}: missing")
        elif name not in reference:
            faults.append(f"FAULT {kind} {name}: not in the reference")
        elif reference[name] != layout[name]:
            faults.append(f"FAULT {kind} {name}: {layout[name]} against {reference[name]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="DEF of the release whose floorplan is kept")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the new layout")
    args = parser.parse_args()

    reference = read_def(args.reference)
    layout = read_def(args.layout)

    reference_cells = reference["cells"]
    layout_cells = layout["cells"]
    groups = {
        "outline": (reference["outline"], layout["outline"]),
        "pin": (reference["pins"], layout["pins"]),
        "macro": ({n: c for n, c in reference_cells.items() if SRAM.match(c[0])},
                  {n: c for n, c in layout_cells.items() if SRAM.match(c[0])}),
        "clock root": ({n: c for n, c in reference_cells.items() if CLOCK_ROOT.match(n)},
                       {n: c for n, c in layout_cells.items() if CLOCK_ROOT.match(n)}),
        "spare": ({n: c for n, c in reference_cells.items() if SPARE.match(n)},
                  {n: c for n, c in layout_cells.items() if SPARE.match(n)}),
    }

    print(f"reference  {args.reference}")
    print(f"layout     {args.layout}")
    print()
    faults = []
    for kind, (expected, found) in groups.items():
        if not expected:
            faults.append(f"FAULT {kind}: none in the reference")
        group_faults = compare(kind, expected, found)
        faults += group_faults
        print(f"{kind:<12} {len(expected):6d} in the reference {len(found):6d} in the layout"
              f" {len(group_faults):6d} differ")
    print()
    for fault in faults:
        print(fault)
    print(f"FLOORPLAN MATCH {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
