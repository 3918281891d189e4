#!/usr/bin/env python3
# Scan enable cut at one flop: deliberate test bug
# Ties the scan enable of one scan flop low in a routed netlist, as a lost branch of the scan_en tree would
# leave it, so that the flop captures its functional input during shift and breaks its chain.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--flop", default=r"\g_history[0].u_history.buffer[0][0]$_DFFE_PN0P_")
args = parser.parse_args()

# Find the flop's scan enable connection
print(f"scan fault: reading {args.netlist}", flush=True)
text = open(args.netlist).read()
start = text.find(" " + args.flop + " ")
if start < 0:
    sys.exit(f"scan fault: no instance {args.flop}")
end = text.index(";", start)
match = re.compile(r"\.SCE\(([^()]*)\)").search(text, start, end)
if not match:
    sys.exit(f"scan fault: {args.flop} has no SCE pin")

# Tie it low
print(f"scan fault: {args.flop} SCE from {match.group(1).strip()} to 1'b0")
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]

# Write beside the file and rename, so that a linked copy of the build is never written through
with open(args.netlist + ".fault", "w") as out:
    out.write(text)
os.replace(args.netlist + ".fault", args.netlist)
print(f"scan fault: wrote {args.netlist}")
