#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# frozen_except.py  Except list of the ECO's frozen table
# ------------------------------------------------------------------------------
"""Write the cells that the ECO removed or added to the clock tree into the
except list of the [frozen] table, with the names as sign-off prints them."""

import argparse
import re
import sys


def signoff_name(name):
    return name.replace('\\', '').replace('/', '.')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--swept', required=True, help='cells removed by the ECO, one a line')
    parser.add_argument('--cones', required=True, help='register report of functional_patch.py')
    parser.add_argument('--config', required=True)
    args = parser.parse_args()

    removed = sorted(signoff_name(line.split()[0]) for line in open(args.swept) if line.strip())
    report = open(args.cones).read()
    flops = re.search(r'\nNew flop cells\n(.*?)(\n\n|$)', report, re.S)
    if not flops:
        raise SystemExit('frozen_except: no new flop cells in the register report')
    added = sorted(signoff_name(line.strip()) for line in flops.group(1).splitlines())

    lines = ['except = [',
             '    # New registers u_aligner.far_q, clock-tree sinks on clk_core leaves with room']
    lines += [f'    "{name}",' for name in added]
    lines.append('    # Gates of the old cones left without loads and swept, as the ECO run lists them')
    lines += [f'    "{name}",' for name in removed]
    lines.append(']')

    text = open(args.config).read()
    pattern = re.compile(r'^except = \[\n.*?^\]\n', re.S | re.M)
    block = '\n'.join(lines) + '\n'
    if pattern.search(text):
        text = pattern.sub(lambda match: block, text, count=1)
    else:
        text = re.sub(r'(^\[frozen\]\n(?:.*\n)*?keep\s*=.*\n)', lambda match: match.group(1) + block, text,
                      count=1, flags=re.M)
    open(args.config, 'w').write(text)
    print(f'frozen_except: {len(added)} clock-tree sinks and {len(removed)} removed cells in {args.config}')


if __name__ == '__main__':
    sys.exit(main())
