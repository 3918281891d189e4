#!/usr/bin/env python3
"""Path summary of a timing report"""

import argparse
import re
import sys
from collections import Counter

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def split_paths(text):
    blocks = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M):
        if block.startswith("Startpoint: "):
            blocks.append(block)
    return blocks


def summarize(block):
    lines = block.splitlines()
    start = lines[0].split()[1]
    end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
    slack_lines = [line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
    if not slack_lines:
        raise ValueError(f"path {start} to {end} has no slack line")
    slack = float(slack_lines[-1].split()[0])

    # Walk the launch clock, the data path and the capture clock
    phase = "launch"
    launch_at = None
    capture_at = None
    arrival = None
    cells = []
    edges = {}
    period = 0.0
    for line in lines:
        row = ROW.match(line)
        value = VALUE.match(line)
        if "data arrival time" in line:
            if arrival is None:
                arrival = float(line.split()[0])
            phase = "capture"
            continue
        if row:
            pin, cell, time, delay = row.group(7), row.group(8), float(row.group(5)), float(row.group(4))
            instance = pin.rsplit("/", 1)[0]
            if phase == "launch" and instance == start:
                launch_at = time
                phase = "data"
                continue
            if phase == "data" and cell and "/" in pin:
                cells.append((cell, delay, pin))
            if phase == "capture" and instance == end:
                capture_at = time
            continue
        if value and phase == "capture" and value.group(3).startswith("clock ") and "edge" in value.group(3):
            period = float(value.group(2))
        if value and phase == "capture" and value.group(3).startswith(("library setup", "library hold")):
            edges["check"] = float(value.group(1))
        if value and phase == "capture" and value.group(3).startswith("clock uncertainty"):
            edges["uncertainty"] = float(value.group(1))
        if value and phase == "capture" and value.group(3).startswith("clock reconvergence"):
            edges["pessimism"] = float(value.group(1))
    if launch_at is None or arrival is None:
        raise ValueError(f"path {start} to {end}: launch clock pin or data arrival not found")

    # Leave out the launching cell itself, counted in clock to output
    logic = cells[1:] if cells and cells[0][2].rsplit("/", 1)[0] == start else cells
    kinds = Counter()
    for cell, delay, _ in logic:
        kinds[re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", cell))] += delay
    top = ", ".join(f"{kind} {share:.2f}" for kind, share in kinds.most_common(3))
    capture = None if capture_at is None else capture_at - period
    return {
        "group": group, "start": start, "end": end, "slack": slack, "depth": len(logic),
        "launch": launch_at, "capture": capture, "data": arrival - launch_at,
        "clock_to_output": cells[0][1] if cells else 0.0, "check": edges.get("check", 0.0), "top": top,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output in full_clock_expanded format")
    parser.add_argument("--group", help="keep only this path group")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    with open(args.report) as handle:
        blocks = split_paths(handle.read())
    if not blocks:
        sys.exit(f"path summary: no paths in {args.report}")
    rows = []
    for block in blocks:
        try:
            row = summarize(block)
        except (ValueError, StopIteration) as error:
            sys.exit(f"path summary: {args.report}: {error}")
        if args.group is None or row["group"] == args.group:
            rows.append(row)
    if not rows:
        sys.exit(f"path summary: no paths of group {args.group} in {args.report}")

    for row in sorted(rows, key=lambda row: row["slack"])[:args.count]:
        capture = "-" if row["capture"] is None else f"{row['capture']:.3f}"
        print(f"slack {row['slack']:+.3f} ns  depth {row['depth']}  data {row['data']:.3f} ns "
              f"(clock to output {row['clock_to_output']:.3f})  check {row['check']:+.3f}  "
              f"launch clock {row['launch']:.3f}  capture clock {capture}")
        print(f"  from {row['start']}")
        print(f"  to   {row['end']}")
        print(f"  most delay in: {row['top']}")


if __name__ == "__main__":
    main()
