#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2.py  TopMetal2 absence and wide-line spacing in a GDS
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LISTED = 10


def layer_numbers(map_path, name):
    numbers = set()
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[0] == name:
                numbers.add((int(fields[2]), int(fields[3])))
    if not numbers:
        sys.exit(f"check_tm2: {name} not found in {map_path}")
    return numbers


def region_of(layout, top, numbers):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in numbers:
            region.insert(top.begin_shapes_rec(index))
    return region


def wide_spacing(drawn, dbu):
    # Shapes are shrunk and grown by half the width, so only parts wider than
    # 5 um remain. Each violation pairs an edge of such a part with any drawn
    # edge of the layer that faces it closer than 5 um over more than 50 um.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = drawn.sized(-half).sized(half)
    return drawn.separation_check(wide, int(round(SPACE_UM / dbu)),
                                  min_projection=int(round(RUN_UM / dbu)) + 1)


def describe(pair, dbu):
    box = pair.bbox()
    return (f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, "
            f"{box.top * dbu:.2f})  space {pair.distance() * dbu:.3f} um")


def main():
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--map", default=f"{kit}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser.add_argument("--report", default="build/checks/tm2_report.txt")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"check_tm2: no GDS at {args.gds}")

    # Layers
    tm2_all = {(layer, datatype) for layer, datatype in layer_numbers(args.map, "TopMetal2")}
    tm2_layers = {layer for layer, _ in tm2_all}
    tm1_drawn = {(layer, 0) for layer, _ in layer_numbers(args.map, "TopMetal1")}

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # TopMetal2 shapes on any datatype
    tm2_any = {(info.layer, info.datatype)
               for info in (layout.get_info(index) for index in layout.layer_indexes())
               if info.layer in tm2_layers}
    tm2 = region_of(layout, top, tm2_any)
    tm2_shapes = tm2.count()

    # Wide-line spacing
    tm2_drawn = region_of(layout, top, {(layer, 0) for layer in tm2_layers}).merged()
    tm2_pairs = wide_spacing(tm2_drawn, dbu)
    tm1_pairs = wide_spacing(region_of(layout, top, tm1_drawn).merged(), dbu)

    lines = [
        f"layout   {args.gds}",
        f"top      {top.name}",
        "",
        "check                                   count  limit  result",
        f"TopMetal2 shapes                     {tm2_shapes:8d}      0  {'FAIL' if tm2_shapes else 'pass'}",
        f"TopMetal2 wide-line spacing (TM2.bR) {tm2_pairs.count():8d}      0  "
        f"{'FAIL' if tm2_pairs.count() else 'pass'}",
        f"TopMetal1 wide-line spacing          {tm1_pairs.count():8d}      -  info",
    ]
    for title, pairs in (("TopMetal2 wide-line spacing", tm2_pairs),
                         ("TopMetal1 wide-line spacing", tm1_pairs)):
        if pairs.count():
            lines += ["", f"{title}, first {min(LISTED, pairs.count())}:"]
            lines += ["  " + describe(pair, dbu) for pair in list(pairs.each())[:LISTED]]
    if tm2_shapes:
        box = tm2.bbox()
        lines += ["", f"TopMetal2 extent ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - "
                      f"({box.right * dbu:.2f}, {box.top * dbu:.2f})"]

    failed = tm2_shapes > 0 or tm2_pairs.count() > 0
    lines += ["", "TM2 CHECK " + ("FAIL" if failed else "PASS")]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
