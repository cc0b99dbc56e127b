#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_faults.py  Placed designs with one floorplan fault each
# ------------------------------------------------------------------------------
"""Writes copies of a placed DEF and of its flow configuration, each with one
fault that scripts/check_floorplan.py must report, and cases.txt, which gives
each case's DEF, configuration and the fault that it must print."""

import argparse
import re
import sys
from pathlib import Path

SRAM = re.compile(r"^(\s*- g_lane\\\[(\d+)\\\]\.u_sram\\/u_macro \S+ \+ (?:FIXED|FIRM|PLACED) )"
                  r"\( (-?\d+) (-?\d+) \) (\S+)( ;.*)$", re.M)
PIN_PLACE = r"(\+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)"


def srams(text):
    return {int(match.group(2)): match for match in SRAM.finditer(text)}


def replace_sram(text, lane, x, y, orient):
    match = srams(text)[lane]
    line = f"{match.group(1)}( {x} {y} ) {orient}{match.group(6)}"
    return text[:match.start()] + line + text[match.end():]


def pin_block(text, name):
    match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?;", text, re.M | re.S)
    if not match:
        sys.exit(f"floorplan_faults: no pin {name}")
    return match


def pin_place(text, name):
    place = re.search(PIN_PLACE, pin_block(text, name).group(0))
    return int(place.group(2)), int(place.group(3))


def move_pin(text, name, x, y):
    block = pin_block(text, name)
    moved = re.sub(PIN_PLACE, lambda m: f"{m.group(1)}( {x} {y} )", block.group(0), count=1)
    return text[:block.start()] + moved + text[block.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.placed_def).read_text()
    found = srams(text)
    if not {0, 1, 2, 4} <= set(found):
        sys.exit(f"floorplan_faults: SRAMs of lanes 0, 1, 2 and 4 wanted, found {sorted(found)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = []

    def write(case, body, expected):
        (out / f"{case}.def").write_text(body)
        cases.append((case, out / f"{case}.def", args.config, expected))

    # SRAMs: a turned macro, two lanes in each other's column, two lanes in
    # each other's row, and a lane without its SRAM
    first = found[1]
    turned = {"N": "FS", "FS": "N"}[first.group(5)]
    write("sram_orientation", replace_sram(text, 1, first.group(3), first.group(4), turned),
          r"u_macro: orientation " + turned)

    west, east = found[0], found[2]
    swapped = replace_sram(text, 0, east.group(3), east.group(4), east.group(5))
    swapped = replace_sram(swapped, 2, west.group(3), west.group(4), west.group(5))
    write("sram_columns", swapped, r"lane 0 belongs in row 0 column 0")

    upper, lower = found[1], found[4]
    swapped = replace_sram(text, 1, lower.group(3), lower.group(4), lower.group(5))
    swapped = replace_sram(swapped, 4, upper.group(3), upper.group(4), upper.group(5))
    write("sram_rows", swapped, r"lane 1 faces channel 1, not 0")

    missing = text.replace("g_lane\\[2\\].u_sram\\/u_macro", "g_lane\\[2\\].u_sram\\/u_other")
    write("sram_missing", missing, r"SRAMs of lanes \[0, 1, 3")

    # Pins: carriers 0 and 1 in each other's place, and an APB pin on the
    # west edge
    carrier0, carrier1 = pin_place(text, "car_valid[0]"), pin_place(text, "car_valid[1]")
    swapped = move_pin(text, "car_valid[0]", *carrier1)
    swapped = move_pin(swapped, "car_valid[1]", *carrier0)
    write("carrier_order", swapped, r"carrier 1 pins are not below carrier 0")

    write("apb_side", move_pin(text, "psel", *carrier0), r"pin psel: not on the north edge")

    # Settings: routing up to TopMetal2
    config = Path(args.config).read_text() + "\nexport MAX_ROUTING_LAYER = TopMetal2\n"
    (out / "top_layer.mk").write_text(config)
    cases.append(("top_layer", args.placed_def, out / "top_layer.mk", r"top routing layer TopMetal2"))

    (out / "cases.txt").write_text("".join("\t".join(str(field) for field in case) + "\n" for case in cases))
    print(f"floorplan_faults: {len(cases)} cases in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
