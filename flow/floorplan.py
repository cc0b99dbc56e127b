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
COLUMN_GAP = 100.0          # um between the SRAM columns; 60 overflowed beside it
MIN_CHANNEL = 120.0         # um, least height of a lane channel
MIN_EAST = 400.0            # um between the array and the east core edge
DIE_MARGIN = (10.08, 7.56)  # um from die to core, x and y
FLOP = re.compile(r"^sg13g2_s?df")
SRAM_INSTANCE = re.compile(r"g_lane\[(\d+)\]\.u_sram/u_macro$")

# SRAM arrays by lane count. Rows run from the north, each with its
# orientation and the channel that its pins face: R0 has its pins on the
# lower edge, MX on the upper one. Lane slots are (row, column). The upper
# channel serves lanes 0 to 3, with the even lane above it. With six lanes
# the bottom row faces the lower channel alone; with eight, rows face each
# other across both channels, and the middle rows stand back to back.
ARRAYS = {
    6: {"rows": [("R0", 0), ("MX", 0), ("MX", 1)],
        "slots": {0: (0, 0), 1: (1, 0), 2: (0, 1), 3: (1, 1), 4: (2, 0), 5: (2, 1)},
        "channels": [[0, 1, 2, 3], [4, 5]]},
    8: {"rows": [("R0", 0), ("MX", 0), ("R0", 1), ("MX", 1)],
        "slots": {0: (0, 0), 1: (1, 0), 2: (0, 1), 3: (1, 1), 4: (2, 0), 5: (3, 0), 6: (2, 1), 7: (3, 1)},
        "channels": [[0, 1, 2, 3], [4, 5, 6, 7]]},
}
ROWS = ARRAYS[6]["rows"]
LANE_SLOTS = ARRAYS[6]["slots"]
CHANNEL_LANES = ARRAYS[6]["channels"]

# Channel budget of the eight-lane array. A lane grows by about 11% from its
# synthesized area with scan flops to its routed area with clock, hold,
# repair and spare cells (release 1.1: about 68,200 um2 a lane against
# 61,600 synthesized), and the cells in a channel stay under 70% of it.
LANE_GROWTH = 1.11
CHANNEL_LIMIT = 0.70
LANE_CELL = re.compile(r"^(?:g_lane\[(\d+)\]\.|u_aligner/capture_data\[(\d+)\])")

PIN_PITCH = 4.8             # um between pins of one group
CARRIER_PITCH = 2.4         # um between carrier pins, which share a channel
SIDE_LAYER = "Metal3"       # west and east pins
TOP_LAYER = "Metal2"        # north and south pins

MANUFACTURING_GRID = 0.005


