#!/usr/bin/env python3
"""Timing models against flat timing"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

INPUT_CHECKS = {"setup": min, "max_delay": min, "hold": max, "min_delay": max}
OUTPUT_CHECKS = {"max": max, "min": min}
EXTRACTIONS = {"layout": "layout tool's SPEF", "signoff": "sign-off's SPEF"}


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


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if not width:
            bits[name] = direction
            continue
        high, low = (int(number) for number in width.strip("[]").split(":"))
        for index in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def read_model_pins(lib):
    """Pins of the model's cell and their directions, and the lines that could not be read"""
    pins = {}
    unparsed = []
    pin = None
    for number, line in enumerate(Path(lib).read_text().splitlines(), 1):
        stripped = line.strip()
        if re.match(r"(pin|bus)\b", stripped):
            found = re.fullmatch(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', stripped)
            if not found:
                unparsed.append(f"{lib}:{number}: {stripped}")
                continue
            pin = found.group(2) if found.group(1) == "pin" else None
            continue
        found = re.fullmatch(r"direction\s*:\s*(\w+)\s*;", stripped)
        if found and pin is not None and pin not in pins:
            pins[pin] = found.group(1)
    return pins, unparsed


def compare_pins(label, netlist_bits, lib):
    pins, unparsed = read_model_pins(lib)
    failures = [f"{label}: unparsed line {line}" for line in unparsed]
    for name, direction in sorted(netlist_bits.items()):
        if name not in pins:
            failures.append(f"{label}: port {name} is missing from {lib}")
        elif pins[name] != direction:
            failures.append(f"{label}: port {name} is {pins[name]} in {lib}, {direction} in the netlist")
    for name in sorted(set(pins) - set(netlist_bits)):
        failures.append(f"{label}: pin {name} of {lib} is no port of the netlist")
    return failures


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
        return [f"{label} failed with exit {result.returncode}, see {log}"]

    # Fail on a constraint that the timer could not apply
    lines = Path(log).read_text().splitlines()
    sdc = re.escape(Path(environment["PORT_TIMING_SDC"]).name)
    failures = [f"{label}: constraint not applied, {line.strip()}" for line in lines
                if re.match(rf"(Warning|Error)\b.*\b{sdc} line \d+", line)]

    # Fail on wires that the timer could not place on the netlist
    if "PORT_TIMING_SPEF" in environment:
        spef = re.escape(Path(environment["PORT_TIMING_SPEF"]).name)
        failures += [f"{label}: parasitics not read, {line.strip()}" for line in lines
                     if re.match(rf"(Warning|Error)\b.*\b{spef}\b", line)]
    return failures


def read_table(label, path):
    """Worst value of each port check, and the lines that could not be read"""
    table = {}
    failures = []
    if not Path(path).is_file():
        return table, [f"{label}: no table {path}"]
    rows = 0
    total = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] == "rows" and fields[1].isdigit() and total is None:
            total = int(fields[1])
            continue
        try:
            port, clock, check, edge, value = fields
            value = float(value)
            worst = {**INPUT_CHECKS, **OUTPUT_CHECKS}[check]
        except (ValueError, KeyError):
            failures.append(f"{label}: unparsed line {path}:{number}: {line}")
            continue
        if edge not in ("rise", "fall") or total is not None:
            failures.append(f"{label}: unparsed line {path}:{number}: {line}")
            continue
        key = (port, clock, check, edge)
        table[key] = worst(table[key], value) if key in table else value
        rows += 1
    if total != rows:
        failures.append(f"{label}: {path} holds {rows} rows but ends with {'no count' if total is None else total}")
    return table, failures


