#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  Design description of the eight-carrier level
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Write the design description of trofa_fsync8")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", required=True, help="folder of the generated sources, from the project root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = pathlib.PurePosixPath(arguments.root)
    design = json.loads(pathlib.Path(arguments.design).read_text())
    design["top"] = "trofa_fsync8"
    design["files"] = [str(root / path.replace("rtl/trofa_fsync.sv", "rtl/trofa_fsync8.sv"))
                       for path in design["files"]]
    design["bench"]["files"] = [str(root / path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [str(root / path) for path in design["bench"]["data"]]
    design["model"] = str(root / design["model"])
    design["flow"] = {"config": "flow/fsync8/config.mk", "sdc": design["flow"]["sdc"]}
    design["generated_by"] = "fsync8/design_json.py from design.json, by make fsync8-sources"

    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"design_json: no file {path}")
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
