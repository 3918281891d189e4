#!/usr/bin/env python3
"""Abutment of two abstracts"""

import argparse
import re
import sys
from collections import Counter

from check_lef import read_lef

# Chain and timestamp pins of the west macro's east edge and of the east macro's west edge
EAST_EDGE_PINS = r"chain_out_(?:tdata\[\d+\]|tvalid|tlast|tready)|ts_out\[\d+\]"
WEST_EDGE_PINS = r"chain_in_(?:tdata\[\d+\]|tvalid|tlast|tready)|ts_in\[\d+\]"
REQUIRED = ["chain_out_tdata[0]", "chain_out_tvalid", "chain_out_tlast", "chain_out_tready", "ts_out[0]"]

# Ready runs against the data, so it enters the west macro and leaves the east one
INPUTS_OF_WEST = {"chain_out_tready"}


def west_twin(name):
    return name.replace("chain_out_", "chain_in_", 1) if name.startswith("chain_out_") else name.replace("ts_out", "ts_in", 1)


def east_twin(name):
    return name.replace("chain_in_", "chain_out_", 1) if name.startswith("chain_in_") else name.replace("ts_in", "ts_out", 1)


def microns(value, units, signed=False):
    return f"{value / units:{'+' if signed and value else ''}.3f}".rstrip("0").rstrip(".")


def load(path, name, failures):
    """The named macro of one abstract, or None where it cannot be read"""
    print(f"check abutment: reading {name} from {path}", flush=True)
    try:
        macro, unparsed = read_lef(path)
    except (OSError, UnicodeDecodeError) as error:
        failures.append(f"{path}: {error}")
        return None
    failures += [f"unparsed line {line}" for line in unparsed]
    if macro["name"] != name:
        failures.append(f"{path} holds macro {macro['name']}, not {name}")
        return None
    if macro["size"] is None:
        failures.append(f"{path}: macro {name} has no SIZE")
        return None
    width, height = macro["size"]
    print(f"check abutment: {name} is {microns(width, macro['units'])} by {microns(height, macro['units'])} um "
          f"with {len(macro['pins'])} pins", flush=True)
    return macro


