#!/usr/bin/env python3
# ============================================================================
#  eco_design.py   design files of the release 2.1 change
# ============================================================================
"""Writes, or checks, the design files of the metal-only change.

Each grade's design file is copied with its RTL, testbench, cases and model
taken from the patched copy of the sources in the build folder. The
testbench opens its cases from tests/cases under the folder that it runs
in, which sign-off sets to the project's root, so every run is given the
patched cases by +cases. --check fails when a committed file differs from
what this script writes.
"""

import argparse
import json
import sys

SOURCE = "build/eco/source/"

GRADES = {
    "design.json": "design_eco.json",
    "design_120.json": "design_eco_120.json",
}

CASES = "+cases=" + SOURCE + "tests/cases"


def patched(path):
    return SOURCE + path


def eco_design(design):
    result = json.loads(json.dumps(design))
    result["files"] = [patched(path) for path in design["files"]]
    bench = result["bench"]
    bench["files"] = [patched(path) for path in design["bench"]["files"]]
    bench["data"] = [patched(path) for path in design["bench"]["data"]]
    for run in bench["plusargs"]:
        if "+cases=" in run:
            raise ValueError(f"run '{run}' already names its cases")
    bench["plusargs"] = [run + " " + CASES for run in bench["plusargs"]]
    result["model"] = patched(design["model"])
    return result


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    args = parser.parse_args()

    failed = False
    for base, target in GRADES.items():
        with open(base) as stream:
            wanted = text(eco_design(json.load(stream)))
        if args.check:
            try:
                with open(target) as stream:
                    found = stream.read()
            except FileNotFoundError:
                print(f"FAIL {target}: missing, run make eco-files")
                failed = True
                continue
            if found != wanted:
                print(f"FAIL {target}: differs from what scripts/eco_design.py writes from {base}")
                failed = True
            else:
                print(f"PASS {target}: written from {base}")
        else:
            with open(target, "w") as stream:
                stream.write(wanted)
            print(f"wrote {target} from {base}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
