#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  Design description of a patched release copy
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib


def moved(path, old_root, new_root):
    relative = pathlib.PurePosixPath(path).relative_to(old_root)
    return str(pathlib.PurePosixPath(new_root) / relative)


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched release copy")
    parser.add_argument("--design", required=True, help="design description of the release patched")
    parser.add_argument("--old-root", required=True, help="folder of that release's sources")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--join", action="append", default=[], metavar="RUN:TESTS",
                        help="tests added by the patches, run after the named run's own test")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    relocate = lambda path: moved(path, arguments.old_root, arguments.root)
    design["files"] = [relocate(path) for path in design["files"]]
    design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [relocate(path) for path in design["bench"]["data"]]
    design["model"] = relocate(design["model"])
    # The sign-off command takes twelve bench runs at most, so new tests run
    # in an existing run, one after the other, each from its own power-up.
    for join in arguments.join:
        run, tests = join.split(":")
        entries = [entry for entry in design["bench"]["plusargs"] if entry.split(",")[0] == f"+test={run}"]
        if len(entries) != 1:
            raise SystemExit(f"design_json: no single bench run +test={run} in {arguments.design}")
        index = design["bench"]["plusargs"].index(entries[0])
        design["bench"]["plusargs"][index] = entries[0] + "," + tests
    design["generated_by"] = f"eco12/design_json.py from {arguments.design}, by make"

    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"design_json: no file {path}")
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
