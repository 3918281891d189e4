#!/usr/bin/env python3
"""Pin rules of the abstract"""

import argparse
import re
import sys

from check_views import port_bits, read_ports

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Edge of each pin that is not a chain or timestamp twin, by name
EDGE_RULES = [
    (r"ingress_.*|core_clk", "south"),
    (r"ahb_.*|hclk|core_rst_n|hresetn|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "north"),
]

# Chain and timestamp pins, west and east
WEST_TWINS = r"chain_in_(?:tdata\[\d+\]|tvalid|tlast|tready)|ts_in\[\d+\]"
EAST_TWINS = r"chain_out_(?:tdata\[\d+\]|tvalid|tlast|tready)|ts_out\[\d+\]"


def east_twin(name):
    return name.replace("chain_in_", "chain_out_", 1) if name.startswith("chain_in_") else name.replace("ts_in", "ts_out", 1)


def read_lef(path):
    """The macro's size, pins and obstructions, with rectangles in database units, and the lines not understood"""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": [], "units": None}
    unparsed = []
    stack = []
    pin = None
    layer = None
    with open(path) as text:
        lines = list(text)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}: {line.strip()}"
        block = stack[-1] if stack else None
        keyword = words[0]

        # Open and close blocks
        if keyword == "END":
            if block == "UNITS" and words[1:] == ["UNITS"] or block == "PORT" and len(words) == 1 \
                    or block == "OBS" and len(words) == 1:
                stack.pop()
            elif block == "PIN" and words[1:] == [pin]:
                stack.pop()
                pin = None
            elif block == "MACRO" and words[1:] == [macro["name"]]:
                stack.pop()
            elif block is None and words[1:] == ["LIBRARY"]:
                pass
            else:
                unparsed.append(where)
            layer = None if block in ("PORT", "OBS") else layer
            continue

        # Read the header and the units
        if block is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
            continue
        if block is None and words == ["UNITS"]:
            stack.append("UNITS")
            continue
        if block == "UNITS" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
            macro["units"] = int(words[2])
            continue

        # Read the one macro's own statements
        if block is None and keyword == "MACRO" and len(words) == 2 and macro["name"] is None:
            macro["name"] = words[1]
            stack.append("MACRO")
            continue
        if block == "MACRO":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if keyword == "ORIGIN" and words[1:] == ["0", "0", ";"]:
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and macro["units"]:
                macro["size"] = (to_units(macro, words[1]), to_units(macro, words[3]))
                continue
            if keyword == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "rects": []}
                stack.append("PIN")
                continue
            if words == ["OBS"]:
                stack.append("OBS")
                continue

        # Read a pin's statements
        if block == "PIN":
            if keyword == "DIRECTION" and len(words) == 3:
                macro["pins"][pin]["direction"] = words[1]
                continue
            if keyword == "USE" and len(words) == 3:
                macro["pins"][pin]["use"] = words[1]
                continue
            if (keyword.startswith("ANTENNA") or keyword == "SHAPE") and words[-1] == ";":
                continue
            if words == ["PORT"]:
                stack.append("PORT")
                continue

        # Read the shapes of a pin or of the obstructions
        if block in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 6 and words[-1] == ";" and layer:
                try:
                    rect = tuple(to_units(macro, word) for word in words[1:5])
                except ValueError:
                    unparsed.append(where)
                    continue
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if block == "PORT":
                    macro["pins"][pin]["rects"].append((layer, rect))
                else:
                    macro["obstructions"].append((layer, rect))
                continue
        unparsed.append(where)
    if stack:
        unparsed.append(f"{path}: ends inside {' '.join(stack)}")
    return macro, unparsed


def to_units(macro, word):
    if macro["units"] is None:
        raise ValueError("no DATABASE MICRONS before the first coordinate")
    return round(float(word) * macro["units"])


def pin_edges(rects, size):
    """Die edges that a pin's rectangles touch"""
    width, height = size
    edges = set()
    for _, (x1, y1, x2, y2) in rects:
        if x1 <= 0:
            edges.add("west")
        if x2 >= width:
            edges.add("east")
        if y1 <= 0:
            edges.add("south")
        if y2 >= height:
            edges.add("north")
    return edges


