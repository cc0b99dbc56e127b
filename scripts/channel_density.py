#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# channel_density.py  Cell density of the SRAM channels
# ------------------------------------------------------------------------------

import argparse
import re
import sys

HALO_UM = 20.0
LIMIT_PCT = 70.0
SRAM_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SKIPPED = re.compile(r"^sg13g2_(fill|decap)")
# The SRAM's pins lie on its south edge in orientation N (R0) and on its
# north edge in FS (MX).
PINS_SOUTH = "N"
PINS_NORTH = "FS"


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
                pending = ""
    return die, components


def box_of(component, sizes):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--srams", type=int, default=6, help="SRAMs that the level holds")
    parser.add_argument("--rows", type=int, default=3, help="SRAM rows that the level holds")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_path)
    missing = sorted({component[1] for component in components if component[1] not in sizes})
    if missing:
        print(f"CHANNEL DENSITY FAIL: no LEF size for {', '.join(missing[:5])}")
        return 1

    # SRAM rows, north to south, each with one orientation
    placed = [component for component in components if component[1] == SRAM_MASTER]
    if len(placed) != arguments.srams:
        print(f"CHANNEL DENSITY FAIL: {len(placed)} SRAMs found, {arguments.srams} expected")
        return 1
    row_tops = sorted({round(box_of(component, sizes)[3], 2) for component in placed}, reverse=True)
    if len(row_tops) != arguments.rows:
        print(f"CHANNEL DENSITY FAIL: {len(row_tops)} SRAM rows found, {arguments.rows} expected")
        return 1
    rows = []
    for top in row_tops:
        members = [component for component in placed if round(box_of(component, sizes)[3], 2) == top]
        orients = {component[4] for component in members}
        if len(orients) != 1 or not orients <= {PINS_SOUTH, PINS_NORTH}:
            print(f"CHANNEL DENSITY FAIL: SRAM row at y {top:.2f} has orientations {' '.join(sorted(orients))}")
            return 1
        rows.append((orients.pop(), [box_of(component, sizes) for component in members]))
    srams = [box for _, boxes in rows for box in boxes]
    array_east = max(box[2] for box in srams) + HALO_UM
    core_west = min(box[0] for box in srams)

    # A gap between two rows is a lane channel where either row's pins face
    # it. Rows with their pins turned away from each other stand back to back.
    gaps = []
    for index, ((upper_orient, upper), (lower_orient, lower)) in enumerate(zip(rows, rows[1:])):
        bottom = max(box[3] for box in lower) + HALO_UM
        top = min(box[1] for box in upper) - HALO_UM
        facing = upper_orient == PINS_SOUTH or lower_orient == PINS_NORTH
        gaps.append((index, facing, (core_west, bottom, array_east, top)))
    faced = [gap for gap in gaps if gap[1]]
    if not faced:
        print("CHANNEL DENSITY FAIL: no SRAM row faces a channel")
        return 1
    names = ["upper", "lower"] if len(faced) == 2 else [f"channel{number}" for number in range(len(faced))]
    channels = [(name, box) for name, (_, _, box) in zip(names, faced)]

    cells = [box_of(component, sizes) for component in components
             if component[1] != SRAM_MASTER and not SKIPPED.match(component[1])]

    failed = False
    print(f"{'channel':8} {'width_um':>9} {'height_um':>9} {'area_mm2':>9} {'cells_mm2':>9} {'density':>8}")
    for label, box in channels:
        area = (box[2] - box[0]) * (box[3] - box[1])
        used = sum(overlap(box, cell) for cell in cells)
        density = 100.0 * used / area
        verdict = "pass" if density <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{label:8} {box[2] - box[0]:9.1f} {box[3] - box[1]:9.1f} {area / 1e6:9.4f} "
              f"{used / 1e6:9.4f} {density:7.1f}%  {verdict}")
    for index, facing, box in gaps:
        if not facing:
            print(f"rows {index} and {index + 1} stand back to back, {box[3] - box[1] + 2 * HALO_UM:.1f} um apart")
    print(f"CHANNEL DENSITY {'FAIL' if failed else 'PASS'} (limit {arguments.limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
