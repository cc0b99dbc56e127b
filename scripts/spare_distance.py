#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_distance.py  Spare clusters and their distance from the flops
# ------------------------------------------------------------------------------
"""List the spare clusters of a layout and the greatest distance from any flop
to the centre of its nearest cluster. Fails where the layout has no spare
cells or no flops, where a cluster's mix differs from the specification's,
where a lane, the aligner, the register file or the clock split has no
cluster, or where the distance exceeds --limit."""

import argparse
import re
import sys

# Gates of one cluster (specification, spare cells)
MIX = {
    'sg13g2_inv_1': 4,
    'sg13g2_buf_1': 3,
    'sg13g2_nand2_1': 4,
    'sg13g2_nor2_1': 3,
    'sg13g2_xor2_1': 2,
    'sg13g2_mux2_1': 2,
    'sg13g2_a21o_1': 2,
}
UNIT_CLUSTERS = ['aligner_south', 'aligner_north', 'registers', 'clock_split']
LANE = re.compile(r'^g_lane\\?\[(\d+)\\?\]\.')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--limit', type=float, help='greatest distance allowed, um')
    args = parser.parse_args()

    units = 1000
    flops, clusters, masters, lanes = [], {}, {}, set()
    in_components = False
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        if line.startswith('COMPONENTS'):
            in_components = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not in_components:
            continue
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        point = (int(match.group(3)) / units, int(match.group(4)) / units)
        if re.match(r'sg13g2_s?dfrbp', master):
            flops.append((name, point))
            lane = LANE.match(name)
            if lane:
                lanes.add(int(lane.group(1)))
        spare = re.match(re.escape(args.prefix) + r'(.+?)_(tie_)?\d+$', name)
        if spare:
            cluster = spare.group(1)
            clusters.setdefault(cluster, []).append(point)
            if not spare.group(2):
                masters.setdefault(cluster, {}).setdefault(master, 0)
                masters[cluster][master] += 1

    if not clusters or not flops:
        raise SystemExit('spare_distance: no spare cells or no flops in the layout')
    centres = {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for name, points in clusters.items()}

    print(f'{"cluster":16s} {"gates":>5s} {"ties":>4s} {"x_um":>8s} {"y_um":>8s}')
    for name in sorted(centres):
        gates = sum(masters.get(name, {}).values())
        print(f'{name:16s} {gates:5d} {len(clusters[name]) - gates:4d} {centres[name][0]:8.1f} {centres[name][1]:8.1f}')
    mix = {}
    for counts in masters.values():
        for master, count in counts.items():
            mix[master] = mix.get(master, 0) + count
    print('mix: ' + ', '.join(f'{master} {count}' for master, count in sorted(mix.items())))

    worst = None
    for name, (x, y) in flops:
        nearest = min(centres, key=lambda c: abs(centres[c][0] - x) + abs(centres[c][1] - y))
        distance = abs(centres[nearest][0] - x) + abs(centres[nearest][1] - y)
        if worst is None or distance > worst[0]:
            worst = (distance, name, nearest)
    print(f'flops {len(flops)}, spare gates {sum(mix.values())} in {len(centres)} clusters')
    print(f'greatest distance from a flop to its nearest cluster: {worst[0]:.1f} um (Manhattan), '
          f'{worst[1]} to {worst[2]}')

    # Clusters of every lane and unit, each with the whole mix
    faults = []
    expected = [f'lane_{lane}_{half}' for lane in sorted(lanes) for half in ('west', 'east')] + UNIT_CLUSTERS
    missing = [name for name in expected if name not in clusters]
    if missing:
        faults.append(f'no cluster {", ".join(missing)}')
    for name in sorted(clusters):
        if masters.get(name, {}) != MIX:
            faults.append(f'cluster {name} holds {masters.get(name, {})}')
    if args.limit is not None and worst[0] > args.limit:
        faults.append(f'greatest distance {worst[0]:.1f} um over the limit of {args.limit:.1f} um')
    for fault in faults:
        print(f'FAULT {fault}')
    limit = f', limit {args.limit:.1f} um' if args.limit is not None else ''
    print(f'SPARE CELLS {"FAIL" if faults else "PASS"} ({len(expected)} clusters expected for '
          f'{len(lanes)} lanes{limit})')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
