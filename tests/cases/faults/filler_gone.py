#!/usr/bin/env python3
# Filler taken out: deliberate test bug
# Deletes the first filler of a routed DEF, so that its site holds neither a filler nor a cell.

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--filler", default="sg13g2_fill_")
args = parser.parse_args()

# Drop the first filler component
print(f"filler fault: reading {args.def_file}", flush=True)
lines = open(args.def_file).readlines()
for number, line in enumerate(lines):
    words = line.split()
    if len(words) > 2 and words[0] == "-" and words[2].startswith(args.filler):
        del lines[number]
        break
else:
    sys.exit(f"filler fault: no {args.filler} cell in {args.def_file}")

# Write beside the file and rename, so that a linked copy of the layout is never written through
with open(args.def_file + ".fault", "w") as out:
    out.writelines(lines)
os.replace(args.def_file + ".fault", args.def_file)
print(f"filler fault: took out {words[1]} ({words[2]}) of {args.def_file}")
