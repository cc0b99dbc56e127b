#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_changes.py  Cells and nets changed between two layouts
# ------------------------------------------------------------------------------
"""Compare the start and final DEF of an ECO and write what changed, by name."""

import argparse
import re
import sys


def read_def(path):
    cells, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'NETS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if section == 'COMPONENTS':
                match = re.match(r'-\s+(\S+)\s+(\S+)(.*);', text)
                place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
                cells[match.group(1)] = (match.group(2), place.groups() if place else None)
            else:
                match = re.match(r'-\s+(\S+)(.*);', text)
                body = match.group(2)
                routed = body.find('+ ROUTED')
                nets[match.group(1)] = body[routed:] if routed >= 0 else ''
    return cells, nets


def is_fill(master):
    return master.startswith('sg13g2_fill_') or master.startswith('sg13g2_decap_')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--cones', required=True)
    parser.add_argument('--swept', required=True)
    parser.add_argument('--repair', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    classes = {'added': [], 'removed': [], 'resized': [], 'moved': []}
    fill = {'added': [], 'removed': [], 'resized': [], 'moved': []}
    for name, (master, place) in final_cells.items():
        target = fill if is_fill(master) else classes
        if name not in start_cells:
            target['added'].append(f'{name} {master}')
            continue
        old_master, old_place = start_cells[name]
        if old_master != master:
            target['resized'].append(f'{name} {old_master} -> {master}')
        if old_place != place:
            target['moved'].append(name)
    for name, (master, place) in start_cells.items():
        if name not in final_cells:
            (fill if is_fill(master) else classes)['removed'].append(f'{name} {master}')

    rerouted = sorted(name for name, route in final_nets.items()
                      if name not in start_nets or start_nets[name] != route)
    nets_removed = sorted(name for name in start_nets if name not in final_nets)

    # Removals beside the sweep come from repair, which may take out buffers
    swept = {line.split()[0] for line in open(args.swept) if line.strip()}
    removed_names = {entry.split()[0] for entry in classes['removed']}
    repair_removed = sorted(removed_names - swept)
    swept_kept = sorted(swept - removed_names)

    spares = [entry for entry in classes['added'] if entry.startswith('spare_')]
    copied = [entry for entry in classes['added'] if entry.startswith('eco_')]

    with open(args.out, 'w') as out:
        out.write('functional_eco.rpt  Functional ECO on a routed layout, '
                  'written by flow/eco_changes.py\n\n')
        out.write(f'Start layout  {args.start}\nFinal layout  {args.final}\n\n')
        rows = [('Cells added', len(classes['added'])),
                ('  copied cone gates', len(copied)),
                ('  spare gates and ties', len(spares)),
                ('  new registers, repair', len(classes['added']) - len(copied) - len(spares)),
                ('Cells removed', len(classes['removed'])),
                ('  swept dead gates', len(removed_names & swept)),
                ('  removed by repair', len(repair_removed)),
                ('Cells resized', len(classes['resized'])),
                ('Cells moved', len(classes['moved'])),
                ('Nets rerouted', len(rerouted)),
                ('Nets removed', len(nets_removed)),
                ('Fill cells added', len(fill['added'])),
                ('Fill cells removed', len(fill['removed'])),
                ('Fill cells resized', len(fill['resized'])),
                ('Fill cells moved', len(fill['moved']))]
        for label, count in rows:
            out.write(f'{label:32s} {count:8d}\n')
        if swept_kept:
            out.write(f'\nSwept cells still in the final layout: {len(swept_kept)}\n')
            for name in swept_kept:
                out.write(f'  {name}\n')
        out.write('\n')
        out.write(open(args.cones).read().split('\nCopied gates by cell')[0].strip() + '\n\n')
        out.write(open(args.repair).read().strip() + '\n')
        for label, entries in (('Cells added', classes['added']), ('Cells removed', classes['removed']),
                               ('Cells resized', classes['resized']), ('Cells moved', classes['moved']),
                               ('Nets rerouted', rerouted), ('Nets removed', nets_removed),
                               ('Fill cells added', fill['added']), ('Fill cells removed', fill['removed']),
                               ('Fill cells resized', fill['resized']), ('Fill cells moved', fill['moved'])):
            out.write(f'\n{label}: {len(entries)}\n')
            for entry in sorted(entries):
                out.write(f'  {entry}\n')
            if not entries:
                out.write('  none\n')
    print(f'eco_changes: {len(classes["added"])} cells added, {len(classes["removed"])} removed, '
          f'{len(classes["resized"])} resized, {len(classes["moved"])} moved, {len(rerouted)} nets rerouted')


if __name__ == '__main__':
    sys.exit(main())
