#!/usr/bin/env python3
# Heavy input wire in an extraction: deliberate test bug
# Adds 0.1 pF at the port node of one input's net in a SPEF, as an extraction would read a wire that the layout
# tool's own extraction, and so the models, left out.

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef_file")
parser.add_argument("--port", default="ts_in[5]")
parser.add_argument("--add-pf", type=float, default=0.1)
args = parser.parse_args()

PF_PER_UNIT = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}

print(f"views fault: reading {args.spef_file}", flush=True)
unit_pf = None
names = {args.port}
added = None
raised = False
net = None
in_caps = False
with open(args.spef_file) as spef, open(args.spef_file + ".fault", "w") as out:
    for line in spef:
        fields = line.split()

        # Take the capacitance unit and the port's index in the name map
        if fields[:1] == ["*C_UNIT"]:
            unit_pf = float(fields[1]) * PF_PER_UNIT[fields[2].upper()]
            added = args.add_pf / unit_pf
        elif len(fields) == 2 and fields[1] == args.port and fields[0].startswith("*"):
            names.add(fields[0])

        # Raise the net's total and the ground capacitance of its port node
        elif fields[:1] == ["*D_NET"]:
            net = fields[1] if fields[1] in names and not raised else None
            in_caps = False
            if net and added is None:
                break
            if net:
                line = f"*D_NET {net} {float(fields[2]) + added:.6g}\n"
        elif net and fields[:1] == ["*CAP"]:
            in_caps = True
        elif net and fields[:1] in (["*RES"], ["*END"]):
            net = None
            in_caps = False
        elif in_caps and not raised and len(fields) == 3 and fields[1] in names:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) + added:.6g}\n"
            raised = True
            print(f"views fault: {args.port} ground capacitance {float(fields[2]) * unit_pf * 1000:.2f} fF "
                  f"raised by {args.add_pf * 1000:.0f} fF", flush=True)
        out.write(line)

# Write beside the file and rename, so that a linked copy of the build is never written through
if not raised:
    os.remove(args.spef_file + ".fault")
    if added is None:
        sys.exit(f"views fault: no *C_UNIT before the net of {args.port} in {args.spef_file}")
    sys.exit(f"views fault: no ground capacitance on the port node of {args.port} in {args.spef_file}")
os.replace(args.spef_file + ".fault", args.spef_file)
print(f"views fault: wrote {args.spef_file}")
