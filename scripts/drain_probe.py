#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drain_probe.py  Bench copy that runs probe scenarios in the drain_gaps test
# ----------------------------------------------------------------------------
# Writes OUT/tb/<bench>.sv, a copy of a patched release's bench whose
# drain_gaps scenario list holds only the named probe scenarios, and
# OUT/tests/cases/, the release's cases with the probe scenarios and the
# expected beats that the release's own model writes for them. The bench
# reads its cases beside its own folder, so the copy finds these. Prints the
# bench file and the other design files, one per line, for the simulator.
# Fails if the scenario list is not found once, or a probe case is missing
# or refused by the model.

import argparse
import importlib
import json
import pathlib
import re
import shutil
import sys

LIST = re.compile(r"string scenarios\[\$\] = '\{[^}]*\};")


def main():
    parser = argparse.ArgumentParser(description="Write a bench copy that runs probe scenarios")
    parser.add_argument("--design", required=True, help="design description of the patched release")
    parser.add_argument("--cases", required=True, nargs="+", help="probe scenario files (JSON)")
    parser.add_argument("--out", required=True, help="folder to write")
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    benches = design["bench"]["files"]
    if len(benches) != 1:
        sys.exit("drain_probe: expected one bench file, found %d" % len(benches))
    bench = pathlib.Path(benches[0])
    source = bench.parent.parent
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "tb").mkdir(parents=True)
    shutil.copytree(source / "tests" / "cases", out / "tests" / "cases")

    names = []
    for case in arguments.cases:
        case = pathlib.Path(case)
        data = json.loads(case.read_text())
        if data.get("name") != case.stem:
            sys.exit("drain_probe: %s names itself %r" % (case, data.get("name")))
        shutil.copy(case, out / "tests" / "cases" / case.name)
        names.append(case.stem)

    # expected beats from the release's own model
    sys.path.insert(0, str(source / "model"))
    make_cases = importlib.import_module("make_cases")
    for name in names:
        text, count = make_cases.model_case_text(out / "tests" / "cases" / (name + ".json"))
        (out / "tests" / "cases" / (name + ".hex")).write_text(text)
        print("# %s: %d beats, %s" % (name, count, text.splitlines()[1].lstrip("/ ")), file=sys.stderr)

    text = bench.read_text()
    found = LIST.findall(text)
    if len(found) != 1:
        sys.exit("drain_probe: the drain_gaps scenario list is found %d times in %s" % (len(found), bench))
    chosen = "string scenarios[$] = '{%s};" % ", ".join('"%s"' % name for name in names)
    (out / "tb" / bench.name).write_text(text.replace(found[0], chosen))

    print(out / "tb" / bench.name)
    for path in design["files"]:
        print(path)


if __name__ == "__main__":
    main()
