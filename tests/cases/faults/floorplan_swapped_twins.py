#!/usr/bin/env python3
# Swapped east pins: deliberate test bug
# Exchanges the places of two east timestamp pins in a placed DEF, so that abutted instances would cross
# two bits of the timestamp.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pins", nargs=2, default=["ts_out[7]", "ts_out[8]"])
args = parser.parse_args()

# Find each pin's placement
print(f"floorplan fault: reading {args.def_file}", flush=True)
text = open(args.def_file).read()
spans = []
for name in args.pins:
    match = re.compile(r"^\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) (\( \S+ \S+ \))", re.M | re.S).search(text)
    if not match:
        sys.exit(f"floorplan fault: no placed pin {name}")
    spans.append((match.start(1), match.end(1), match.group(1)))
    print(f"floorplan fault: {name} at {match.group(1)}")

# Exchange the two locations, the later one first so that offsets stay valid
(first_start, first_end, first), (second_start, second_end, second) = sorted(spans)
text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]

# Write beside the file and rename, so that a linked copy of the layout is never written through
with open(args.def_file + ".fault", "w") as out:
    out.write(text)
os.replace(args.def_file + ".fault", args.def_file)
print(f"floorplan fault: swapped {args.pins[0]} and {args.pins[1]} in {args.def_file}")
