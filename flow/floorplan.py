#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py  Core size, SRAM placement and pins from the netlist
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import math
import re
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 0.53          # cells as scan flops plus SRAMs, over the core
ASPECT = 1.5                # core width over height
HALO = 20.0                 # um kept free of cells round each SRAM (config.mk)
COLUMN_GAP = 60.0           # um between the two SRAM columns
MIDDLE_GAP = 60.0           # um between the back-to-back middle rows
MIN_CHANNEL = 120.0         # um, least height of a lane channel
DIE_MARGIN = (10.08, 7.56)  # um from die to core, x and y
FLOP = re.compile(r"^sg13g2_s?df")
SRAM_INSTANCE = re.compile(r"g_lane\[(\d+)\]\.u_sram/u_macro$")
LANES_PER_CHANNEL = 4

PIN_PITCH = 4.8             # um between pins of one group
CARRIER_PITCH = 2.4         # um between carrier pins, which share a channel
SIDE_LAYER = "Metal3"       # west and east pins
TOP_LAYER = "Metal2"        # north and south pins

MANUFACTURING_GRID = 0.005


def read_config(path):
    """Exported settings of the flow's make configuration."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Sizes of every macro, and the core site."""
    sizes, site = {}, None
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = (words[0], words[1])
            elif words[0] == "SIZE" and name:
                width, height = float(words[1]), float(words[3])
                if name[0] == "MACRO":
                    sizes[name[1]] = (width, height)
                elif name[1] == "CoreSite":
                    site = (width, height)
                name = None
    return sizes, site


def read_netlist(path, masters):
    """Instances as {name: master} and ports as [(name, direction)], bit by bit."""
    instances, ports = {}, []
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = declaration.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports.append((f"{name}[{bit}]", direction))
            continue
        match = instance.match(line)
        if match and match.group(1) in masters:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances, ports


# ------------------------------------------------------------------------------
# Area and core
# ------------------------------------------------------------------------------

def cell_area(instances, sizes, scan_cell, scan_exclude):
    """Standard-cell area with every flop counted as its scan flop, and SRAM area."""
    scan_area = sizes[scan_cell][0] * sizes[scan_cell][1]
    totals = {"cells": 0, "flops": 0, "kept_flops": 0, "area": 0.0, "scan_area": 0.0,
              "macros": 0, "macro_area": 0.0}
    for name, master in instances.items():
        width, height = sizes[master]
        area = width * height
        if SRAM_INSTANCE.search(name):
            totals["macros"] += 1
            totals["macro_area"] += area
            continue
        totals["cells"] += 1
        totals["area"] += area
        if FLOP.match(master) and not any(fnmatch.fnmatchcase(name, p) for p in scan_exclude):
            totals["flops"] += 1
            totals["scan_area"] += scan_area
        else:
            totals["kept_flops"] += bool(FLOP.match(master))
            totals["scan_area"] += area
    return totals


def core_size(totals, site):
    """A 3:2 core of whole rows and sites at the target utilization."""
    area = (totals["scan_area"] + totals["macro_area"]) / UTILIZATION
    height = math.sqrt(area / ASPECT)
    rows = round(height / site[1])
    sites = round(rows * site[1] * ASPECT / site[0])
    return sites * site[0], rows * site[1], rows, sites


# ------------------------------------------------------------------------------
# SRAM array
# ------------------------------------------------------------------------------

