#!/usr/bin/env python3
# Layer density estimate

import argparse
import sys

import klayout.db as db

# Layer and datatypes of the kit's GDS: drawn shapes and fill
LAYERS = [
    ("Activ", 1),
    ("GatPoly", 5),
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING = 0
FILL = 22
BOUNDARY = (189, 4)


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description="Merged drawn and fill area of each layer over the outline")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Read the layout and find the outline
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"layer density: no cell {args.top} in {args.gds}")
    outline = layer_region(layout, top, *BOUNDARY)
    if outline.is_empty():
        sys.exit(f"layer density: {args.top} has no outline on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    box = outline.bbox()
    outline_area = box.width() * box.height()
    print(f"layer density: {args.top}, outline {box.width() * layout.dbu:.2f} by {box.height() * layout.dbu:.2f} um")

    # Merge each layer's drawn and fill shapes and divide by the outline
    for name, layer in LAYERS:
        shapes = layer_region(layout, top, layer, DRAWING) + layer_region(layout, top, layer, FILL)
        shapes.merge()
        print(f"layer density: {name} {100.0 * shapes.area() / outline_area:.2f}%")


if __name__ == "__main__":
    main()
