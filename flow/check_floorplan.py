#!/usr/bin/env python3
"""Floorplan and scan rules on a placed DEF."""

import argparse
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
PIN_EDGE = {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}
SIDES = [
    ("west", r"chain_in_.*|ts_in\[\d+\]"),
    ("east", r"chain_out_.*|ts_out\[\d+\]"),
    ("south", r"ingress_.*|core_clk"),
    ("north", r"ahb_.*|hclk|hresetn|core_rst_n|scan_.*|test_mode"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]


def read_settings(paths):
    """Settings of the files in order, a later file replacing an earlier one's values."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)

    # Take the values that make exports, so that a level's replacements reach the script as they reach the layout stages
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set(), "grid_layers": set()}
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, rows, step_x, step_y = match.groups()
        design["rows"].append((float(x) / scale, float(y) / scale, int(count) * float(step_x) / scale))
    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "source": "TIMING" if "SOURCE TIMING" in rest else "NETLIST",
        }
    section = re.search(r"^PINS .*?^END PINS", text, re.M | re.S).group(0)
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?;", section, re.M | re.S):
        body = match.group(0)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", body)
        use = re.search(r"\+ USE (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        design["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    section = re.search(r"^NETS .*?^END NETS", text, re.M | re.S).group(0)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", body))
    special = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["grid_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", special.group(0)))
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    print("check: reading", args.def_file)
    try:
        design = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        sys.exit(f"check: FAIL cannot read {args.def_file}: {error}")
    failures = []

    def fail(text):
        failures.append(text)
        print("check: FAIL", text)

    # Core from the rows
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + sizes["sg13g2_inv_1"][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = design["die"]
    print(f"check: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Utilization of the synthesized cells, flops at their scan twins, and SRAMs
    sram = settings["SRAM_MASTER"]
    twin_masters = dict(pair.split(":") for pair in settings["SCAN_FLOP_MAP"].split())
    netlist_area = 0.0
    for line in open(args.netlist):
        match = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", line)
        if match and match.group(1) in sizes:
            width, height = sizes[twin_masters.get(match.group(1), match.group(1))]
            netlist_area += width * height
    placed_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            placed_area += sizes[master][0] * sizes[master][1]
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    utilization = 100 * netlist_area / core_area
    print(f"check: utilization {utilization:.2f}% of the synthesized cells and SRAMs (target {target}% at RTL freeze), "
          f"{100 * placed_area / core_area:.2f}% of the placed cells")
    if "CORE_WIDTH" in settings and "CORE_HEIGHT" in settings:
        frozen = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
        if abs(core[2] - core[0] - frozen[0]) > 0.01 or abs(core[3] - core[1] - frozen[1]) > 0.01:
            fail(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um is not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
        ceiling = float(settings["CORE_UTILIZATION_CEILING"])
        print(f"check: frozen core, utilization at most {ceiling}% after RTL freeze")
        if utilization > ceiling:
            fail(f"utilization {utilization:.2f}% is above the frozen core's {ceiling}%")
    elif abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.2f}% is off the target {target}%")

    # SRAMs inside the core, apart, in allowed orientations
    allowed = settings["MACRO_ORIENTATIONS"].split()
    srams = {name: c for name, c in design["components"].items() if c["master"] == sram}
    boxes = {}
    for name, component in sorted(srams.items()):
        orientation = ORIENTATIONS.get(component["orient"], component["orient"])
        box = box_of(component, sizes)
        boxes[name] = box
        if component["status"] not in ("FIXED", "FIRM"):
            fail(f"{name} is not fixed")
        if orientation not in allowed:
            fail(f"{name} has orientation {orientation}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"{name} lies outside the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                fail(f"{name} overlaps {other}")
    print(f"check: {len(srams)} SRAMs")

    # Each SRAM's pin edge faces a channel
    least_channel = float(settings["PIN_CHANNEL"])
    for name in names:
        box = boxes[name]
        edge = PIN_EDGE.get(ORIENTATIONS.get(srams[name]["orient"]), None)
        if edge == "south":
            limit = core[1]
            for other in names:
                theirs = boxes[other]
                if other != name and theirs[3] <= box[1] + 1e-6 and theirs[0] < box[2] and box[0] < theirs[2]:
                    limit = max(limit, theirs[3])
            channel = box[1] - limit
        else:
            limit = core[3]
            for other in names:
                theirs = boxes[other]
                if other != name and theirs[1] >= box[3] - 1e-6 and theirs[0] < box[2] and box[0] < theirs[2]:
                    limit = min(limit, theirs[1])
            channel = limit - box[3]
        if channel < least_channel:
            fail(f"{name} faces a channel of {channel:.1f} um on its {edge} pin edge, under {least_channel} um")

    # No cell in a keep-out
    keep_x = float(settings["MACRO_KEEPOUT_X"])
    keep_y = float(settings["MACRO_KEEPOUT_Y"])
    keepouts = {name: (b[0] - keep_x, b[1] - keep_y, b[2] + keep_x, b[3] + keep_y) for name, b in boxes.items()}
    intruders = 0
    for name, component in design["components"].items():
        if component["master"] == sram or component["x"] is None or component["master"] not in sizes:
            continue
        box = box_of(component, sizes)
        for sram_name, keepout in keepouts.items():
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    fail(f"{name} lies in the keep-out of {sram_name}")
    if intruders > 5:
        fail(f"{intruders} cells lie in keep-outs")

    # Pins on their sides, west and east twins at the same height
    pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = [s for s, pattern in SIDES if re.fullmatch(pattern, name)]
        if not wanted:
            fail(f"pin {name} has no side in the rules")
        elif side != wanted[0]:
            fail(f"pin {name} is on the {side}, not the {wanted[0]}")
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {pin['layer']}")
    twins = 0
    for name, pin in sorted(pins.items()):
        if re.fullmatch(r"chain_in_.*|ts_in\[\d+\]", name):
            twin = name.replace("chain_in_", "chain_out_").replace("ts_in", "ts_out")
            if twin not in pins:
                fail(f"pin {name} has no twin {twin}")
            elif abs(pins[twin]["y"] - pin["y"]) > 1e-6:
                fail(f"pin {name} at y {pin['y']} and {twin} at y {pins[twin]['y']}")
            else:
                twins += 1
    print(f"check: {len(pins)} pins, {twins} west and east twins")

    # Routing layers
    if settings["MAX_ROUTING_LAYER"] != "Metal5" or settings["MIN_ROUTING_LAYER"] not in SIGNAL_LAYERS:
        fail(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    for layer in sorted(design["wire_layers"] - set(SIGNAL_LAYERS)):
        fail(f"signal wires on {layer}")
    for layer in sorted(design["grid_layers"]):
        if layer not in GRID_LAYERS and not layer.startswith(("Via", "TopVia1", "via")):
            fail(f"supply wires on {layer}")

    # Scan flops only, each with its enable from the scan enable port
    plain = [n for n, c in design["components"].items() if c["master"] in twin_masters]
    if plain:
        fail(f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")
    scan_masters = set(twin_masters.values())
    scan = {n for n, c in design["components"].items() if c["master"] in scan_masters}
    driver = {}
    pins_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_net[(instance, pin)] = net
            master = design["components"].get(instance, {}).get("master", "")
            if instance == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                driver[net] = (instance, pin)
            elif pin in ("X", "Y", "Q", "GCLK") and master:
                driver[net] = (instance, pin)
    passing = {"X": "A", "Y": "A", "GCLK": "CLK"}

    def source(net, through_gates=False):
        """Port or flop behind a net, through buffers, inverters and delay cells, and clock gates if asked."""
        for _ in range(256):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return ("port", pin)
            if pin == "Q":
                return ("flop", instance)
            if pin == "GCLK" and not through_gates:
                return None
            net = pins_net.get((instance, passing[pin]))
        return None

    scan_port = settings["SCAN_ENABLE_PORT"]
    stray = [n for n in scan if source(pins_net.get((n, "SCE"), "")) != ("port", scan_port)]
    if stray:
        fail(f"{len(stray)} scan flops have their enable off {scan_port}, such as {sorted(stray)[0]}")
    print(f"check: {len(scan)} scan flops")

    # Chains from scan_in to scan_out, one clock each, not ending on a synchronizer's first stage
    following = {}
    starts = {}
    for flop in scan:
        behind = source(pins_net.get((flop, "SCD"), ""))
        if behind is None:
            fail(f"scan data of {flop} comes from no flop or port")
        elif behind[0] == "port":
            starts[behind[1]] = flop
        else:
            following.setdefault(behind[1], []).append(flop)
    ends = {}
    for index in range(int(settings["SCAN_CHAINS"])):
        end = source(pins_net.get(("PIN", f"scan_out[{index}]"), ""))
        ends[index] = end[1] if end and end[0] == "flop" else None
    sync_pattern = settings["SCAN_SYNC_FIRST_STAGE"].replace("*", ".*")
    chained = 0
    for index in range(int(settings["SCAN_CHAINS"])):
        flop = starts.get(f"scan_in[{index}]")
        if flop is None:
            fail(f"scan_in[{index}] starts no chain")
            continue
        clocks = set()
        length = 0
        while True:
            clocks.add(source(pins_net.get((flop, "CLK"), ""), through_gates=True))
            length += 1
            after = following.get(flop, [])
            if len(after) > 1:
                fail(f"chain {index} forks after {flop}")
            if not after:
                break
            flop = after[0]
        chained += length
        if flop != ends[index]:
            fail(f"chain {index} ends on {flop}, which does not reach scan_out[{index}]")
        if re.fullmatch(sync_pattern, flop):
            fail(f"chain {index} ends on the synchronizer stage {flop}")
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {index} has the clocks {sorted(str(c) for c in clocks)}")
    if chained != len(scan):
        fail(f"{chained} of {len(scan)} scan flops lie on the chains")
    print(f"check: {len(starts)} chains hold {chained} scan flops")

    # Registers behind the west and east output pins lie at their edge
    depth = float(settings["PORT_REGISTER_DEPTH"])
    edge_registers = 0
    for name, pin in sorted(pins.items()):
        if pin["direction"] != "OUTPUT" or pin["x"] is None or not re.fullmatch(r"chain_.*|ts_out\[\d+\]", name):
            continue
        side = "west" if pin["x"] - die[0] < die[2] - pin["x"] else "east"
        behind = source(pins_net.get(("PIN", name), ""))
        if behind is None or behind[0] != "flop":
            fail(f"pin {name} is not driven by a register")
            continue
        box = box_of(design["components"][behind[1]], sizes)
        reach = box[2] - core[0] if side == "west" else core[2] - box[0]
        if reach > depth + 1e-6:
            fail(f"{behind[1]} behind pin {name} reaches {reach:.1f} um from the {side} edge, over {depth} um")
        edge_registers += 1
    print(f"check: {edge_registers} registers behind the side output pins")

    if failures:
        print(f"check: {len(failures)} failures")
        sys.exit(1)
    print("check: passed")


if __name__ == "__main__":
    main()