def read_config(path):
    """Exported settings of the flow's make configuration and the files it includes."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^include\s+\$\(PROJECT_DIR\)/(\S+)$", line)
        if match:
            settings.update(read_config(match.group(1)))
            continue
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


def fixed_core(size, site):
    """A core of a given outline, which must hold whole rows and sites."""
    width, height = size
    rows, sites = round(height / site[1]), round(width / site[0])
    if abs(rows * site[1] - height) > 1e-6 or abs(sites * site[0] - width) > 1e-6:
        raise SystemExit(f"floorplan: core {width} x {height} um is not whole rows and sites")
    return width, height, rows, sites


# ------------------------------------------------------------------------------
# SRAM array
# ------------------------------------------------------------------------------

def sram_slots_back_to_back(core, sram, lanes, middle_gap):
    """Lower-left corner and orientation of each lane's SRAM, in die coordinates.

    Four rows of two. The upper two rows face each other across the upper
    channel, the lower two across the lower channel, and the middle rows
    stand back to back, middle_gap apart. The channels share the rest of the
    height equally.
    """
    if sorted(lanes) != sorted(LANE_SLOTS):
        raise SystemExit(f"floorplan: lanes {sorted(lanes)}, the array has slots for {sorted(LANE_SLOTS)}")
    x0, y0, x1, y1 = core
    width, height = sram
    free = y1 - y0 - len(ROWS) * height - middle_gap
    upper = snap(free / 2, MANUFACTURING_GRID)
    lower = free - upper
    if min(upper, lower) < MIN_CHANNEL:
        raise SystemExit(f"floorplan: channels of {upper:.1f} and {lower:.1f} um, least {MIN_CHANNEL} um")
    array_east = x0 + 2 * width + COLUMN_GAP
    if x1 - array_east < MIN_EAST:
        raise SystemExit(f"floorplan: {x1 - array_east:.1f} um east of the array, least {MIN_EAST} um")

    row_y = [y1 - height, y1 - 2 * height - upper, y1 - 3 * height - upper - middle_gap, y0]
    columns = [x0, snap(x0 + width + COLUMN_GAP, 0.48)]
    slots = {}
    for lane in lanes:
        row, column = LANE_SLOTS[lane]
        slots[lane] = (columns[column], snap(row_y[row], MANUFACTURING_GRID), ROWS[row][0])
    channels = [(row_y[1] + height, row_y[0]), (row_y[3] + height, row_y[2])]
    return slots, channels, array_east


def channel_budget(instances, sizes, scan_cell, channels, core, array_east):
    """Estimated density of each channel between the halos, as the layout check counts it."""
    scan_area = sizes[scan_cell][0] * sizes[scan_cell][1]
    lane_area = {}
    for name, master in instances.items():
        match = LANE_CELL.match(name)
        if not match or SRAM_INSTANCE.search(name):
            continue
        lane = int(match.group(1) or match.group(2))
        width, height = sizes[master]
        area = scan_area if FLOP.match(master) else width * height
        lane_area[lane] = lane_area.get(lane, 0.0) + area
    lines, over = [], []
    for index, (low, high) in enumerate(channels):
        box = (array_east + HALO - core[0]) * (high - low - 2 * HALO)
        used = LANE_GROWTH * sum(lane_area.get(lane, 0.0) for lane in CHANNEL_LANES[index])
        density = used / box
        lines.append(f"{'channel ' + str(index) + ' density (%)':<34}{100 * density:>12.1f}")
        if density > CHANNEL_LIMIT:
            over.append(f"channel {index} at {100 * density:.1f}%")
    if over:
        raise SystemExit(f"floorplan: {', '.join(over)}, over the {100 * CHANNEL_LIMIT:.0f}% budget")
    return lines


def sram_slots(core, sram, lanes):
    """Lower-left corner and orientation of each lane's SRAM, in die coordinates.

    Three rows of two. The upper two rows face each other across the upper
    channel, and the bottom row, on the core's south edge, faces the lower
    channel above it. The channels share the free height in proportion to
    their lanes, so every lane gets the same channel area beside its pins.
    """
    if sorted(lanes) != sorted(LANE_SLOTS):
        raise SystemExit(f"floorplan: lanes {sorted(lanes)}, the array has slots for {sorted(LANE_SLOTS)}")
    x0, y0, x1, y1 = core
    width, height = sram
    free = y1 - y0 - len(ROWS) * height
    upper = snap(free * len(CHANNEL_LANES[0]) / len(LANE_SLOTS), MANUFACTURING_GRID)
    lower = free - upper
    if min(upper, lower) < MIN_CHANNEL:
        raise SystemExit(f"floorplan: channels of {upper:.1f} and {lower:.1f} um, least {MIN_CHANNEL} um")
    array_east = x0 + 2 * width + COLUMN_GAP
    if x1 - array_east < MIN_EAST:
        raise SystemExit(f"floorplan: {x1 - array_east:.1f} um east of the array, least {MIN_EAST} um")

    row_y = [y1 - height, y1 - 2 * height - upper, y0]
    columns = [x0, snap(x0 + width + COLUMN_GAP, 0.48)]
    slots = {}
    for lane in lanes:
        row, column = LANE_SLOTS[lane]
        slots[lane] = (columns[column], snap(row_y[row], MANUFACTURING_GRID), ROWS[row][0])
    channels = [(row_y[1] + height, row_y[0]), (row_y[2] + height, row_y[1])]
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
        channel = next(i for i, members in enumerate(CHANNEL_LANES) if lane in members)
        members = CHANNEL_LANES[channel]
        low, high = channels[channel]
        band = (high - low) / len(members)
        band_top = high - members.index(lane) * band
        group = [f"car_data[{8 * lane + bit}]" for bit in range(8)] + [f"car_valid[{lane}]"]
        start = band_top - (band - (len(group) - 1) * CARRIER_PITCH) / 2
        for name, y in spread(group, start, -CARRIER_PITCH):
            places.append((name, SIDE_LAYER, x0, y))

    # Stream: east, centred on the core
    stream = [n for n in names if n.startswith("m_axis_")]
    start = (y0 + y1) / 2 + (len(stream) - 1) * PIN_PITCH / 2
    for name, y in spread(stream, start, -PIN_PITCH):
        places.append((name, SIDE_LAYER, x1, y))

    # APB, pclk and presetn: north, over the region east of the array
    apb = ["pclk", "presetn"] + [n for n in names if re.match(r"(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)", n)]
    east = array_east + HALO
    pitch = min(PIN_PITCH, (core[2] - east - HALO) / len(apb))
    for name, x in spread(apb, east + HALO, pitch):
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

def write_outputs(out, netlist, totals, die, core, rows, sites, macros, places, budget=()):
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
        *budget,
    ]
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[1:]))


def main():
    parser = argparse.ArgumentParser(description="Floorplan of trofa_fsync from its netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core of an earlier outline in um, in place of the one the netlist gives")
    args = parser.parse_args()

    global HALO, ROWS, LANE_SLOTS, CHANNEL_LANES
    settings = read_config(args.config)
    HALO = float(settings["MACRO_PLACE_HALO"].split()[0])
    sizes, site = read_lef(args.lef)
    instances, ports = read_netlist(args.netlist, sizes)
    totals = cell_area(instances, sizes, settings["SCAN_CELL"], settings["SCAN_EXCLUDE"].split())

    if args.core_size:
        width, height, rows, sites = fixed_core(args.core_size, site)
    else:
        width, height, rows, sites = core_size(totals, site)
    core = (DIE_MARGIN[0], DIE_MARGIN[1], DIE_MARGIN[0] + width, DIE_MARGIN[1] + height)
    die = (0.0, 0.0, core[2] + DIE_MARGIN[0], core[3] + DIE_MARGIN[1])

    srams = {name: int(SRAM_INSTANCE.search(name).group(1))
             for name in instances if SRAM_INSTANCE.search(name)}
    if not srams:
        raise SystemExit("floorplan: no SRAM found in the netlist")
    if len(srams) not in ARRAYS:
        raise SystemExit(f"floorplan: {len(srams)} SRAMs, arrays are drawn for {sorted(ARRAYS)}")
    ROWS = ARRAYS[len(srams)]["rows"]
    LANE_SLOTS = ARRAYS[len(srams)]["slots"]
    CHANNEL_LANES = ARRAYS[len(srams)]["channels"]
    sram_master = instances[next(iter(srams))]
    budget = []
    if "SRAM_MIDDLE_GAP" in settings:
        middle_gap = float(settings["SRAM_MIDDLE_GAP"])
        slots, channels, array_east = sram_slots_back_to_back(core, sizes[sram_master], srams.values(), middle_gap)
        budget = channel_budget(instances, sizes, settings["SCAN_CELL"], channels, core, array_east)
    else:
        slots, channels, array_east = sram_slots(core, sizes[sram_master], srams.values())
    macros = {name: slots[lane] for name, lane in srams.items()}

    places = pin_places(ports, die, core, channels, array_east, len(srams))
    write_outputs(Path(args.out), args.netlist, totals, die, core, rows, sites, macros, places, budget)


if __name__ == "__main__":
    main()
