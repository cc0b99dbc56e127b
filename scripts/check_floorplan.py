#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  Placed design and flow settings against the floorplan
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 53.0          # percent at the floorplan, flops as scan flops
UTILIZATION_TOLERANCE = 1.0
MIN_HALO = 20.0             # um
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FORBIDDEN_LAYER = "TopMetal2"
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp_\d$")
ROW_HEIGHT = 3.78
CHAINS = 8
CHAIN_SPREAD = 2            # registers between the longest and shortest chain
BRANCHES = ["pclk", "clk_div4", "clk_div2", "clk_core"]
BRANCH_ROOTS = {
    "u_clkrst/u_icg_core/u_cell": "clk_core",
    "u_clkrst/u_icg_div2/u_cell": "clk_div2",
    "u_clkrst/u_icg_div4/u_cell": "clk_div4",
    "u_clkrst/u_pclk_mux/u_cell": "pclk",
}
LOCKUP = re.compile(r"^sg13g2_dllrq_\d$")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
BANK_GATE = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SYNCHRONIZER = re.compile(r"[/.]u_(sync|rstsync)_[^/]*/u_stage\d$")
SRAM_INSTANCE = re.compile(r"g_lane\[(\d+)\]\.u_sram/u_macro$")
MIN_EAST = 400.0            # um between the array and the east core edge
# SRAM arrays by lane count. Rows run from the north, each with its DEF
# orientation and the channel that its pins face: N (R0) has its pins on the
# lower edge, FS (MX) on the upper one. Each lane's SRAM has a row and a
# column (0 west, 1 east), and lanes 0 to 3 use the upper channel.
ARRAYS = {
    6: {"rows": [("N", 0), ("FS", 0), ("FS", 1)],
        "slots": {0: (0, 0), 1: (1, 0), 2: (0, 1), 3: (1, 1), 4: (2, 0), 5: (2, 1)}},
    8: {"rows": [("N", 0), ("FS", 0), ("N", 1), ("FS", 1)],
        "slots": {0: (0, 0), 1: (1, 0), 2: (0, 1), 3: (1, 1), 4: (2, 0), 5: (3, 0), 6: (2, 1), 7: (3, 1)}},
}
PIN_SIDES = [
    (re.compile(r"^car_(data|valid)\["), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|pclk|presetn)\b"), "north"),
    (re.compile(r"^(clk_core|rst_n|scan_)"), "south"),
]
SUPPLY_PINS = {"VDD", "VSS"}


def read_config(path):
    """Exported settings of a flow configuration and of the files it includes."""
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


def read_lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / self.scale for v in
               re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = tuple(box)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, status, int(x) / self.scale, int(y) / self.scale, orient)
            else:
                name, master = statement.split()[1:3]
                self.components[unescape(name)] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                self.pins[name] = (layers, int(place.group(1)) / self.scale, int(place.group(2)) / self.scale)
            else:
                self.pins[name] = (layers, None, None)
        self.nets = {}
        self.pin_net = {}
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.nets[name] = terms
            for term in terms:
                self.pin_net[term] = name
        self.text = text

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def core(self):
        xs = [r[0] for r in self.rows] + [r[2] for r in self.rows]
        ys = [r[1] for r in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + ROW_HEIGHT


def unescape(name):
    return name.replace("\\", "")


def placed_box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(floorplan, sizes, config, core_box, faults):
    scan_cell = config["SCAN_CELL"]
    exclude = config["SCAN_EXCLUDE"].split()
    scan_area = sizes[scan_cell][0] * sizes[scan_cell][1]
    area = 0.0
    for name, (master, *_rest) in floorplan.components.items():
        width, height = sizes[master]
        counted = width * height
        if FLOP.match(master) and not any(fnmatch.fnmatchcase(name, p) for p in exclude):
            counted = scan_area
        area += counted
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    utilization = 100 * area / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f}% at the floorplan, target {UTILIZATION}% +-{UTILIZATION_TOLERANCE}")
    aspect = (core_box[2] - core_box[0]) / (core_box[3] - core_box[1])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"core aspect {aspect:.3f}, target {ASPECT}")
    return utilization


