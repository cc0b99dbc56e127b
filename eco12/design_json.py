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
    parser.add_argument("--test", action="append", default=[], help="bench test added by the patches")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    relocate = lambda path: moved(path, arguments.old_root, arguments.root)
    design["files"] = [relocate(path) for path in design["files"]]
    design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [relocate(path) for path in design["bench"]["data"]]
    design["model"] = relocate(design["model"])
    for test in arguments.test:
        plusarg = f"+test={test}"
        if plusarg in design["bench"]["plusargs"]:
            raise SystemExit(f"design_json: {plusarg} is already in {arguments.design}")
        design["bench"]["plusargs"].append(plusarg)
    design["generated_by"] = f"eco12/design_json.py from {arguments.design}, by make"

    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"design_json: no file {path}")
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
