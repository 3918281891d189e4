#!/usr/bin/env python3
"""Floorplan numbers for bonham_mpd."""

import argparse
import json
import math
import os
import re
import sys

# Planned cells by region at four channels, from the unit table of the plan
PLANNED_CELLS = {
    "channelizer": 43000,
    "lane0": 33000,
    "lane1": 33000,
    "merge": 5300,
    "control": 4000,
}
CHANNELS_PER_BAND = 4
BANDS = ["band_a", "band_b"]

# Flat names of a derivative that wraps the core in its own top begin with the core's instance
WRAPPER_PREFIX = "u_core."


def stack_of(lanes):
    """Regions from south to north: the channelizer, a band and a lane for each lane, the queue, merge and control."""
    stack = ["channelizer"]
    for lane in range(lanes):
        stack += [BANDS[lane], f"lane{lane}"]
    return stack + ["queue", "merge", "control"]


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


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(name, set()).add(pin)
    return outputs


def read_instances(path, masters):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def region_of(name):
    name = name.removeprefix(WRAPPER_PREFIX)
    head = name.split(".")[0].lower()
    lane = re.search(r"lane\D*([01])", name.lower())
    if "history" in head:
        return "band"
    if lane:
        return "lane" + lane.group(1)
    if re.search(r"pfb|fft|ingress|pacer|coeff", head):
        return "channelizer"
    if re.search(r"merge|ts_hop|queue|event", head):
        return "merge"
    if re.search(r"ahb|bridge|cfg", head):
        return "control"
    return None