def lane_count(placed):
    """Carriers of the level, from its car_valid pins."""
    return sum(1 for name in placed.pins if re.match(r"^car_valid\[\d+\]$", name))


def check_srams(placed, sizes, core_box, halo, legal, faults):
    lanes = lane_count(placed)
    if lanes not in ARRAYS:
        faults.append(f"{lanes} carriers, SRAM arrays are set for {sorted(ARRAYS)}")
        return {}
    rows, slots = ARRAYS[lanes]["rows"], ARRAYS[lanes]["slots"]
    srams = {name: c for name, c in placed.components.items() if SRAM_INSTANCE.search(name)}
    if not srams:
        faults.append("no SRAM in the placed design")
        return {}
    found = sorted(int(SRAM_INSTANCE.search(name).group(1)) for name in srams)
    if found != sorted(slots):
        faults.append(f"SRAMs of lanes {found}, {lanes} carriers want lanes {sorted(slots)}")
    boxes = {name: placed_box(c, sizes) for name, c in srams.items()}
    x0, y0, x1, y1 = core_box
    tops = sorted({round(b[3], 3) for b in boxes.values()}, reverse=True)
    wests = sorted({round(b[0], 3) for b in boxes.values()})
    for name, component in srams.items():
        lane = int(SRAM_INSTANCE.search(name).group(1))
        box = boxes[name]
        if component[1] not in ("FIXED", "FIRM"):
            faults.append(f"{name}: {component[1]}, not fixed")
        if x1 - box[2] < MIN_EAST - 1e-3:
            faults.append(f"{name}: less than {MIN_EAST} um east of it")
        row = tops.index(round(box[3], 3))
        column = wests.index(round(box[0], 3))
        if row >= len(rows):
            faults.append(f"{name}: in SRAM row {row}, the array has {len(rows)}")
            continue
        want, channel = rows[row]
        if component[4] != want:
            faults.append(f"{name}: orientation {component[4]}, row {row} wants {want} ({'R0' if want == 'N' else 'MX'})")
        if lane in slots and (row, column) != slots[lane]:
            faults.append(f"{name}: in row {row} column {column}, lane {lane} belongs in row {slots[lane][0]} "
                          f"column {slots[lane][1]}")
        if lane in slots and rows[slots[lane][0]][1] != channel:
            faults.append(f"{name}: lane {lane} faces channel {channel}, not {rows[slots[lane][0]][1]}")
    if len(tops) != len(rows):
        faults.append(f"{len(tops)} SRAM rows, {lanes} carriers want {len(rows)}")
    if tops and abs(tops[0] - y1) > 1e-3:
        faults.append("the top SRAM row does not touch the core's north edge")
    if boxes and abs(min(b[1] for b in boxes.values()) - y0) > 1e-3:
        faults.append("the bottom SRAM row does not touch the core's south edge")

    # Keep-outs: no row and no cell within the halo
    for name, box in boxes.items():
        keep = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        for row_x0, row_y, row_x1 in placed.rows:
            if row_x0 < keep[2] and row_x1 > keep[0] and row_y < keep[3] and row_y + 3.78 > keep[1]:
                faults.append(f"{name}: a row at y {row_y:.2f} lies within its {halo} um halo")
                break
        for other, component in placed.components.items():
            if not legal or other in boxes or component[2] is None:
                continue
            x, y = component[2], component[3]
            if keep[0] < x < keep[2] and keep[1] < y < keep[3]:
                faults.append(f"{name}: cell {other} lies within its {halo} um halo")
                break
    return boxes


