#!/usr/bin/env python3
"""Routes across the SRAM channels, from the global routing guides."""

import argparse
import json
import math
import os
import re

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}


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


def read_sram_size(paths, master):
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name == master and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"channel congestion: no size for {master}")


def crossing(boxes, layers, cut_y, x0, x1):
    """Nets whose guides on these layers cross the line y = cut_y between x0 and x1."""
    nets = {layer: set() for layer in layers}
    for net, bx0, by0, bx1, by1, layer in boxes:
        if layer in layers and by0 < cut_y - 1e-3 and by1 > cut_y + 1e-3 and bx0 < x1 and bx1 > x0:
            nets[layer].add(net)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan numbers")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = json.load(open(args.floorplan))
    sram_width, sram_height = read_sram_size(args.lef, settings["SRAM_MASTER"])
    boxes = read_guides(args.guides, 1000)
    if not boxes:
        raise SystemExit(f"channel congestion: no guides in {args.guides}")
    gcell = min(bx1 - bx0 for _, bx0, _, bx1, _, _ in boxes if bx1 > bx0)
    adjustments = settings["ROUTING_LAYER_ADJUSTMENTS"].split()
    kept = {adjustments[i]: float(adjustments[i + 1]) for i in range(0, len(adjustments), 2)}

    def use_of(nets, layer, width):
        usable = int(width / VERTICAL[layer]) * (1 - kept.get(layer, 0.0))
        return len(nets[layer]), usable, len(nets[layer]) / usable if usable else 0.0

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
        for layer in VERTICAL:
            count, usable, use = use_of(nets, layer, east - west)
            worst = max(worst, use)
            parts.append(f"{layer} {count} of {usable:.0f} ({100 * use:.0f}%)")
        lines.append(f"{name} at y {cut_y:.1f} um, x {west:.1f} to {east:.1f} um: " + ", ".join(parts))

    # Cut across each band's mouths on the first gcell edges inside the outer edges of its SRAM rows
    # Routes that fan into a channel crowd its edges beside the SRAMs, so the busiest stretch of a few gcells and the gaps
    # between the SRAMs and the die's sides are given as well as the whole channel.
    window = 4 * gcell
    die_x0, _, die_x1, _ = plan["die"]
    for band in sorted(name for name in plan["regions"] if name.startswith("band_")):
        low, high = plan["regions"][band]
        rows = [slot["y"] for slot in plan["history_slots"] if low <= slot["y"] < high]
        west_gap = min(slot["x"] for slot in plan["history_slots"])
        east_gap = max(slot["x"] for slot in plan["history_slots"]) + sram_width
        south = math.ceil(min(rows) / gcell) * gcell
        north = math.floor((max(rows) + sram_height) / gcell) * gcell
        for mouth, cut_y in (("south", south), ("north", north)):
            nets = crossing(boxes, VERTICAL, cut_y, west, east)
            parts = []
            for layer in VERTICAL:
                count, usable, use = use_of(nets, layer, east - west)
                worst = max(worst, use)
                parts.append(f"{layer} {count} of {usable:.0f} ({100 * use:.0f}%)")
            busiest = []
            for layer in VERTICAL:
                best = (0.0, 0, 0.0, west)
                for column in range(math.floor(west / gcell), math.ceil(east / gcell)):
                    left, right = max(column * gcell, west), min(column * gcell + window, east)
                    if right - left < window - gcell:
                        continue
                    nets = crossing(boxes, [layer], cut_y, left + 1e-3, right - 1e-3)
                    count, usable, use = use_of(nets, layer, right - left)
                    if use > best[0]:
                        best = (use, count, usable, left)
                worst = max(worst, best[0])
                busiest.append(f"{layer} {best[1]} of {best[2]:.0f} ({100 * best[0]:.0f}%) at x {best[3]:.1f}")
            sides = []
            for side, left, right in (("west", die_x0, west_gap), ("east", east_gap, die_x1)):
                nets = crossing(boxes, VERTICAL, cut_y, left, right)
                figures = []
                for layer in VERTICAL:
                    count, usable, use = use_of(nets, layer, right - left)
                    worst = max(worst, use)
                    figures.append(f"{layer} {count} of {usable:.0f} ({100 * use:.0f}%)")
                sides.append(f"{side} side {', '.join(figures)}")
            lines.append(f"{band} {mouth} mouth at y {cut_y:.1f} um: channel " + ", ".join(parts)
                         + f"; busiest {window:.1f} um " + ", ".join(busiest) + "; " + "; ".join(sides))

    with open(args.report, "w") as out:
        for line in lines:
            print("channel congestion:", line)
            out.write(line + "\n")
    print(f"channel congestion: highest use {100 * worst:.0f}% of the tracks left to the global router")


if __name__ == "__main__":
    main()
