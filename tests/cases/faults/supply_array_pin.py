#!/usr/bin/env python3
# Unjoined SRAM array supply: deliberate test bug
# Drops the SRAMs' VDDARRAY! pins from VDD in a placed DEF, as a global connection without that pin would.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

# Remove the array supply from the VDD connections
print(f"supply fault: reading {args.def_file}", flush=True)
text = open(args.def_file).read()
section = text.index("\nSPECIALNETS ")
header = re.compile(r"^(\s*- VDD .*?)\( \* VDDARRAY! \) ", re.M)
match = header.search(text, section)
if not match:
    sys.exit("supply fault: VDD does not join VDDARRAY!")
text = text[:match.end(1)] + text[match.end():]
print("supply fault: VDDARRAY! is no longer joined to VDD")

# Write beside the file and rename, so that a linked copy of the layout is never written through
with open(args.def_file + ".fault", "w") as out:
    out.write(text)
os.replace(args.def_file + ".fault", args.def_file)
print(f"supply fault: wrote {args.def_file}")
