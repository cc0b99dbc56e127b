#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stage_gate.py  Overflow and slack gate ahead of detailed routing
# ------------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

SETUP_FLOOR = -0.10         # ns, worst setup slack still worth routing
HOLD_FLOOR = -0.05          # ns


def main():
    parser = argparse.ArgumentParser(description="Gate a global route before detailed routing")
    parser.add_argument("--metrics", required=True, help="metrics JSON of the global route")
    parser.add_argument("--log", required=True, help="log of the global route")
    args = parser.parse_args()

    metrics = json.loads(Path(args.metrics).read_text())
    def last(key):
        found = [v for k, v in metrics.items() if k.endswith(key) and k.startswith("globalroute__")]
        return found[-1] if found else None

    setup = last("timing__setup__ws")
    hold = last("timing__hold__ws")
    faults = []
    if setup is None or hold is None:
        faults.append("no slack in the metrics")
    else:
        if setup < SETUP_FLOOR:
            faults.append(f"worst setup slack {setup:.3f} ns, under {SETUP_FLOOR} ns")
        if hold < HOLD_FLOOR:
            faults.append(f"worst hold slack {hold:.3f} ns, under {HOLD_FLOOR} ns")

    # The last congestion table holds the overflow left after all iterations.
    log = Path(args.log).read_text()
    tables = log.split("Final congestion report")
    totals = re.findall(r"^Total\s.*/\s*(\d+)\s*$", tables[-1], re.M) if len(tables) > 1 else []
    overflow = int(totals[0]) if totals else None
    if overflow is None:
        faults.append(f"no congestion report in {args.log}")
    elif overflow:
        faults.append(f"global route overflow of {overflow} tracks")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"stage_gate: setup {setup} ns, hold {hold} ns, overflow {overflow}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
