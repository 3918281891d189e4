#!/usr/bin/env python3
"""Metal and diffusion fill."""

import argparse
import sys
import time

import klayout.db as db

from fill_keepoff import METALS, keep_off_regions

FILL, NOFILL, PIN = 22, 23, 2
ACTIV, GATPOLY, CONT, TRANS, NWELL, NBULAY, PWELL_BLOCK, NO_METAL_FILL, OUTLINE = (
    (1, 0), (5, 0), (6, 0), (26, 0), (31, 0), (32, 0), (46, 21), (160, 0), (189, 4))
GRID = 0.005


def metal(number, slit):
    return {"layer": number, "clear": {(number, 0): 0.42, (number, PIN): 0.42, TRANS: 1.0, NO_METAL_FILL: 0.0},
            "width": (1.0, 5.0), "space": 0.42, "pitch": 5.0, "slit": slit}


# Filled layers and the kit's fill rules (um)
# Activ fill stays outside every cell outline, because no diffusion may be drawn over a cell. Metal4 and Metal5
# carry little routing, and their wider slits keep them well under the greatest density.
LAYERS = {
    "Activ": {"layer": 1, "outside_cells": True, "width": (1.0, 5.0), "space": 0.42, "pitch": 5.0, "slit": 0.42,
              "clear": {ACTIV: 0.42, (1, 20): 0.42, GATPOLY: 1.1, CONT: 1.1, TRANS: 1.0, NWELL: 1.0, NBULAY: 1.0, PWELL_BLOCK: 1.5}},
    "Metal1": metal(8, 0.42),
    "Metal2": metal(10, 0.42),
    "Metal3": metal(30, 0.42),
    "Metal4": metal(50, 0.6),
    "Metal5": metal(67, 0.8),
    "TopMetal1": {"layer": 126, "clear": {(126, 0): 3.0, (126, PIN): 3.0, TRANS: 4.9}, "width": (5.0, 10.0), "space": 3.0,
                  "pitch": 13.0, "slit": 3.0},
}


