#!/usr/bin/env python3
"""Routed design gate for CI."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="reports folder of the last routed stage")
    parser.add_argument("--pending", required=True, help="the sign-off pending list")
    args = parser.parse_args()

    # Read the open items
    pending = []
    with open(args.pending) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                pending.append(line.split()[0])
    slack_listed = any(re.match(r"bonham_mpd:slack", key) for key in pending)
    routing_listed = any(re.match(r"bonham_mpd:routing", key) for key in pending)
    failures = []

    # Count the router's violations
    violations = 0
    with open(f"{args.reports}/drc.rpt") as handle:
        for line in handle:
            if line.strip().startswith("violation type:"):
                violations += 1
    print(f"route check: {violations} router violations")
    if violations and not routing_listed:
        failures.append(f"{violations} router violations, not in the pending list")

    # Read the slack of every scene, both modes at both corners
    scenes = set()
    with open(f"{args.reports}/timing.rpt") as handle:
        for line in handle:
            match = re.match(r"(?:detail route|eco): (\w+)\s+setup WNS\s+(-?[\d.]+) TNS\s+(-?[\d.]+)\s+hold WNS\s+(-?[\d.]+)", line)
            if not match:
                continue
            scenes.add(match.group(1))
            corner, setup, _, hold = match.group(1), float(match.group(2)), match.group(3), float(match.group(4))
            print(f"route check: {corner} setup WNS {setup:.3f} hold WNS {hold:.3f} ns")
            for kind, value in (("setup", setup), ("hold", hold)):
                if value < 0 and not slack_listed:
                    failures.append(f"negative {kind} slack {value:.3f} ns at {corner}, not in the pending list")
    missing = {"slow", "fast", "shift_slow", "shift_fast"} - scenes
    if missing:
        failures.append(f"timing report lacks the scenes {', '.join(sorted(missing))}")

    for failure in failures:
        print("route check: FAIL", failure)
    if failures:
        sys.exit(1)
    print("route check: pass")


if __name__ == "__main__":
    main()
