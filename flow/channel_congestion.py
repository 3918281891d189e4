#!/usr/bin/env python3
"""Routes across the SRAM channels, from the global routing guides."""

import argparse
import json
import re

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}


def read_guides(path, scale):
    """Each net's guide boxes in microns, with their layer."""
    boxes = []
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(v) / scale for v in words[:4])
            boxes.append((net, x0, y0, x1, y1, words[4]))
    return boxes


def read_sram_width(paths, master):
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name == master and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1])
    raise SystemExit(f"channel congestion: no size for {master}")


def crossing(boxes, layers, cut_y, x0, x1):
    """Nets whose guides on these layers cross the line y = cut_y between x0 and x1."""
    nets = {layer: set() for layer in layers}
    for net, bx0, by0, bx1, by1, layer in boxes:
        if layer in layers and by0 < cut_y < by1 and bx0 < x1 and bx1 > x0:
            nets[layer].add(net)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan numbers")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = {}
    for line in open(args.settings):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    plan = json.load(open(args.floorplan))
    sram_width = read_sram_width(args.lef, settings["SRAM_MASTER"])
    boxes = read_guides(args.guides, 1000)
    adjustments = settings["ROUTING_LAYER_ADJUSTMENTS"].split()
    kept = {adjustments[i]: float(adjustments[i + 1]) for i in range(0, len(adjustments), 2)}

    # Cut across each central channel at the middle of its SRAM rows
    cuts = []
    for band in sorted(name for name in plan["regions"] if name.startswith("band_")):
        low, high = plan["regions"][band]
        cuts.append((f"{band} central channel", (low + high) / 2))
    low, high = plan["regions"]["queue"]
    cuts.append(("queue row channel", (low + high) / 2))
    west = min(slot["x"] for slot in plan["queue_slots"]) + sram_width
    east = max(slot["x"] for slot in plan["queue_slots"])

    lines = []
    worst = 0.0
    for name, cut_y in cuts:
        nets = crossing(boxes, VERTICAL, cut_y, west, east)
        parts = []
        for layer, pitch in VERTICAL.items():
            tracks = int((east - west) / pitch)
            usable = tracks * (1 - kept.get(layer, 0.0))
            use = len(nets[layer]) / usable if usable else 0.0
            worst = max(worst, use)
            parts.append(f"{layer} {len(nets[layer])} of {usable:.0f} ({100 * use:.0f}%)")
        lines.append(f"{name} at y {cut_y:.1f} um, x {west:.1f} to {east:.1f} um: " + ", ".join(parts))

    with open(args.report, "w") as out:
        for line in lines:
            print("channel congestion:", line)
            out.write(line + "\n")
    print(f"channel congestion: highest use {100 * worst:.0f}% of the tracks left to the global router")


if __name__ == "__main__":
    main()