def flat(layout, cell, layer, near=None, min_depth=0):
    """The shapes of one layer under cell, flattened, or only those that overlap the region near."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index) if near is None else db.RecursiveShapeIterator(layout, cell, index, near, True)
    shapes.min_depth = min_depth
    return db.Region(shapes)


def opened(region, width):
    """The region without its parts narrower than width."""
    return region.sized(-(width // 2)).sized(width // 2)


def grid(core, pitch, slit, offset):
    """Squares of one pitch less the slit, over the core, shifted left and down by offset."""
    squares = db.Region()
    for x in range(core.left - offset[0], core.right, pitch):
        for y in range(core.bottom - offset[1], core.top, pitch):
            squares.insert(db.Box(x, y, x + pitch - slit, y + pitch - slit))
    return squares


def faults(fill, rules, dbu):
    """Where the fill breaks the kit's fill rules."""
    least, greatest, space = (round(value / dbu) for value in (*rules["width"], rules["space"]))
    found = []
    if (count := fill.width_check(least).count()):
        found.append(f"{count} places narrower than {rules['width'][0]} um")
    if (count := sum(1 for piece in fill.each() if max(piece.bbox().width(), piece.bbox().height()) > greatest)):
        found.append(f"{count} pieces wider than {rules['width'][1]} um")
    if (count := fill.space_check(space).count()):
        found.append(f"{count} places closer than {rules['space']} um")
    step = round(GRID / dbu)
    if (count := sum(1 for piece in fill.each() if any(point.x % step or point.y % step for point in piece.each_point_hull()))):
        found.append(f"{count} pieces off the {GRID} um grid")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="distance of the fill from the west and east, and from the south and north edges (um)")
    parser.add_argument("--keep-out", nargs="*", default=[], help="cells whose outlines get no fill on any layer")
    parser.add_argument("--layers", nargs="*", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--def", dest="def_file", help="routed DEF, whose port paths and clock network get a wider keep-off")
    parser.add_argument("--lef", nargs="*", default=[], help="the cells' and SRAMs' LEF, for pin directions")
    parser.add_argument("--clocks", nargs="*", default=[], help="clock ports")
    parser.add_argument("--quiet-ports", nargs="*", default=[], help="ports whose paths get the kit's keep-off alone")
    parser.add_argument("--keep-off-ports", nargs=2, type=float, default=(0.0, 0.0), metavar=("SAME", "ADJACENT"),
                        help="distance of the fill from the port paths' wires on their own layer and on the layers next to it (um)")
    parser.add_argument("--keep-off-clocks", nargs=2, type=float, default=(0.0, 0.0), metavar=("SAME", "ADJACENT"),
                        help="the same for the clock network's wires (um)")
    parser.add_argument("--resets", nargs="*", default=[], help="reset ports, whose trees get a keep-off of their own")
    parser.add_argument("--keep-off-resets", nargs=2, type=float, default=(0.0, 0.0), metavar=("SAME", "ADJACENT"),
                        help="the same for the reset trees' wires (um)")
    parser.add_argument("--refill", nargs="*", default=[], choices=list(LAYERS),
                        help="layers whose free area left by the grid gets pieces from three more, offset by half a pitch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the merged layout
    start = time.time()
    layout = db.Layout()
    print(f"fill: reading {args.gds}", flush=True)
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # Find the area that may be filled: the outline less the margins and the kept-out cells
    outline = flat(layout, top, OUTLINE).bbox()
    if outline.empty():
        sys.exit(f"fill: {args.top} has no outline on layer {OUTLINE[0]}/{OUTLINE[1]}")
    missing = [name for name in args.keep_out if not layout.has_cell(name)]
    if missing:
        sys.exit(f"fill: no cell {missing[0]} to keep out")
    core = outline.enlarged(-round(args.margin[0] / dbu), -round(args.margin[1] / dbu))
    kept = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in args.keep_out:
            kept.insert(instance.bbox())
    fillable = db.Region(core) - kept
    cells = flat(layout, top, OUTLINE, min_depth=1)
    cells.merge()
    print(f"fill: outline {outline.to_dtype(dbu)}, {kept.count()} cells kept out", flush=True)

    # Find the wires of the port paths and the clock network
    protected = []
    if args.def_file:
        began = time.time()
        paths, clock_network, reset_tree, (path_nets, clock_nets, reset_nets, registers) = keep_off_regions(
            args.def_file, args.lef, args.clocks, args.quiet_ports, args.resets)
        protected = [(paths, args.keep_off_ports), (clock_network, args.keep_off_clocks),
                     (reset_tree, args.keep_off_resets)]
        print(f"fill: {path_nets} nets on port paths to {registers} registers, {clock_nets} clock nets, "
              f"{reset_nets} reset nets, in {time.time() - began:.0f} s", flush=True)

    broken = []
    for name in args.layers:
        rules = LAYERS[name]
        began = time.time()
        least, space = round(rules["width"][0] / dbu), round(rules["space"] / dbu)

        # Take the drawn shapes with their clearances out of the fillable area
        free = fillable - cells if rules.get("outside_cells") else fillable.dup()
        reach = free.sized(round(max(rules["clear"].values()) / dbu)) if rules.get("outside_cells") else None
        blocked = flat(layout, top, (rules["layer"], NOFILL), reach)
        for layer, distance in rules["clear"].items():
            blocked += flat(layout, top, layer, reach).sized(round(distance / dbu))
        # Keep further from the protected wires on this layer and on the layers above and below
        for wires, distances in protected if name in METALS else []:
            place = METALS.index(name)
            same, adjacent = (round(value / dbu) for value in distances)
            if same:
                blocked += wires[name].sized(same)
            for neighbour in METALS[max(place - 1, 0):place] + METALS[place + 1:place + 2] if adjacent else []:
                blocked += wires[neighbour].sized(adjacent)
        free -= blocked
        print(f"fill: {name} {free.area() * dbu * dbu:.0f} um2 free", flush=True)

        # Cut the free area into pieces along a grid of slits, leaving out what is too narrow
        pitch, slit = round(rules["pitch"] / dbu), round(rules["slit"] / dbu)
        fill = opened(opened(free, least) & grid(core, pitch, slit, (0, 0)), least)

        # Drop the pieces that meet at a corner or come closer than the kit allows
        close = fill.width_check(least).polygons(1) + fill.space_check(space).polygons(1)
        dropped = fill.interacting(close)
        fill -= dropped
        print(f"fill: {name} {dropped.count()} pieces dropped where they meet or crowd", flush=True)

        # Fill what the grid leaves from three more, offset by half a pitch diagonally, then across, then up
        half = pitch // 2
        for offset in [(half, half), (half, 0), (0, half)] if name in args.refill else []:
            rest = free - fill.sized(space)
            more = opened(opened(rest, least) & grid(core, pitch, slit, offset), least)
            both = fill + more
            close = both.width_check(least).polygons(1) + both.space_check(space).polygons(1)
            more -= more.interacting(close)
            fill += more
            print(f"fill: {name} {more.count()} more pieces, {more.area() * dbu * dbu:.0f} um2, from the grid offset by "
                  f"{offset[0] * dbu:g} um and {offset[1] * dbu:g} um", flush=True)

        # Check the fill against the kit's fill rules before it is written
        found = faults(fill, rules, dbu)
        broken += [f"{name}: {fault}" for fault in found]
        for fault in found:
            print(f"fill: FAIL {name} {fault}", flush=True)

        # Write the pieces into the top cell in a fixed order
        target = layout.layer(rules["layer"], FILL)
        pieces = sorted(fill.each(), key=lambda piece: (piece.bbox().bottom, piece.bbox().left, str(piece)))
        for piece in pieces:
            top.shapes(target).insert(piece)
        print(f"fill: {name} {len(pieces)} pieces, {fill.area() * dbu * dbu:.0f} um2 in {time.time() - began:.0f} s", flush=True)

    if broken:
        sys.exit(f"fill: {len(broken)} faults, nothing written")

    # Write without timestamps, which would change the bytes of every rebuild
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"fill: wrote {args.out} in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
