#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py  Starting utilization of the floorplan
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
DEFAULT_LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
SCAN_FLOP = "sg13g2_sdfrbp_1"
FLOP = re.compile(r"^sg13g2_s?df")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
# The divider counter bits stay plain flops after the scan swap.
KEPT_PLAIN = re.compile(r"div_count")


def read_lef(paths):
    sizes, blocks, sites = {}, set(), {}
    for path in paths:
        name, site = None, None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "SITE" and name is None:
                    site = fields[1]
                elif site and fields[0] == "SIZE":
                    sites[site] = (float(fields[1]), float(fields[3]))
                    site = None
                elif fields[0] == "MACRO" and len(fields) == 2:
                    name = fields[1]
                elif name and fields[0] == "CLASS" and fields[1].startswith("BLOCK"):
                    blocks.add(name)
                elif name and fields[0] == "SIZE":
                    sizes[name] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return sizes, blocks, sites


def read_def(path, sites):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    # Core is the bounding box of the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = sites[site]
        x, y = float(x) / units, float(y) / units
        width = (int(count_x) - 1) * int(step_x) / units + site_width
        height = (int(count_y) - 1) * int(step_y) / units + site_height
        box = (x, y, x + width, y + height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    instances = []
    if section:
        for entry in section.group(1).split(";"):
            fields = entry.split()
            if len(fields) >= 3 and fields[0] == "-":
                instances.append((fields[1], fields[2]))
    return die, core, instances


def read_netlist(path):
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [(name, cell) for cell, name in pattern.findall(open(path).read()) if cell not in keywords]


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def tally(instances, areas, blocks):
    counts = dict(cells=0, flops=0, macros=0, physical=0, cell_area=0.0, swapped_area=0.0, macro_area=0.0)
    unknown = set()
    for name, master in instances:
        if master not in areas:
            unknown.add(master)
        elif master in blocks:
            counts["macros"] += 1
            counts["macro_area"] += areas[master]
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts["cells"] += 1
            counts["cell_area"] += areas[master]
            if FLOP.match(master) and not KEPT_PLAIN.search(name):
                counts["flops"] += 1
                counts["swapped_area"] += areas[SCAN_FLOP]
            else:
                counts["swapped_area"] += areas[master]
    if unknown:
        sys.exit("check_utilization: no size for " + ", ".join(sorted(unknown)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="floorplan DEF (core area, and cells unless --netlist)")
    parser.add_argument("--netlist", help="synthesized netlist, cells taken from it instead of the DEF")
    parser.add_argument("--liberty", action="append", default=[], help="cell areas for --netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--core-area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--report", default="build/checks/utilization.txt")
    args = parser.parse_args()

    for path in [args.def_path, args.netlist] + args.liberty + args.lef:
        if path and not os.path.isfile(path):
            sys.exit(f"check_utilization: missing {path}")
    if not args.def_path and not args.core_area:
        sys.exit("check_utilization: needs --def or --core-area")
    if args.netlist and not args.liberty:
        sys.exit("check_utilization: --netlist needs --liberty")

    sizes, blocks, sites = read_lef(DEFAULT_LEFS + args.lef)
    die, core, instances = None, None, []
    if args.def_path:
        die, core, instances = read_def(args.def_path, sites)
    if args.core_area:
        core = tuple(args.core_area)
    if core is None:
        sys.exit("check_utilization: no rows in the DEF and no --core-area")

    areas = dict(sizes)
    floorplan = tally(instances, areas, blocks) if instances else None
    source, counts = args.def_path, floorplan
    if args.netlist:
        areas.update({cell: area for cell, area in read_liberty_areas(args.liberty).items()
                      if cell not in blocks})
        source, counts = args.netlist, tally(read_netlist(args.netlist), areas, blocks)
    if counts is None or counts["cells"] == 0:
        sys.exit(f"check_utilization: no cells found in {source}")

    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    def percent(area):
        return 100.0 * area / core_area

    utilization = percent(counts["swapped_area"] + counts["macro_area"])
    low, high = args.target - args.tolerance, args.target + args.tolerance
    passed = low <= utilization <= high

    lines = [f"source     {source}"]
    if die:
        lines.append(f"die        {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    lines += [
        f"core       {core_width:.2f} x {core_height:.2f} um (aspect {core_width / core_height:.3f})",
        "",
        "item                                  count        area_um2",
        f"standard cells                     {counts['cells']:8d}  {counts['cell_area']:14.1f}",
        f"flops counted as {SCAN_FLOP:17s} {counts['flops']:8d}  "
        f"{counts['swapped_area'] - counts['cell_area']:+14.1f}",
        f"macros                             {counts['macros']:8d}  {counts['macro_area']:14.1f}",
        f"physical only, not counted         {counts['physical']:8d}",
        f"core                                         {core_area:14.1f}",
        "",
        f"utilization of the cells as given  {percent(counts['cell_area'] + counts['macro_area']):6.2f} %",
    ]
    if args.netlist and floorplan:
        lines.append(f"utilization of the floorplan DEF   "
                     f"{percent(floorplan['swapped_area'] + floorplan['macro_area']):6.2f} %  (information)")
    lines += [
        f"utilization with scan flops        {utilization:6.2f} %  (limit {low:.0f} to {high:.0f} %)",
        "",
        "UTILIZATION " + ("PASS" if passed else "FAIL"),
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