def uncovered(rects, size):
    """Area of the outline, in square database units, that no rectangle covers, and one point of it"""
    width, height = size
    xs = sorted({0, width} | {min(max(x, 0), width) for _, (x1, _, x2, _) in rects for x in (x1, x2)})
    missing = 0
    point = None
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(y1, 0), min(y2, height)) for _, (x1, y1, x2, y2) in rects
                       if x1 <= left and x2 >= right and y2 > 0 and y1 < height)
        reached = 0
        for low, high in spans + [(height, height)]:
            if low > reached:
                missing += (right - left) * (low - reached)
                point = point or ((left + right) / 2, (reached + low) / 2)
            reached = max(reached, high)
    return missing, point


def microns(macro, value):
    return f"{value / macro['units']:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="netlist whose ports must all be pins of the abstract")
    parser.add_argument("--top", default="bonham_mpd")
    parser.add_argument("--same-pins", metavar="LEF", help="earlier abstract whose outline and pins must be equal")
    args = parser.parse_args()
    failures = []

    # Read the abstract
    print(f"check lef: reading {args.lef}", flush=True)
    try:
        macro, unparsed = read_lef(args.lef)
    except OSError as error:
        sys.exit(f"check lef: FAIL {error}")
    failures += [f"unparsed line {line}" for line in unparsed]
    if macro["size"] is None:
        print("check lef: FAIL no SIZE in the macro")
        sys.exit(1)
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLY_PINS}
    print(f"check lef: macro {macro['name']}, {microns(macro, macro['size'][0])} by {microns(macro, macro['size'][1])} um, "
          f"{len(signals)} signal pins, {len(pins) - len(signals)} supply pins, "
          f"{len(macro['obstructions'])} obstruction rectangles", flush=True)

    # Match the pins to the netlist's ports
    if args.netlist:
        bits = port_bits(read_ports(args.netlist, args.top))
        for name in sorted(set(bits) - set(signals)):
            failures.append(f"port {name} of {args.netlist} has no pin")
        for name in sorted(set(signals) - set(bits)):
            failures.append(f"pin {name} is no port of {args.netlist}")
        for name in sorted(set(bits) & set(signals)):
            if signals[name]["direction"] != bits[name].upper():
                failures.append(f"pin {name} is {signals[name]['direction']}, the port {bits[name]}")
        print(f"check lef: pins matched to the {len(bits)} port bits of {args.netlist}", flush=True)

    # Place every signal pin on one edge and on the signal layers
    edges = {}
    for name, pin in sorted(signals.items()):
        touched = pin_edges(pin["rects"], macro["size"])
        layers = {layer for layer, _ in pin["rects"]}
        if not pin["rects"]:
            failures.append(f"{name} has no shape")
        elif len(touched) != 1:
            failures.append(f"{name} touches {len(touched)} die edges ({', '.join(sorted(touched)) or 'none'})")
        else:
            edges[name] = touched.pop()
        if layers - set(SIGNAL_LAYERS):
            failures.append(f"{name} is on {', '.join(sorted(layers - set(SIGNAL_LAYERS)))}, not a signal layer")

    # Pair each west chain and timestamp pin with its east twin
    west = sorted(name for name in signals if re.fullmatch(WEST_TWINS, name))
    east = sorted(name for name in signals if re.fullmatch(EAST_TWINS, name))
    for name in sorted(set(east) - {east_twin(name) for name in west}):
        failures.append(f"{name} has no west twin")
    pairs = [(name, east_twin(name)) for name in west if east_twin(name) in signals]
    for name in sorted(set(west) - {name for name, _ in pairs}):
        failures.append(f"{name} has no east twin {east_twin(name)}")
    print(f"check lef: {len(pairs)} chain and timestamp twins", flush=True)
    for name, twin in pairs:
        for pin_name, side in ((name, "west"), (twin, "east")):
            if edges.get(pin_name, side) != side:
                failures.append(f"{pin_name} is on the {edges[pin_name]} edge, not the {side}")
        west_shapes = sorted((layer, y1, y2) for layer, (_, y1, _, y2) in signals[name]["rects"])
        east_shapes = sorted((layer, y1, y2) for layer, (_, y1, _, y2) in signals[twin]["rects"])
        if [layer for layer, _, _ in west_shapes] != [layer for layer, _, _ in east_shapes]:
            failures.append(f"{twin} is on {', '.join(layer for layer, _, _ in east_shapes)}, "
                            f"{name} on {', '.join(layer for layer, _, _ in west_shapes)}")
        elif west_shapes != east_shapes:
            failures.append(f"{twin} spans y {', '.join(f'{microns(macro, y1)} to {microns(macro, y2)}' for _, y1, y2 in east_shapes)} um, "
                            f"{name} y {', '.join(f'{microns(macro, y1)} to {microns(macro, y2)}' for _, y1, y2 in west_shapes)} um")

    # Keep the twins in the same order from the south edge
    def lowest(name):
        return min(y1 for _, (_, y1, _, _) in signals[name]["rects"]) if signals[name]["rects"] else 0
    west_order = [twin for _, twin in sorted((lowest(name), east_twin(name)) for name, _ in pairs)]
    east_order = [twin for _, twin in sorted((lowest(twin), twin) for _, twin in pairs)]
    if west_order != east_order:
        first = next(index for index, (a, b) in enumerate(zip(west_order, east_order)) if a != b)
        failures.append(f"east twin {first + 1} from the south is {east_order[first]}, "
                        f"where the west order puts {west_order[first]}")

    # Place the other pins on their edges
    others = [name for name in sorted(signals) if name not in west and name not in east]
    for name in others:
        rule = next((side for pattern, side in EDGE_RULES if re.fullmatch(pattern, name)), None)
        if rule is None:
            failures.append(f"{name} has no edge rule")
        elif name in edges and edges[name] != rule:
            failures.append(f"{name} is on the {edges[name]} edge, not the {rule}")
    print(f"check lef: {len(others)} ingress, clock, AHB, reset and scan pins checked for their edges", flush=True)

    # Give the supply pins TopMetal1 alone
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            failures.append(f"supply pin {name} is missing")
            continue
        layers = {layer for layer, _ in pins[name]["rects"]}
        if pins[name]["use"] != use:
            failures.append(f"supply pin {name} has USE {pins[name]['use']}, not {use}")
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")
    print(f"check lef: supply pins {', '.join(SUPPLY_PINS)} checked for {SUPPLY_LAYER}", flush=True)

    # Leave TopMetal2 and its vias to the chip
    for name, pin in sorted(pins.items()):
        for layer, _ in pin["rects"]:
            if layer in CHIP_LAYERS:
                failures.append(f"pin {name} has a shape on {layer}")
    for layer, rect in macro["obstructions"]:
        if layer in CHIP_LAYERS:
            failures.append(f"obstruction on {layer} at {', '.join(microns(macro, value) for value in rect)} um")

    # Cover the outline on each signal layer with obstructions or pins
    # A point of the outline is covered when it lies inside or on an obstruction rectangle of the layer or a pin
    # rectangle of the layer.
    for layer in SIGNAL_LAYERS:
        rects = [(shape_layer, rect) for shape_layer, rect in macro["obstructions"] if shape_layer == layer]
        rects += [(shape_layer, rect) for pin in pins.values() for shape_layer, rect in pin["rects"] if shape_layer == layer]
        missing, point = uncovered(rects, macro["size"])
        if missing:
            failures.append(f"{layer}: {missing / macro['units'] ** 2:.4g} um2 of the outline is neither obstructed nor pin, "
                            f"for example at {microns(macro, point[0])}, {microns(macro, point[1])} um")
    print(f"check lef: outline coverage checked on {', '.join(SIGNAL_LAYERS)}", flush=True)

    # Compare the outline and every pin with the earlier abstract
    if args.same_pins:
        print(f"check lef: reading {args.same_pins}", flush=True)
        try:
            earlier, earlier_unparsed = read_lef(args.same_pins)
        except OSError as error:
            sys.exit(f"check lef: FAIL {error}")
        failures += [f"unparsed line {line}" for line in earlier_unparsed]
        if earlier["size"] != macro["size"] or earlier["units"] != macro["units"]:
            failures.append(f"outline {macro['size']} differs from {earlier['size']} of {args.same_pins}")
        for name in sorted(set(pins) | set(earlier["pins"])):
            if name not in pins:
                failures.append(f"pin {name} of {args.same_pins} is missing")
            elif name not in earlier["pins"]:
                failures.append(f"pin {name} is not in {args.same_pins}")
            else:
                mine = pins[name]
                theirs = earlier["pins"][name]
                for field in ("direction", "use"):
                    if mine[field] != theirs[field]:
                        failures.append(f"pin {name} has {field} {mine[field]}, not {theirs[field]}")
                if sorted(mine["rects"]) != sorted(theirs["rects"]):
                    failures.append(f"pin {name} has shapes other than in {args.same_pins}")
        print(f"check lef: {len(earlier['pins'])} pins of {args.same_pins} compared", flush=True)

    # Report
    for line in failures:
        print(f"check lef: FAIL {line}")
    print(f"check lef: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
