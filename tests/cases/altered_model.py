#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# altered_model.py  Timing model with one output made late
# ----------------------------------------------------------------------------
# Copies a Liberty model and adds a delay to every clock-to-output table of
# one pin, as a wrong model that the model comparison must reject.
import argparse
import re
import sys


def shifted(match, amount):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                     lambda number: f"{float(number.group(0)) + amount:.5f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add", type=float, required=True)
    args = parser.parse_args()

    text = open(args.model).read()
    found = re.search(r'\n    pin\("?' + re.escape(args.pin) + r'"?\)\s*\{.*?\n    \}', text, re.S)
    if not found:
        sys.exit(f"altered_model: no pin {args.pin} in {args.model}")
    pin = found.group(0)
    altered, count = re.subn(r'(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\);)',
                             lambda match: shifted(match, args.add), pin, flags=re.S)
    if count == 0:
        sys.exit(f"altered_model: {args.pin} has no delay table")
    with open(args.output, "w") as handle:
        handle.write(text[:found.start()] + altered + text[found.end():])
    print(f"altered_model: {count} tables of {args.pin} moved by {args.add} ns in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