def compare(label, flat, model, limit_ns):
    failures = []

    # Fail on a check that only one side times
    for key in sorted(set(flat) - set(model)):
        failures.append(f"{label}: {' '.join(key)} is timed flat ({flat[key]:.3f} ns) but not in the model")
    for key in sorted(set(model) - set(flat)):
        failures.append(f"{label}: {' '.join(key)} is timed in the model ({model[key]:.3f} ns) but not flat")

    # Fail on a check that differs by more than the limit
    shared = sorted(set(flat) & set(model))
    if not shared:
        failures.append(f"{label}: no port timing to compare")
        return failures, None
    worst = max(shared, key=lambda key: abs(model[key] - flat[key]))
    for key in shared:
        difference = model[key] - flat[key]
        if abs(difference) > limit_ns:
            failures.append(f"{label}: {' '.join(key)} model {model[key]:.3f} flat {flat[key]:.3f} ns, "
                            f"off by {difference * 1000:+.0f} ps")
    return failures, (worst, flat[worst], model[worst], len(shared))


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_extraction_run(report_path, layout, top):
    """Misses of the sign-off run that wrote the netlist and SPEFs: a failed extraction, another top or an older layout"""
    label = "sign-off extraction"
    try:
        report = json.loads(Path(report_path).read_text())
        status = report["checks"]["parasitics"]["status"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"{label}: no parasitics check and inputs in {report_path} ({error})"]
    failures = []
    if report.get("top") != top:
        failures.append(f"{label}: {report_path} is of {report.get('top')}, not {top}")
    if status != "pass":
        failures.append(f"{label}: the parasitics check in {report_path} is {status}, not pass")

    # Compare contents rather than paths, so that a copy of the layout serves as well
    if not Path(layout).is_file():
        failures.append(f"{label}: missing {layout}")
    elif file_sha256(layout) not in inputs.values():
        layouts = ", ".join(sorted(path for path in inputs if path.endswith((".def", ".odb")))) or "no layout"
        failures.append(f"{label}: {layouts} as the run of {report_path} read it differs from the present {layout}")
    return failures