def check_pins(placed, boxes, faults):
    x0, y0, x1, y1 = placed.die
    for name, (layers, x, y) in placed.pins.items():
        if name in SUPPLY_PINS:
            continue
        if x is None:
            faults.append(f"pin {name}: not placed")
            continue
        sides = {"west": abs(x - x0) < 1.0, "east": abs(x - x1) < 1.0,
                 "south": abs(y - y0) < 1.0, "north": abs(y - y1) < 1.0}
        wanted = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
        if wanted is None:
            faults.append(f"pin {name}: no side is set for it")
        elif not sides[wanted]:
            faults.append(f"pin {name}: not on the {wanted} edge")

    # Carriers in order from the north
    lanes = {}
    for name, (_, _, y) in placed.pins.items():
        match = re.match(r"car_(?:data\[(\d+)\]|valid\[(\d+)\])", name)
        if match and y is not None:
            lane = int(match.group(1)) // 8 if match.group(1) else int(match.group(2))
            lanes.setdefault(lane, []).append(y)
    for lane in sorted(lanes)[1:]:
        if max(lanes[lane]) >= min(lanes[lane - 1]):
            faults.append(f"carrier {lane} pins are not below carrier {lane - 1}")

    # clk_core below the split point, east of the SRAM array
    clock = placed.pins.get("clk_core")
    if clock and clock[1] is not None and boxes:
        if clock[1] < max(b[2] for b in boxes.values()):
            faults.append("clk_core is not east of the SRAM array")


def check_layers(placed, config, faults):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if low not in LAYERS or high not in LAYERS or LAYERS.index(low) > LAYERS.index(high):
        faults.append(f"routing layers {low}..{high} are not within {LAYERS[0]}..{LAYERS[-1]}")
    if high != LAYERS[-1]:
        faults.append(f"top routing layer {high}, not {LAYERS[-1]}")
    # Track grids and the rules that the tree may use name every layer.
    body = re.sub(r"^TRACKS .*$", "", placed.text, flags=re.M)
    body = re.sub(r"^NONDEFAULTRULES .*?^END NONDEFAULTRULES", "", body, flags=re.M | re.S)
    if re.search(rf"\b{FORBIDDEN_LAYER}\b", body):
        faults.append(f"{FORBIDDEN_LAYER} is used in the placed design")


def check_scan(placed, config, faults):
    scan_cell = config["SCAN_CELL"]
    exclude = config["SCAN_EXCLUDE"].split()
    plain = [name for name, c in placed.components.items()
             if FLOP.match(c[0]) and not SCAN_FLOP.match(c[0])
             and not any(fnmatch.fnmatchcase(name, p) for p in exclude)]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops ({scan_cell} or its sizes), such as {plain[0]}")
    return sum(1 for c in placed.components.values() if SCAN_FLOP.match(c[0]))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def driver(placed, net):
    for inst, pin in placed.nets.get(net, []):
        if inst != "PIN" and pin in OUTPUT_PINS:
            return inst, pin
    return None


def clock_branch(placed, inst):
    """Branch of a register or latch, from its clock pin back through the tree
    and any bank clock gate."""
    pin = "GATE_N" if LOCKUP.match(placed.components[inst][0]) else "CLK"
    net = placed.pin_net.get((inst, pin))
    for _ in range(64):
        source = driver(placed, net) if net else None
        if source is None:
            return None
        if source[0] in BRANCH_ROOTS:
            return BRANCH_ROOTS[source[0]]
        master = placed.components[source[0]][0]
        if master == BANK_GATE:
            net = placed.pin_net.get((source[0], "CLK"))
            continue
        if not CLOCK_CELL.match(master):
            return None
        net = placed.pin_net.get((source[0], "A"))
    return None


def scan_sinks(placed, net):
    """Scan data pins, lockup latches and scan outputs that a net reaches through
    buffers and inverters, each with the number of inversions on the way."""
    sinks, todo, seen = [], [(net, 0)], set()
    while todo:
        net, inversions = todo.pop()
        if (net, inversions % 2) in seen or net is None:
            continue
        seen.add((net, inversions % 2))
        for inst, pin in placed.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    sinks.append((inst, pin, inversions))
                continue
            master = placed.components[inst][0]
            if (SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP.match(master) and pin == "D"):
                sinks.append((inst, pin, inversions))
            elif PASS_CELL.match(master) and pin == "A":
                todo.append((placed.pin_net.get((inst, "X")), inversions))
            elif INVERTER.match(master) and pin == "A":
                todo.append((placed.pin_net.get((inst, "Y")), inversions + 1))
    return sinks