def sram_slots(core, sram):
    """Lower-left corner and orientation of each lane's SRAM, in die coordinates.

    Four rows of two. Rows pair across a channel: the upper row of a pair is R0
    with its pins down, the lower one MX with its pins up. Lanes 0 to 3 face
    the upper channel and 4 to 7 the lower one. In each channel the western
    column holds the two lower lanes, and the upper row the even lane.
    """
    x0, y0, x1, y1 = core
    width, height = sram
    channel = (y1 - y0 - 4 * height - MIDDLE_GAP) / 2
    if channel < MIN_CHANNEL:
        raise SystemExit(f"floorplan: channels of {channel:.1f} um are under {MIN_CHANNEL} um")
    array_east = x0 + 2 * width + COLUMN_GAP
    if array_east > x0 + (x1 - x0) * 2 / 3:
        raise SystemExit("floorplan: the SRAM columns do not fit in the western two thirds")

    rows = [
        (y1 - height, "R0"),                                   # upper channel, north side
        (y1 - 2 * height - channel, "MX"),                     # upper channel, south side
        (y0 + height + channel, "R0"),                         # lower channel, north side
        (y0, "MX"),                                            # lower channel, south side
    ]
    columns = [x0, snap(x0 + width + COLUMN_GAP, 0.48)]
    slots = []
    for lane in range(2 * LANES_PER_CHANNEL):
        channel, place = divmod(lane, LANES_PER_CHANNEL)
        row_y, orient = rows[2 * channel + place % 2]
        slots.append((columns[place // 2], snap(row_y, MANUFACTURING_GRID), orient))
    channels = [(rows[1][0] + height, rows[0][0]), (rows[3][0] + height, rows[2][0])]
    return slots, channels, array_east


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def spread(names, start, pitch):
    return [(name, start + i * pitch) for i, name in enumerate(names)]


def pin_places(ports, die, core, channels, array_east, carriers):
    """(port, layer, x, y) for every port."""
    x0, y0, x1, y1 = die
    names = [name for name, _ in ports]
    places = []

    # Carriers: west, in carrier order from the north, at their channel's height
    for lane in range(carriers):
        low, high = channels[lane // LANES_PER_CHANNEL]
        band = (high - low) / LANES_PER_CHANNEL
        band_top = high - (lane % LANES_PER_CHANNEL) * band
        group = [f"car_data[{8 * lane + bit}]" for bit in range(8)] + [f"car_valid[{lane}]"]
        start = band_top - (band - (len(group) - 1) * CARRIER_PITCH) / 2
        for name, y in spread(group, start, -CARRIER_PITCH):
            places.append((name, SIDE_LAYER, x0, y))

    # Stream: east, centred on the core
    stream = [n for n in names if n.startswith("m_axis_")]
    start = (y0 + y1) / 2 + (len(stream) - 1) * PIN_PITCH / 2
    for name, y in spread(stream, start, -PIN_PITCH):
        places.append((name, SIDE_LAYER, x1, y))

    # APB, pclk and presetn: north, over the eastern third
    apb = ["pclk", "presetn"] + [n for n in names if re.match(r"(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)", n)]
    east_third = core[0] + (core[2] - core[0]) * 2 / 3
    pitch = min(PIN_PITCH, (core[2] - east_third - 2 * HALO) / len(apb))
    for name, x in spread(apb, east_third + HALO, pitch):
        places.append((name, TOP_LAYER, x, y1))

    # Clock, reset and scan: south, from below the clock split point eastwards
    split = array_east + HALO + 20.0
    south = ["clk_core", "scan_clk", "scan_mode", "rst_n", "scan_en"]
    south += [n for n in names if n.startswith("scan_in[")] + [n for n in names if n.startswith("scan_out[")]
    for name, x in spread(south, split, PIN_PITCH):
        places.append((name, TOP_LAYER, x, y0))

    missing = set(names) - {p[0] for p in places}
    if missing:
        raise SystemExit(f"floorplan: no side for ports {sorted(missing)}")
    return places


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def write_outputs(out, netlist, totals, die, core, rows, sites, macros, places):
    out.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by flow/floorplan.py from {netlist}. Do not edit.\n"
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    (out / "floorplan.env").write_text(
        header
        + f"DIE_AREA='{' '.join(f'{v:.3f}' for v in die)}'\n"
        + f"CORE_AREA='{' '.join(f'{v:.3f}' for v in core)}'\n")

    lines = [header]
    for name, (x, y, orient) in sorted(macros.items()):
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact\n")
    (out / "macros.tcl").write_text("".join(lines))

    lines = [header]
    for name, layer, x, y in places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    (out / "pins.tcl").write_text("".join(lines))

    utilization = 100 * (totals["scan_area"] + totals["macro_area"]) / core_area
    report = [
        header.replace("# ", ""),
        f"{'standard cells':<34}{totals['cells']:>12}",
        f"{'flops to become scan flops':<34}{totals['flops']:>12}",
        f"{'flops left as they are':<34}{totals['kept_flops']:>12}",
        f"{'SRAMs':<34}{totals['macros']:>12}",
        f"{'cell area as synthesized (um2)':<34}{totals['area']:>12.0f}",
        f"{'cell area with scan flops (um2)':<34}{totals['scan_area']:>12.0f}",
        f"{'SRAM area (um2)':<34}{totals['macro_area']:>12.0f}",
        f"{'core (um)':<34}{core[2] - core[0]:>12.2f} x {core[3] - core[1]:.2f}",
        f"{'rows x sites':<34}{rows:>12} x {sites}",
        f"{'die (um)':<34}{die[2] - die[0]:>12.2f} x {die[3] - die[1]:.2f}",
        f"{'utilization (%)':<34}{utilization:>12.2f}",
    ]
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[1:]))


def main():
    parser = argparse.ArgumentParser(description="Floorplan of trofa_fsync from its netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    global HALO
    settings = read_config(args.config)
    HALO = float(settings["MACRO_PLACE_HALO"].split()[0])
    sizes, site = read_lef(args.lef)
    instances, ports = read_netlist(args.netlist, sizes)
    totals = cell_area(instances, sizes, settings["SCAN_CELL"], settings["SCAN_EXCLUDE"].split())

    width, height, rows, sites = core_size(totals, site)
    core = (DIE_MARGIN[0], DIE_MARGIN[1], DIE_MARGIN[0] + width, DIE_MARGIN[1] + height)
    die = (0.0, 0.0, core[2] + DIE_MARGIN[0], core[3] + DIE_MARGIN[1])

    srams = {name: int(SRAM_INSTANCE.search(name).group(1))
             for name in instances if SRAM_INSTANCE.search(name)}
    if not srams:
        raise SystemExit("floorplan: no SRAM found in the netlist")
    sram_master = instances[next(iter(srams))]
    slots, channels, array_east = sram_slots(core, sizes[sram_master])
    # With seven lanes the last slot, at the south edge beside the clock pin,
    # stays empty, so the lower channel opens onto the clock trunk's strip.
    macros = {name: slots[lane] for name, lane in srams.items()}

    places = pin_places(ports, die, core, channels, array_east, len(srams))
    write_outputs(Path(args.out), args.netlist, totals, die, core, rows, sites, macros, places)


if __name__ == "__main__":
    main()
