#!/usr/bin/env python3
"""Routed DEF with the GDS's metal fill, as fill or as wires of a grounded net."""

import argparse
import re
import sys

import klayout.db as db

from fill import FILL, LAYERS

# Fill on the routing layers; Activ fill has no routing layer in the technology LEF
METALS = {rules["layer"]: name for name, rules in LAYERS.items() if name != "Activ"}
NET = "FILL_GROUND"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF without fill")
    parser.add_argument("--gds", required=True, help="final GDS with fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--as", dest="form", choices=["fill", "ground"], required=True,
                        help="fill in the FILLS section, or wires of a grounded special net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the fill of the top cell
    layout = db.Layout()
    print(f"fill def: reading {args.gds}", flush=True)
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill def: no cell {args.top} in {args.gds}")
    if abs(layout.dbu - 0.001) > 1e-12:
        sys.exit(f"fill def: GDS unit {layout.dbu} um, the DEF's is 0.001 um")

    # Cut each piece into rectangles, each side of a grounded one an even number of nanometres
    # The database drops a rectangle of a special wire with an odd side. Such a side is widened by 1 nm, which brings the
    # piece at most 1 nm nearer to a wire, so the grounded fill stays an upper bound on each net's capacitance.
    rects = []
    for number, name in METALS.items():
        index = layout.find_layer(number, FILL)
        if index is None:
            sys.exit(f"fill def: no fill on {name} ({number}/{FILL})")
        region = db.Region(top.shapes(index))
        count = 0
        for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            if not piece.is_box():
                sys.exit(f"fill def: a piece on {name} is not rectilinear: {piece}")
            box = piece.bbox()
            widen = args.form == "ground"
            right = box.right + widen * (box.width() % 2)
            upper = box.top + widen * (box.height() % 2)
            rects.append((name, box.left, box.bottom, right, upper))
            count += 1
        print(f"fill def: {name} {count} rectangles", flush=True)

    with open(args.def_file) as handle:
        text = handle.read()
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;$", text, re.M):
        sys.exit("fill def: the DEF's unit is not 0.001 um")

    # Add the pieces as fill, ahead of the end of the design
    if args.form == "fill":
        if re.search(r"^FILLS \d+ ;$", text, re.M) or text.count("\nEND DESIGN") != 1:
            sys.exit("fill def: the DEF already has fill, or no single END DESIGN")
        end = text.index("\nEND DESIGN") + 1
        fills = f"FILLS {len(rects)} ;\n" + "\n".join(
            f"- LAYER {name} RECT ( {left} {bottom} ) ( {right} {top} ) ;" for name, left, bottom, right, top in rects)
        text = text[:end] + fills + "\nEND FILLS\n\n" + text[end:]

    # Or add them as the wires of a grounded special net
    else:
        header = re.search(r"^SPECIALNETS (\d+) ;$", text, re.M)
        if header is None or text.count("\nEND SPECIALNETS") != 1:
            sys.exit("fill def: no single SPECIALNETS section in the DEF")
        if re.search(rf"^\s*- {NET}\b", text, re.M):
            sys.exit(f"fill def: the DEF already has a net {NET}")
        text = text[:header.start()] + f"SPECIALNETS {int(header[1]) + 1} ;" + text[header.end():]
        end = text.index("\nEND SPECIALNETS") + 1
        net = f"- {NET} + USE GROUND\n" + "\n".join(
            f"  + RECT {name} ( {left} {bottom} ) ( {right} {top} )" for name, left, bottom, right, top in rects) + " ;\n"
        text = text[:end] + net + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"fill def: wrote {args.out} with {len(rects)} rectangles as {args.form}", flush=True)


if __name__ == "__main__":
    main()
