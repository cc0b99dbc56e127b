#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# divided_clocks.py  Divided clock phase and crossing skew together
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

SKEW_LIMIT = 0.6


def phase_trials(path):
    # Rows of the phase testbench: event, start, fill, count, counter,
    # assert, release, first clk_div2 edge, first clk_div4 edge, steady,
    # unaligned
    trials = []
    passed = False
    if not os.path.isfile(path):
        return trials, passed, f"no simulation log at {path}"
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 11 and fields[0] in ("reset", "scan") and fields[3].isdigit():
                trials.append({"event": fields[0], "start": fields[1], "fill": fields[2],
                               "count": int(fields[3]), "div2": int(fields[7]), "div4": int(fields[8]),
                               "steady": fields[9] == "yes", "unaligned": int(fields[10])})
            if line.strip() == "DIVIDER PHASE PASS":
                passed = True
    return trials, passed, ""


def crossings(path):
    rows = {}
    tsv = re.sub(r"\.txt$", ".tsv", path)
    if not os.path.isfile(tsv):
        sys.exit(f"divided_clocks: no clock report at {tsv}")
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "crossing":
                rows[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), fields[6])
    return rows


def spread(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="trofa_fsync")
    parser.add_argument("--phase-log", required=True)
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--output", default="build/checks/divided_clocks.txt")
    args = parser.parse_args()

    trials, phase_passed, problem = phase_trials(args.phase_log)
    lines = [f"Divided clocks of {args.design}", "",
             "Phase after reset and after scan shift, final netlist, in clk_core edges after the release.",
             "A trial starts from a steady count, some clk_core edges after rst_n rises, or in reset.",
             f"{'trials':<18} {'count':>5} {'div2_first':>11} {'div4_first':>11} {'steady':>7} {'unaligned':>10}"]
    if problem:
        lines.append(problem)

    def row(label, group):
        return (f"{label:<18} {len(group):>5} {spread([t['div2'] for t in group]):>11} "
                f"{spread([t['div4'] for t in group]):>11} {sum(t['steady'] for t in group):>7} "
                f"{sum(t['unaligned'] for t in group):>10}")

    for event in ("reset", "scan"):
        group = [trial for trial in trials if trial["event"] == event]
        if not group:
            lines.append(f"{event:<18} {0:>5}  no trials")
            phase_passed = False
            continue
        lines.append(row(event, group))
        for start in ("steady", "release", "held"):
            subset = [t for t in group if t["start"] == start]
            if subset:
                label = f"  {start} {spread([t['count'] for t in subset])}" if start != "held" else f"  {start}"
                lines.append(row(label, subset))
        for fill in sorted({t["fill"] for t in group if t["fill"] != "-"}):
            lines.append(row(f"  fill {fill}", [t for t in group if t["fill"] == fill]))
    lines.append(f"phase {'pass' if phase_passed else 'FAIL'}")

    # Crossing skew is the capture clock's arrival less the launch clock's
    corners = [(re.search(r"_([a-z]+)\.txt$", path).group(1), crossings(path)) for path in args.reports]
    names = sorted({name for _, rows in corners for name in rows})
    header = f"{'crossing':<20} " + " ".join(f"{corner + '_min':>9} {corner + '_max':>9}" for corner, _ in corners)
    lines += ["", f"Crossing skew at the crossing registers (ns, limit {SKEW_LIMIT})", header + "  result"]
    skew_passed = bool(names)
    for name in names:
        cells = []
        result = "pass"
        for _, rows in corners:
            if name not in rows:
                cells.append(f"{'-':>9} {'-':>9}")
                result = "FAIL"
                continue
            _, low, high, verdict = rows[name]
            cells.append(f"{low:>9.3f} {high:>9.3f}")
            if verdict != "pass" or max(abs(low), abs(high)) > SKEW_LIMIT:
                result = "FAIL"
        skew_passed = skew_passed and result == "pass"
        lines.append(f"{name:<20} " + " ".join(cells) + f"  {result}")

    passed = phase_passed and skew_passed
    lines += ["", "DIVIDED CLOCKS " + ("PASS" if passed else "FAIL")]
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