def side_by_side(rows, names):
    """The worst port of each mode and corner, one column for each extraction"""
    header = ["Mode", "Corner", "Port checks"] + [EXTRACTIONS[name][0].upper() + EXTRACTIONS[name][1:] for name in names]
    table = [header]
    for mode, corner, count, worst in rows:
        cells = [mode, corner, str(count)]
        for name in names:
            if name not in worst:
                cells.append("not compared")
                continue
            key, flat_value, model_value = worst[name]
            cells.append(f"{(model_value - flat_value) * 1000:+4.0f} ps at {' '.join(key)}")
        table.append(cells)
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="timing command that takes a Tcl script")
    parser.add_argument("--netlist", required=True, help="netlist of the views, timed on the layout tool's SPEFs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC",
                        help="constraints of a mode, read for the model and the flat netlist alike")
    parser.add_argument("--views", required=True, help="folder of DESIGN_MODE_CORNER.lib and DESIGN_CORNER.spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--model", action="append", default=[], metavar="MODE_CORNER=LIB",
                        help="timing model to check in place of the one in --views")
    parser.add_argument("--extractions", nargs="+", choices=sorted(EXTRACTIONS), default=["layout"],
                        help="wires to time the flat netlist on: the layout tool's SPEFs, sign-off's, or both")
    parser.add_argument("--signoff-netlist", help="netlist that the sign-off command wrote from the routed layout")
    parser.add_argument("--signoff-spef", action="append", default=[], metavar="CORNER=SPEF",
                        help="the sign-off command's SPEF of a corner")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that wrote them")
    parser.add_argument("--signoff-layout", help="routed layout that the sign-off run must have read")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-ps", type=float, default=100.0)
    args = parser.parse_args()
    names = [name for name in EXTRACTIONS if name in args.extractions]
    if "signoff" in names and not (args.signoff_netlist and args.signoff_report and args.signoff_layout):
        parser.error("sign-off's SPEFs need --signoff-netlist, --signoff-report and --signoff-layout")

    # Wrap the model in a top with the netlist's ports, so that the constraints find them
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_name("port_timing.tcl"))
    sdc_files = dict(entry.split("=", 1) for entry in args.sdc)
    models = dict(entry.split("=", 1) for entry in args.model)
    ports = read_ports(args.netlist, args.top)
    bits = port_bits(ports)
    wrapper = work / f"{args.top}_model_top.v"
    write_wrapper(ports, args.top, wrapper)
    print(f"check views: {len(bits)} port bits of {args.top} in {args.netlist}", flush=True)

    # Netlist and SPEFs of each extraction
    failures = []
    flat_inputs = {}
    if "layout" in names:
        flat_inputs["layout"] = (args.netlist, {corner: str(Path(args.views) / f"{args.top}_{corner}.spef")
                                                for corner in args.corners})
    if "signoff" in names:
        signoff_spefs = dict(entry.split("=", 1) for entry in args.signoff_spef)
        flat_inputs["signoff"] = (args.signoff_netlist, {corner: signoff_spefs.get(corner) for corner in args.corners})

        # Fail on an extraction of another layout, or a netlist with other ports than the views'
        print(f"check views: sign-off extraction {args.signoff_report} of {args.signoff_layout}", flush=True)
        failures += check_extraction_run(args.signoff_report, args.signoff_layout, args.top)
        if not Path(args.signoff_netlist).is_file():
            failures.append(f"sign-off extraction: missing {args.signoff_netlist}")
        elif read_ports(args.signoff_netlist, args.top) != ports:
            failures.append(f"sign-off extraction: the ports of {args.signoff_netlist} differ from those of {args.netlist}")

    summary = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            model_lib = models.get(f"{mode}_{corner}", str(Path(args.views) / f"{args.top}_{mode}_{corner}.lib"))
            sdc = sdc_files.get(mode)
            common = {"PORT_TIMING_MODE": mode, "PORT_TIMING_CORNER": corner, "PORT_TIMING_SDC": sdc}

            # Fail on a missing input before timing anything
            missing = [str(name) for name in (model_lib, sdc) if name is None or not Path(name).is_file()]
            for name in names:
                spef = flat_inputs[name][1][corner]
                if spef is None or not Path(spef).is_file():
                    missing.append(f"{EXTRACTIONS[name]} {spef or 'of the corner'}")
            if missing:
                failures += [f"{label}: missing {name}" for name in missing]
                rows.append((mode, corner, "none", {}))
                continue

            # Hold the model's pins to the netlist's ports
            failures += compare_pins(label, bits, model_lib)

            # Time the model in a wrapper with the same constraints
            model_table = work / f"model_{mode}_{corner}.tsv"
            model_table.unlink(missing_ok=True)
            failures += run_session(args.sta, script, f"{label} model timing of {model_lib}",
                                    {**common, "PORT_TIMING_NETLIST": str(wrapper), "PORT_TIMING_TOP": f"{args.top}_model_top",
                                     "PORT_TIMING_MODEL": model_lib, "PORT_TIMING_TABLE": str(model_table)},
                                    work / f"model_{mode}_{corner}.log")
            model, model_failures = read_table(f"{label} model", model_table)
            failures += model_failures

            # Time the routed netlist on each extraction's wires, and compare each port's checks and delays
            worst_of = {}
            for name in names:
                netlist, spefs = flat_inputs[name]
                flat_label = label if name == "layout" else f"{label} sign-off"
                stem = f"flat_{mode}_{corner}" if name == "layout" else f"flat_{name}_{mode}_{corner}"
                flat_table = work / f"{stem}.tsv"
                flat_table.unlink(missing_ok=True)
                failures += run_session(args.sta, script, f"{flat_label} flat timing on {spefs[corner]}",
                                        {**common, "PORT_TIMING_NETLIST": netlist, "PORT_TIMING_TOP": args.top,
                                         "PORT_TIMING_SPEF": spefs[corner], "PORT_TIMING_TABLE": str(flat_table)},
                                        work / f"{stem}.log")
                flat, flat_failures = read_table(f"{flat_label} flat", flat_table)
                failures += flat_failures
                corner_failures, worst = compare(flat_label, flat, model, args.limit_ps / 1000)
                failures += corner_failures
                if worst:
                    key, flat_value, model_value, count = worst
                    worst_of[name] = (key, flat_value, model_value)
                    line = (f"{flat_label}: {count} port checks, worst {' '.join(key)} model {model_value:.3f} "
                            f"flat {flat_value:.3f} ns, off by {(model_value - flat_value) * 1000:+.0f} ps")
                    summary.append(line)
                    print(f"check views: {line}", flush=True)
            rows.append((mode, corner, len(model), worst_of))

    # Report the misses, then the worst port of each mode and corner
    for line in failures:
        print(f"check views: FAIL {line}")
    print("check views: " + ("FAIL" if failures else "PASS") + f", limit {args.limit_ps:.0f} ps")
    for line in summary if names == ["layout"] else side_by_side(rows, names):
        print(f"  {line}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
