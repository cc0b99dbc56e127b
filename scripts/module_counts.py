#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# module_counts.py  Cells and flops per unit of synthesized netlists
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
FLOP = re.compile(r"^sg13g2_s?df")
UNIT_ORDER = ["u_packer", "u_correlator", "u_flywheel", "u_writer", "u_sram",
              "u_aligner", "u_regs", "u_shadow", "u_clkrst", "top level"]


def unit_of(name):
    """Unit of a cell: the lane's unit for lane cells, else the first level."""
    name = name.lstrip("\\")
    match = re.match(r"g_lane\[\d+\]\.(u_\w+)", name)
    if match:
        return match.group(1)
    first = name.split("/")[0]
    return first if first.startswith("u_") and "/" in name else "top level"


def count(path):
    cells, flops = {}, {}
    for line in Path(path).read_text().splitlines():
        match = CELL.match(line)
        if not match:
            continue
        unit = unit_of(match.group(2))
        cells[unit] = cells.get(unit, 0) + 1
        flops[unit] = flops.get(unit, 0) + bool(FLOP.match(match.group(1)))
    return cells, flops


def main():
    parser = argparse.ArgumentParser(description="Cells and flops per unit of synthesized netlists")
    parser.add_argument("netlists", nargs="+", help="CARRIERS=NETLIST")
    arguments = parser.parse_args()

    columns = []
    for item in arguments.netlists:
        carriers, _, path = item.partition("=")
        if not Path(path).is_file():
            print(f"module_counts: no netlist {path}")
            return 1
        columns.append((int(carriers), *count(path)))
    if any(sum(cells.values()) == 0 for _, cells, _ in columns):
        print("module_counts: a netlist holds no cell")
        return 1

    units = [u for u in UNIT_ORDER if any(u in cells for _, cells, _ in columns)]
    units += sorted({u for _, cells, _ in columns for u in cells} - set(units))
    header = f"{'unit':14}" + "".join(f"{f'cells@{n}':>10}{f'flops@{n}':>10}" for n, _, _ in columns)
    header += "".join(f"{f'per lane@{n}':>13}" for n, _, _ in columns)
    print(header)
    for unit in units + ["total"]:
        row = f"{unit:14}"
        for _, cells, flops in columns:
            value = sum(cells.values()) if unit == "total" else cells.get(unit, 0)
            flop = sum(flops.values()) if unit == "total" else flops.get(unit, 0)
            row += f"{value:>10}{flop:>10}"
        for carriers, cells, _ in columns:
            lane = unit in UNIT_ORDER[:5]
            row += f"{cells.get(unit, 0) / carriers:>13.1f}" if lane else f"{'':>13}"
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