def cone_regions(path, masters, outputs):
    """Region of each cell: by its name, or else the one region that the registers of its output cone lie in."""
    region = {}
    drives = {}
    reads = {}
    text = open(path).read()
    for match in re.finditer(r"^[ \t]*(\S+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master not in masters:
            continue
        name = name.lstrip("\\")
        region[name] = region_of(name)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            if pin in outputs.get(master, ()):
                drives.setdefault(name, []).append(net.strip())
            else:
                reads.setdefault(net.strip(), []).append(name)

    # Walk each unnamed cell's loads depth first, and note the regions that its cone reaches
    reached = {}
    for start in region:
        if region[start] is not None or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            loads = [load for net in drives.get(name, []) for load in reads.get(net, [])]
            if not expanded:
                stack.append((name, True))
                stack += [(load, False) for load in loads if region[load] is None and load not in reached]
                continue
            found = set()
            for load in loads:
                found |= {region[load]} if region[load] is not None else reached.get(load, set())
            reached[name] = found
    for name, found in reached.items():
        if len(found) == 1:
            region[name] = next(iter(found))
    return region


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    sram = settings["SRAM_MASTER"]
    sram_width, sram_height = sizes[sram]
    site_width = float(settings["TRACK_PITCH_X"])
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    twins = dict(pair.split(":") for pair in settings["SCAN_FLOP_MAP"].split())

    # Measure cell area, flops at their scan twins
    print("floorplan: reading", args.netlist)
    instances = read_instances(args.netlist, sizes)
    area_basis = settings.get("REGION_AREA_BASIS", "named")

    # Find the region of every cell by its output cone where the settings ask for it
    if area_basis == "cones":
        regions = cone_regions(args.netlist, sizes, read_lef_outputs(args.lef))
    elif area_basis != "named":
        sys.exit(f"floorplan: REGION_AREA_BASIS is {area_basis}, neither named nor cones")
    cell_area = 0.0
    region_area = {region: 0.0 for region in PLANNED_CELLS}
    basis_area = 0.0
    srams = 0
    for master, name in instances:
        if master == sram:
            srams += 1
            continue
        width, height = sizes[twins.get(master, master)]
        cell_area += width * height
        if "." in name or area_basis == "cones":
            basis_area += width * height
        region = region_of(name) if area_basis == "named" else regions.get(name)
        if region in region_area:
            region_area[region] += width * height
    sram_area = srams * sram_width * sram_height
    print(f"floorplan: {len(instances)} instances, {srams} SRAMs, cell area {cell_area:.0f} um2 with scan flops")

    # Derive the lanes from the SRAMs, two of which form the queue
    histories = srams - 2
    if histories <= 0 or histories % CHANNELS_PER_BAND or histories // CHANNELS_PER_BAND > len(BANDS):
        sys.exit(f"floorplan: {srams} SRAMs fit no band plan")
    lanes = histories // CHANNELS_PER_BAND
    stack = stack_of(lanes)
    planned = {region: count for region, count in PLANNED_CELLS.items() if region in stack}

    # Size the core from the utilization
    utilization = float(settings["CORE_UTILIZATION"]) / 100
    core_area = (cell_area + sram_area) / utilization
    keepout_x = float(settings["MACRO_KEEPOUT_X"])
    keepout_y = float(settings["MACRO_KEEPOUT_Y"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    least_width = 2 * (sram_width + float(settings["MACRO_SIDE_GAP"])) + float(settings["CENTRAL_CHANNEL"])
    core_width = snap_up(max(math.sqrt(core_area / float(settings["CORE_ASPECT_RATIO"])), least_width), site_width)
    core_height = snap_up(core_area / core_width, row_height)

    # Keep the outline frozen at RTL freeze, where the settings give it
    if "CORE_WIDTH" in settings and "CORE_HEIGHT" in settings:
        core_width = snap(float(settings["CORE_WIDTH"]), site_width)
        core_height = snap(float(settings["CORE_HEIGHT"]), row_height)
        if core_width < least_width:
            sys.exit(f"floorplan: the frozen core width {core_width} um is below the SRAM rows' {least_width} um")
        print(f"floorplan: frozen core {core_width} by {core_height} um, {100 * (cell_area + sram_area) / (core_width * core_height):.2f}% utilized")

    # Share the rows between regions by the area of cells with hierarchical names, or of all cells by their cones
    measured = sum(area for region, area in region_area.items() if region in planned)
    if measured > 0.5 * basis_area:
        shares = {region: region_area[region] / measured for region in planned}
        basis = "measured"
    else:
        shares = {region: count / sum(planned.values()) for region, count in planned.items()}
        basis = "planned"
    band_height = 2 * keepout_y + 2 * sram_height + back_gap
    queue_height = 2 * keepout_y + sram_height
    free_height = core_height - lanes * band_height - queue_height
    if free_height <= 0:
        sys.exit("floorplan: the SRAM bands do not fit the core height")
    side_pins = 2 * 64 + 2 * 3 + 2 * 48
    pin_span = (side_pins / 2) * float(settings["PIN_PITCH_SIDES"])
    heights = {region: free_height * share for region, share in shares.items()}
    least = float(settings["PIN_CHANNEL"])
    for region in ("merge", "control"):
        heights[region] = max(heights[region], least)
    heights["merge"] = max(heights["merge"], pin_span + 2 * row_height)
    excess = sum(heights.values()) - free_height
    logic = ["channelizer"] + [f"lane{lane}" for lane in range(lanes)]
    for region in logic:
        heights[region] -= excess * shares[region] / sum(shares[r] for r in logic)
    for band in BANDS[:lanes]:
        heights[band] = band_height
    heights["queue"] = queue_height

    # Stack the regions from south to north
    margin_x = float(settings["CORE_MARGIN_X"])
    margin_y = float(settings["CORE_MARGIN_Y"])
    bottom = {}
    y = margin_y
    for region in stack:
        bottom[region] = snap(y, row_height) if region != "channelizer" else margin_y
        y = bottom[region] + heights[region]
    regions = {}
    for index, region in enumerate(stack):
        top = bottom[stack[index + 1]] if index + 1 < len(stack) else margin_y + core_height
        regions[region] = [round(bottom[region], 3), round(top, 3)]

    # Place SRAM slots: rows face away from each other in a band, the queue faces the merge logic
    # Leave a routing gap between each SRAM and the core's side, so that wires along the edges pass the rows
    side_gap = snap(float(settings["MACRO_SIDE_GAP"]), site_width)
    west_x = round(margin_x + side_gap, 3)
    east_x = round(margin_x + core_width - side_gap - sram_width, 3)
    slots = []
    for band in BANDS[:lanes]:
        south_y = snap_up(regions[band][0] + keepout_y, row_height)
        north_y = snap_up(south_y + sram_height + back_gap, row_height)
        slots += [
            {"x": west_x, "y": south_y, "orient": "R0", "pins": "south"},
            {"x": east_x, "y": south_y, "orient": "MY", "pins": "south"},
            {"x": west_x, "y": north_y, "orient": "MX", "pins": "north"},
            {"x": east_x, "y": north_y, "orient": "R180", "pins": "north"},
        ]
    queue_y = snap_up(regions["queue"][0] + keepout_y, row_height)
    queue_slots = [
        {"x": west_x, "y": queue_y, "orient": "MX", "pins": "north"},
        {"x": east_x, "y": queue_y, "orient": "R180", "pins": "north"},
    ]

    # Put the chain and timestamp pins in the middle of the merge region
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    merge_middle = (regions["merge"][0] + regions["merge"][1]) / 2
    side_pitch = float(settings["PIN_PITCH_SIDES"])
    side_first = snap(merge_middle - pin_span / 2, side_pitch) + float(settings["TRACK_PITCH_Y"]) / 2

    plan = {
        "basis": basis,
        "cell_area_um2": round(cell_area, 1),
        "sram_area_um2": round(sram_area, 1),
        "srams": srams,
        "utilization_pct": round(100 * (cell_area + sram_area) / (core_width * core_height), 2),
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)],
        "regions": regions,
        "history_slots": slots,
        "queue_slots": queue_slots,
        "side_pin_first_y": round(side_first, 3),
        "central_channel_um": round(east_x - west_x - sram_width, 3),
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)

    # Write the numbers for the layout scripts
    with open(args.tcl, "w") as out:
        out.write("# Floorplan numbers\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in plan['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}\n")
        for region, (low, high) in regions.items():
            out.write(f"set region({region}) {{{low} {high}}}\n")
        for index, slot in enumerate(slots):
            out.write(f"set history_slot({index}) {{{slot['x']} {slot['y']} {slot['orient']}}}\n")
        out.write(f"set queue_slot(lo) {{{queue_slots[0]['x']} {queue_slots[0]['y']} {queue_slots[0]['orient']}}}\n")
        out.write(f"set queue_slot(hi) {{{queue_slots[1]['x']} {queue_slots[1]['y']} {queue_slots[1]['orient']}}}\n")
        out.write(f"set side_pin_first_y {plan['side_pin_first_y']}\n")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width} x {die_height} um, "
          f"utilization {plan['utilization_pct']}%, central channel {plan['central_channel_um']} um, region shares {basis}")


if __name__ == "__main__":
    main()
