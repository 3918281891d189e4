#!/usr/bin/env python3
"""GDS of the routed layout, with the cells' and SRAMs' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and SRAMs' LEF")
    parser.add_argument("--map", required=True, help="layer map from LEF and DEF layers to GDS layers")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and SRAMs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the LEF views, its layers mapped to GDS layers
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.map_file = args.map
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge gds: no cell {args.top} in {args.def_file}")

    # Empty the cells that the LEF views drew, keeping vias, so the layouts below fill them
    abstract = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")
                and not cell.name.startswith("via")]
    for cell in abstract:
        cell.clear()
    print(f"merge gds: {len(abstract)} cells from LEF views emptied")

    # Read the cells' own layouts into the same layout
    for path in args.gds:
        print(f"merge gds: reading {path}")
        layout.read(path)

    # Check that every cell the design places now has a layout
    empty = sorted(cell.name for cell in abstract if cell.is_empty())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = [name for name in empty if name in used]
    if missing:
        sys.exit(f"merge gds: no layout for {len(missing)} cells, such as {missing[0]}")

    # Keep the design's own tree and write it without timestamps, which would change the bytes of every rebuild
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge gds: wrote {args.out}")


if __name__ == "__main__":
    main()
