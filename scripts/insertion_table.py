#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# insertion_table.py  Clock insertion delay per domain for hand-off
# ----------------------------------------------------------------------------
import argparse
import os
import sys

# Domain, mode in which it exists, and the block pin its tree starts from
DOMAINS = [
    ("clk_core", "func", "clk_core"),
    ("clk_div2", "func", "clk_core"),
    ("clk_div4", "func", "clk_core"),
    ("pclk", "func", "pclk"),
    ("scan_clk", "shift", "scan_clk"),
]
CORNERS = ["slow", "fast"]


def read_domains(path):
    if not os.path.isfile(path):
        sys.exit(f"insertion_table: no clock report at {path}")
    domains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "domain":
                domains[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/checks")
    parser.add_argument("--output", default="build/handoff/insertion_delay.txt")
    args = parser.parse_args()

    reports = {(mode, corner): read_domains(os.path.join(args.reports, f"clock_report_{mode}_{corner}.tsv"))
               for mode in ("func", "shift") for corner in CORNERS}

    lines = [
        "trofa_fsync clock insertion delay",
        "",
        "Late rise arrival at every flop, latch and SRAM clock pin, from the block's clock pin,",
        "on the final layout with extracted parasitics (slow: maximum RC, fast: minimum RC)",
        "and the 5% late derate. Times in ns.",
        "",
        f"{'domain':<10} {'pin':<9} {'mode':<6} {'sinks':>6} {'slow_min':>9} {'slow_max':>9} "
        f"{'fast_min':>9} {'fast_max':>9}",
    ]
    for domain, mode, pin in DOMAINS:
        figures = []
        for corner in CORNERS:
            found = reports[(mode, corner)].get(domain)
            if found is None:
                sys.exit(f"insertion_table: no {domain} in the {mode} report at {corner}")
            figures.append(found)
        sinks = figures[0][0]
        lines.append(f"{domain:<10} {pin:<9} {mode:<6} {sinks:>6} "
                     + " ".join(f"{low:>9.3f} {high:>9.3f}" for _, low, high in figures))

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