def check_chains(placed, faults):
    """Each chain from scan_in[i] to scan_out[i], ordered by branch with a lockup at each change."""
    flops = {name for name, c in placed.components.items() if SCAN_FLOP.match(c[0])}
    on_chains, lengths, lockups = set(), [], 0
    for chain in range(CHAINS):
        net = placed.pin_net.get(("PIN", f"scan_in[{chain}]"))
        elements, end = [], None
        while net is not None and len(elements) <= len(flops) + 64:
            sinks = scan_sinks(placed, net)
            if len(sinks) != 1:
                faults.append(f"chain {chain}: {len(sinks)} scan loads after {elements[-1] if elements else 'scan_in'}")
                break
            inst, pin, inversions = sinks[0]
            if inversions % 2:
                faults.append(f"chain {chain}: the data is inverted on its way to {inst}/{pin}")
            if inst == "PIN":
                end = pin
                break
            elements.append(inst)
            net = placed.pin_net.get((inst, "Q"))
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end or 'no scan output'}, not scan_out[{chain}]")
            continue

        registers = [e for e in elements if e in flops]
        on_chains.update(registers)
        lengths.append(len(registers))
        if registers and SYNCHRONIZER.search(registers[-1]):
            faults.append(f"chain {chain}: ends on the synchronizer flop {registers[-1]}")

        # A first stage's scan output may feed only its own second stage.
        for position, inst in enumerate(elements):
            if inst.endswith("/u_stage1") and SYNCHRONIZER.search(inst):
                following = elements[position + 1] if position + 1 < len(elements) else "scan_out"
                if following != inst[:-1] + "2":
                    faults.append(f"chain {chain}: synchronizer stage {inst} is followed by {following}")

        order, previous, latch = [], None, None
        for inst in elements:
            branch = clock_branch(placed, inst)
            if branch is None:
                faults.append(f"chain {chain}: no clock branch for {inst}")
                break
            if inst not in flops:
                lockups += 1
                if branch != previous:
                    faults.append(f"chain {chain}: lockup {inst} on {branch}, after a {previous} register")
                latch = inst
                continue
            if previous is not None and branch != previous:
                if latch is None:
                    faults.append(f"chain {chain}: {previous} to {branch} at {inst} without a lockup latch")
                if BRANCHES.index(branch) < BRANCHES.index(previous):
                    faults.append(f"chain {chain}: {branch} follows {previous} at {inst}")
            elif latch is not None:
                faults.append(f"chain {chain}: lockup {latch} where the branch does not change")
            previous, latch = branch, None
            order.append(branch)

    missing = flops - on_chains
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over {CHAIN_SPREAD}")
    return lengths, lockups


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed design")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not yet legal, so only rows are held out of the halos")
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    floorplan = Def(args.floorplan_def)
    placed = Def(args.placed_def)
    halo = min(float(v) for v in config["MACRO_PLACE_HALO"].split())
    faults = []
    if halo < MIN_HALO:
        faults.append(f"macro halo {halo} um, under {MIN_HALO} um")

    core_box = floorplan.core()
    utilization = check_utilization(floorplan, sizes, config, core_box, faults)
    boxes = check_srams(placed, sizes, core_box, halo, not args.global_placement, faults)
    check_pins(placed, boxes, faults)
    check_layers(placed, config, faults)
    scan = check_scan(placed, config, faults)
    lengths, lockups = check_chains(placed, faults)

    # One line a fault; any fault fails the check
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"check_floorplan: core {core_box[2] - core_box[0]:.2f} x {core_box[3] - core_box[1]:.2f} um, "
          f"utilization {utilization:.2f}%, {len(boxes)} SRAMs, {scan} scan flops in {len(lengths)} chains "
          f"of {min(lengths, default=0)} to {max(lengths, default=0)} with {lockups} lockup latches, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
