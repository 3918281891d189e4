#!/usr/bin/env python3
# Design descriptions of the patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
parser.add_argument("designs", nargs="+")
args = parser.parse_args()

# Point the RTL and bench files at the copy; the test cases stay the released ones
for name in args.designs:
    path = os.path.join(args.source, name)
    design = json.load(open(path))
    design["files"] = [os.path.join(args.source, file) for file in design["files"]]
    design["bench"]["files"] = [os.path.join(args.source, file) for file in design["bench"]["files"]]
    for file in design["files"] + design["bench"]["files"]:
        if not os.path.exists(file):
            raise SystemExit(f"counters_design: {file} is missing from the patched copy")
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"counters_design: wrote {path}")
