#!/usr/bin/env python3
# Moved east timestamp pin: deliberate test bug
# Moves one east timestamp pin of the abstract a pin pitch north, so that it no longer meets its west twin
# when instances abut.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef_file")
parser.add_argument("--pin", default="ts_out[5]")
parser.add_argument("--step", type=float, default=0.84)
args = parser.parse_args()

# Find the pin's block
print(f"lef fault: reading {args.lef_file}", flush=True)
text = open(args.lef_file).read()
block = re.compile(r"^  PIN " + re.escape(args.pin) + r"\n.*?^  END " + re.escape(args.pin) + r"\n", re.M | re.S).search(text)
if not block:
    sys.exit(f"lef fault: no pin {args.pin}")

# Move every rectangle of the pin north
def moved(rect):
    x1, y1, x2, y2 = rect.group(1), float(rect.group(2)), rect.group(3), float(rect.group(4))
    return f"RECT  {x1} {y1 + args.step:.2f} {x2} {y2 + args.step:.2f} ;"
shapes, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, block.group(0))
if not count:
    sys.exit(f"lef fault: pin {args.pin} has no rectangle")
text = text[:block.start()] + shapes + text[block.end():]

# Write beside the file and rename, so that a linked copy of the views is never written through
with open(args.lef_file + ".fault", "w") as out:
    out.write(text)
os.replace(args.lef_file + ".fault", args.lef_file)
print(f"lef fault: moved {count} rectangles of {args.pin} {args.step} um north in {args.lef_file}")
