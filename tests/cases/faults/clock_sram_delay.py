#!/usr/bin/env python3
# Late SRAM clock: deliberate test bug
# Swaps the buffer that drives one SRAM's A_CLK in a routed DEF for a delay cell, so that the SRAM clock
# arrives well after its capture registers, as a hold ECO that padded the clock pin instead of the data would.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--sram", default=r"g_history\[3\].u_history.u_sram.u_macro")
parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
args = parser.parse_args()

# Find the driver of the SRAM's clock net
print(f"clock fault: reading {args.def_file}", flush=True)
text = open(args.def_file).read()
net = re.search(r"^\s*- \S+ \( (\S+) X \) \( " + re.escape(args.sram) + r" A_CLK \)", text, re.M)
if not net:
    sys.exit(f"clock fault: no buffer drives the A_CLK of {args.sram}")
driver = net.group(1)

# Swap its master
pattern = re.compile(r"^(\s*- " + re.escape(driver) + r" )(\S+)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"clock fault: no component {driver}")
print(f"clock fault: {driver} ({match.group(2)}) drives {args.sram}/A_CLK, now {args.cell}")
text = text[:match.start(2)] + args.cell + text[match.end(2):]

# Leave the net to the SRAM unrouted, as the ECO would before routing it again
# Its old wires end on the old cell's pin, and the extractor cannot order a net that starts on no pin.
net = re.compile(r"^(\s*- \S+ \( " + re.escape(driver) + r" X \) \( " + re.escape(args.sram) + r" A_CLK \) \+ USE CLOCK)\s*\+ ROUTED [^;]*;", re.M)
match = net.search(text)
if not match:
    sys.exit(f"clock fault: the clock net of {args.sram} has no routing")
text = text[:match.start()] + match.group(1) + " ;" + text[match.end():]
print(f"clock fault: the net from {driver} to {args.sram}/A_CLK is now unrouted")

# Write beside the file and rename, so that a linked copy of the layout is never written through
with open(args.def_file + ".fault", "w") as out:
    out.write(text)
os.replace(args.def_file + ".fault", args.def_file)
print(f"clock fault: wrote {args.def_file}")