def edge_shapes(macro, side):
    """The shapes of each pin that touch the west or east edge"""
    width = macro["size"][0]
    found = {}
    for name, pin in macro["pins"].items():
        shapes = [(layer, rect) for layer, rect in pin["rects"] if (rect[0] <= 0 if side == "west" else rect[2] >= width)]
        if shapes:
            found[name] = shapes
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--west", nargs=2, metavar=("LEF", "MACRO"), required=True)
    parser.add_argument("--east", nargs=2, metavar=("LEF", "MACRO"), required=True)
    args = parser.parse_args()
    west_name, east_name = args.west[1], args.east[1]
    label = f"{west_name} | {east_name}"
    failures = []

    def finish():
        for line in failures:
            print(f"FAIL {line}")
        print(f"check abutment: FAIL {label}, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        sys.exit(1)

    # Read both abstracts
    print(f"check abutment: {east_name} against the east edge of {west_name}", flush=True)
    west = load(*args.west, failures)
    east = load(*args.east, failures)
    if west and east and west["units"] != east["units"]:
        failures.append(f"database units differ, {west['units']} and {east['units']} a micron")
    if not (west and east) or failures:
        finish()
    units = west["units"]
    west_height = west["size"][1]
    east_height = east["size"][1]

    # Keep the shared edge to chain and timestamp pins
    outgoing = edge_shapes(west, "east")
    incoming = edge_shapes(east, "west")
    for macro_name, side, pattern in ((west_name, outgoing, EAST_EDGE_PINS), (east_name, incoming, WEST_EDGE_PINS)):
        for name in sorted(side):
            if not re.fullmatch(pattern, name):
                failures.append(f"{macro_name} pin {name} touches the shared edge but is no chain or timestamp pin")

    # Find each pin's twin in the other macro
    names = {name for name in west["pins"] if re.fullmatch(EAST_EDGE_PINS, name)}
    names |= {east_twin(name) for name in east["pins"] if re.fullmatch(WEST_EDGE_PINS, name)}
    for name in REQUIRED:
        if name not in names:
            failures.append(f"neither {west_name} has {name} nor {east_name} {west_twin(name)}")
    pairs = []
    for name in sorted(names):
        twin = west_twin(name)
        if name not in west["pins"]:
            failures.append(f"{west_name} has no pin {name} to meet {east_name} pin {twin}")
        elif twin not in east["pins"]:
            failures.append(f"{east_name} has no pin {twin} to meet {west_name} pin {name}")
        else:
            pairs.append((name, twin))
    print(f"check abutment: {len(pairs)} pairs of chain and timestamp pins", flush=True)

    # Compare the two shapes of every pair at the shared edge
    shapes = {}
    for name, twin in pairs:
        west_direction = "INPUT" if name in INPUTS_OF_WEST else "OUTPUT"
        east_direction = "OUTPUT" if name in INPUTS_OF_WEST else "INPUT"
        if west["pins"][name]["direction"] != west_direction:
            failures.append(f"{west_name} pin {name} is {west['pins'][name]['direction']}, not {west_direction}")
        if east["pins"][twin]["direction"] != east_direction:
            failures.append(f"{east_name} pin {twin} is {east['pins'][twin]['direction']}, not {east_direction}")
        found = outgoing.get(name, [])
        met = incoming.get(twin, [])
        for macro_name, pin, side, edge in ((west_name, name, "east", found), (east_name, twin, "west", met)):
            if not edge:
                failures.append(f"{macro_name} pin {pin} does not reach the {side} edge")
            elif len(edge) > 1:
                failures.append(f"{macro_name} pin {pin} has {len(edge)} shapes on the {side} edge, not 1")
        if len(found) != 1 or len(met) != 1:
            continue
        (west_layer, (_, west_low, _, west_high)), = found
        (east_layer, (_, east_low, _, east_high)), = met
        if west_layer != east_layer:
            failures.append(f"{west_name} pin {name} is on {west_layer}, {east_name} pin {twin} on {east_layer}")
        if west_high - west_low != east_high - east_low:
            failures.append(f"{west_name} pin {name} is {microns(west_high - west_low, units)} um wide, "
                            f"{east_name} pin {twin} {microns(east_high - east_low, units)} um")
        shapes[name] = (west_layer, west_low, west_high, east_low, east_high)
    layers = sorted({shape[0] for shape in shapes.values()})
    widths = sorted({shape[2] - shape[1] for shape in shapes.values()})
    print(f"check abutment: {len(shapes)} pairs compared at the edge, on {', '.join(layers) or 'no layer'}, "
          f"{', '.join(microns(width, units) for width in widths) or 'no'} um wide", flush=True)
    if not shapes:
        failures.append("no pair has a shape on both sides of the shared edge")
        finish()

    # Find the one offset of the east origin that brings every pair to one height
    offsets = {name: west_low - east_low for name, (_, west_low, _, east_low, _) in shapes.items()}
    counts = Counter(offsets.values())
    offset, aligned = counts.most_common(1)[0]
    if len(counts) > 1:
        failures.append(f"no single offset of the {east_name} origin aligns the {len(shapes)} pairs: "
                        + ", ".join(f"{count} {'pair needs' if count == 1 else 'pairs need'} {microns(value, units, True)} um"
                                    for value, count in counts.most_common()))
        for name in sorted(offsets, key=lambda name: shapes[name][1]):
            if offsets[name] != offset:
                _, west_low, west_high, east_low, east_high = shapes[name]
                failures.append(f"{west_name} pin {name} at y {microns((west_low + west_high) / 2, units)} um misses "
                                f"{east_name} pin {west_twin(name)} at y {microns((east_low + east_high) / 2 + offset, units)} um "
                                f"by {microns(abs(east_low + offset - west_low), units)} um at offset {microns(offset, units, True)} um")
    print(f"check abutment: offset of the {east_name} origin {microns(offset, units, True)} um aligns "
          f"{aligned} of {len(shapes)} pairs", flush=True)

    # Keep the pins of each side of the edge apart
    for macro_name, side in ((west_name, outgoing), (east_name, incoming)):
        edge = sorted((rect[1], rect[3], layer, name) for name, found in side.items() for layer, rect in found)
        for index, (_, top, layer, name) in enumerate(edge):
            for bottom, _, other_layer, other in edge[index + 1:]:
                if bottom >= top:
                    break
                if other_layer == layer:
                    failures.append(f"{macro_name} pins {name} and {other} overlap on {layer} at the shared edge")

    # Keep the pairs in the same order from the south
    west_order = sorted(shapes, key=lambda name: (shapes[name][1], name))
    east_order = sorted(shapes, key=lambda name: (shapes[name][3], name))
    if west_order != east_order:
        index = next(index for index, (a, b) in enumerate(zip(west_order, east_order)) if a != b)
        failures.append(f"pair {index + 1} from the south is {west_order[index]} on {west_name} "
                        f"but {west_twin(east_order[index])} on {east_name}")
    else:
        print(f"check abutment: the {len(shapes)} pairs keep one order from the south", flush=True)

    # Share the edge between the two outlines
    low = max(0, offset)
    high = min(west_height, offset + east_height)
    if high <= low:
        failures.append(f"the outlines do not meet: {east_name} spans y {microns(offset, units)} to "
                        f"{microns(offset + east_height, units)} um beside {west_name}'s 0 to {microns(west_height, units)} um")
        finish()
    pin_low = min(min(shape[1], shape[3] + offset) for shape in shapes.values())
    pin_high = max(max(shape[2], shape[4] + offset) for shape in shapes.values())
    if pin_low < low or pin_high > high:
        failures.append(f"the pairs span y {microns(pin_low, units)} to {microns(pin_high, units)} um, "
                        f"beyond the shared edge from {microns(low, units)} to {microns(high, units)} um")
    print(f"check abutment: shared edge y {microns(low, units)} to {microns(high, units)} um of {west_name}, "
          f"{microns(low - offset, units)} to {microns(high - offset, units)} um of {east_name}, "
          f"{microns(high - low, units)} um long", flush=True)
    if low <= pin_low and pin_high <= high:
        print(f"check abutment: the pairs span y {microns(pin_low, units)} to {microns(pin_high, units)} um of {west_name}, "
              f"inside the shared edge", flush=True)

    # List the parts of each edge that face no neighbour
    free = []
    for name, side, start, end in ((west_name, "east", 0, low), (west_name, "east", high, west_height),
                                   (east_name, "west", 0, low - offset), (east_name, "west", high - offset, east_height)):
        if end > start:
            free.append(f"{name} {side} edge from y {microns(start, units)} to {microns(end, units)} um")
    print(f"check abutment: facing no neighbour: {', '.join(free) or 'nothing'}", flush=True)

    # Report
    if failures:
        finish()
    print(f"check abutment: PASS {label}, east origin at x {microns(west['size'][0], units)}, "
          f"y {microns(offset, units, True)} um from the west origin, both R0")


if __name__ == "__main__":
    main()
