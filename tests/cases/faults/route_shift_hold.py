#!/usr/bin/env python3
# Unrepaired shift hold: deliberate test bug
# Gives the shift_fast scene of a routed timing report a negative hold slack, as a layout whose hold repair
# timed the functional mode alone would show.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--scene", default="shift_fast")
parser.add_argument("--hold-wns", type=float, default=-0.084)
parser.add_argument("--hold-tns", type=float, default=-3.912)
args = parser.parse_args()

# Rewrite the scene's hold figures
print(f"route fault: reading {args.report}", flush=True)
lines = open(args.report).read().splitlines()
pattern = re.compile(r"^(.*: " + re.escape(args.scene) + r"\s+setup WNS\s+\S+ TNS\s+\S+\s+hold WNS)\s+\S+ TNS\s+\S+( ns)$")
changed = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = f"{match.group(1)} {args.hold_wns:7.3f} TNS {args.hold_tns:9.3f}{match.group(2)}"
        print(f"route fault: {line.strip()}\nroute fault: {lines[index].strip()}")
        changed += 1
if changed != 1:
    sys.exit(f"route fault: found {changed} lines for the scene {args.scene}")

# Write beside the file and rename, so that a linked copy of the build is never written through
with open(args.report + ".fault", "w") as out:
    out.write("\n".join(lines) + "\n")
os.replace(args.report + ".fault", args.report)
print(f"route fault: wrote {args.report}")
