#!/usr/bin/env python3
"""Filler changes of an ECO"""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_widths(lef_paths):
    """Width of each master in microns"""
    widths = {}
    for path in lef_paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    widths[macro] = float(words[1])
    return widths


def read_def(path, widths):
    """Placed cells as name -> (master, x, y, width) in database units"""
    cells = {}
    units = None
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                if master not in widths:
                    sys.exit(f"check fillers: FAIL no width for {master} of {name}")
                cells[name] = (master, int(x), int(y), round(widths[master] * units))
    if units is None or not cells:
        sys.exit(f"check fillers: FAIL no units or no placed cells in {path}")
    return cells, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--filler", default="sg13g2_fill_")
    args = parser.parse_args()

    widths = read_widths(args.lef)
    print(f"check fillers: reading {args.released} and {args.eco}", flush=True)
    released, units = read_def(args.released, widths)
    eco, eco_units = read_def(args.eco, widths)
    if eco_units != units:
        sys.exit(f"check fillers: FAIL units {eco_units} and {units} differ")

    # Released fillers that are gone, and the ECO's new logic cells and fillers, by row
    def is_filler(master):
        return master.startswith(args.filler)

    kept = 0
    gone = defaultdict(list)
    eco_places = {(master, x, y) for master, x, y, _ in eco.values() if is_filler(master)}
    for name, (master, x, y, width) in released.items():
        if not is_filler(master):
            continue
        if (master, x, y) in eco_places:
            kept += 1
        else:
            gone[y].append((x, x + width))
    released_places = {(master, x, y) for master, x, y, _ in released.values() if is_filler(master)}
    new_logic = defaultdict(list)
    new_fill = defaultdict(list)
    for name, (master, x, y, width) in eco.items():
        if is_filler(master):
            if (master, x, y) not in released_places:
                new_fill[y].append((x, x + width))
        elif name not in released:
            new_logic[y].append((x, x + width))

    # Each site of a released filler that is gone must lie under a new logic cell or a new filler
    def covered(intervals, start, end):
        length = 0
        for left, right in intervals:
            length += max(0, min(end, right) - max(start, left))
        return length

    total = under_logic = under_fill = bare = 0
    for y, pieces in gone.items():
        for start, end in pieces:
            total += end - start
            logic = covered(new_logic[y], start, end)
            fill = covered(new_fill[y], start, end)
            under_logic += logic
            under_fill += fill
            bare += max(0, end - start - logic - fill)
    count = sum(len(pieces) for pieces in gone.values())
    print(f"check fillers: {kept} released fillers in place, {count} gone")
    print(f"check fillers: of the gone fillers' length, {under_logic / units:.1f} um lies under new logic cells, "
          f"{under_fill / units:.1f} um under fillers of the ECO and {bare / units:.1f} um under nothing")
    if bare:
        print("check fillers: FAIL some released filler sites are empty")
        sys.exit(1)
    print("check fillers: PASS, every released filler site holds a filler or a new cell")


if __name__ == "__main__":
    main()
