#!/usr/bin/env python3
# Timing model with a late input: deliberate test bug
# Raises the setup constraint of one input in a Liberty model by 0.15 ns, as a model written before a change to
# that input's wire would leave it.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib_file")
parser.add_argument("--pin", default="ts_in[5]")
parser.add_argument("--add", type=float, default=0.15)
args = parser.parse_args()

# Find a group by its braces, from the line that opens it
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"views fault: unbalanced braces in {args.lib_file}")

# Add to every value of the pin's setup tables
def raised(table):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + args.add:.5f}", table.group(2))
    return table.group(1) + numbers + table.group(3)

print(f"views fault: reading {args.lib_file}", flush=True)
text = open(args.lib_file).read()
pin = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', re.M).search(text)
if not pin:
    sys.exit(f"views fault: no pin {args.pin}")
pin_end = group_end(text, pin.start())
raised_arcs = 0
for timing in reversed(list(re.compile(r"timing\s*\(\s*\)\s*\{").finditer(text, pin.start(), pin_end))):
    timing_end = group_end(text, timing.start())
    arc = text[timing.start():timing_end]
    if re.search(r"timing_type\s*:\s*setup_rising\s*;", arc):
        arc = re.sub(r"(values\s*\()(.*?)(\)\s*;)", raised, arc, flags=re.S)
        text = text[:timing.start()] + arc + text[timing_end:]
        raised_arcs += 1
if not raised_arcs:
    sys.exit(f"views fault: {args.pin} has no setup arc")

# Write beside the file and rename, so that a linked copy of the views is never written through
with open(args.lib_file + ".fault", "w") as out:
    out.write(text)
os.replace(args.lib_file + ".fault", args.lib_file)
print(f"views fault: raised {raised_arcs} setup arcs of {args.pin} by {args.add} ns in {args.lib_file}")
