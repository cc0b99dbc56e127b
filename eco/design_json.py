#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  Design description of the patched release-1.1 copy
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib


def moved(path, root):
    return str(pathlib.PurePosixPath(root) / path)


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    design["files"] = [moved(path, arguments.root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, arguments.root) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path, arguments.root) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"], arguments.root)
    design["generated_by"] = "eco/design_json.py from design.json, by make eco-sources"

    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
