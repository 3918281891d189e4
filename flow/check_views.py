#!/usr/bin/env python3
"""Timing models against flat timing"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


def read_ports(netlist, top):
    ports = []
    in_top = False
    with open(netlist) as text:
        for line in text:
            if line.startswith(f"module {top} "):
                in_top = True
                continue
            if not in_top:
                continue
            found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif ports and line.strip():
                break
    if not ports:
        sys.exit(f"check views: no ports of {top} in {netlist}")
    return ports


def write_wrapper(ports, top, path):
    lines = [f"module {top}_model_top ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f" {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f" {top} u_model ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(command, script, label, environment, log):
    print(f"check views: {label}, log {log}", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"check views: {label} failed with exit {result.returncode}, see {log}")


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        port, clock, check, edge, value = line.split("\t")
        key = (port, clock, check, edge)
        value = float(value)
        # Keep the bound that the model must hold: the latest setup, hold and delay, the earliest min delay
        table[key] = min(table[key], value) if key in table and check == "min" else max(table.get(key, value), value)
    return table


def compare(corner, flat, model, limit_ns):
    failures = []

    # Fail on a check that only one side times
    for key in sorted(set(flat) - set(model)):
        failures.append(f"{corner}: {' '.join(key)} is timed flat ({flat[key]:.3f} ns) but not in the model")
    for key in sorted(set(model) - set(flat)):
        failures.append(f"{corner}: {' '.join(key)} is timed in the model ({model[key]:.3f} ns) but not flat")

    # Fail on a check that differs by more than the limit
    shared = sorted(set(flat) & set(model))
    if not shared:
        failures.append(f"{corner}: no port timing to compare")
        return failures, None
    worst = max(shared, key=lambda key: abs(model[key] - flat[key]))
    for key in shared:
        difference = model[key] - flat[key]
        if abs(difference) > limit_ns:
            failures.append(f"{corner}: {' '.join(key)} model {model[key]:.3f} flat {flat[key]:.3f} ns, "
                            f"off by {difference * 1000:+.0f} ps")
    return failures, (worst, flat[worst], model[worst], len(shared))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="timing command that takes a Tcl script")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--views", required=True, help="folder of DESIGN_CORNER.lib and .spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="timing model to check in place of the one in --views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-ps", type=float, default=100.0)
    args = parser.parse_args()

    # Wrap the model in a top with the netlist's ports, so that the constraints find them
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_name("port_timing.tcl"))
    models = dict(entry.split("=", 1) for entry in args.model)
    wrapper = work / f"{args.top}_model_top.v"
    write_wrapper(read_ports(args.netlist, args.top), args.top, wrapper)

    failures = []
    summary = []
    for corner in args.corners:
        spef = Path(args.views) / f"{args.top}_{corner}.spef"
        model_lib = models.get(corner, str(Path(args.views) / f"{args.top}_{corner}.lib"))
        common = {"PORT_TIMING_CORNER": corner, "PORT_TIMING_SDC": args.sdc}

        # Time the routed netlist on its wires
        flat_table = work / f"flat_{corner}.tsv"
        run_session(args.sta, script, f"{corner} flat timing on {spef}",
                    {**common, "PORT_TIMING_NETLIST": args.netlist, "PORT_TIMING_TOP": args.top,
                     "PORT_TIMING_SPEF": str(spef), "PORT_TIMING_TABLE": str(flat_table)},
                    work / f"flat_{corner}.log")

        # Time the model in a wrapper with the same constraints
        model_table = work / f"model_{corner}.tsv"
        run_session(args.sta, script, f"{corner} model timing of {model_lib}",
                    {**common, "PORT_TIMING_NETLIST": str(wrapper), "PORT_TIMING_TOP": f"{args.top}_model_top",
                     "PORT_TIMING_MODEL": model_lib, "PORT_TIMING_TABLE": str(model_table)},
                    work / f"model_{corner}.log")

        # Compare each port's checks and delays
        corner_failures, worst = compare(corner, read_table(flat_table), read_table(model_table), args.limit_ps / 1000)
        failures += corner_failures
        if worst:
            key, flat, model, count = worst
            line = (f"{corner}: {count} port checks, worst {' '.join(key)} model {model:.3f} flat {flat:.3f} ns, "
                    f"off by {(model - flat) * 1000:+.0f} ps")
            summary.append(line)
            print(f"check views: {line}", flush=True)

    # Report the misses, then the worst port of each corner
    for line in failures:
        print(f"check views: FAIL {line}")
    print("check views: " + ("FAIL" if failures else "PASS") + f", limit {args.limit_ps:.0f} ps")
    for line in summary:
        print(f"  {line}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
