#!/usr/bin/env python3
"""Scan shift bench"""

import argparse
import fnmatch
import json
import os
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\.,;\[\]:={}#]")
CLOCK_GATE_OUTPUT = "GCLK"


def progress(message):
    print(f"scan: {message}", flush=True)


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


def strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_cells(path):
    """Read each kit cell's pin directions and, for one-input cells made of buf and not, its polarity."""
    cells = {}
    text = strip_comments(open(path).read())
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        name, _, body = match.groups()
        body = re.sub(r"specify.*?endspecify", " ", body, flags=re.S)
        inputs, outputs = [], []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            pins = [pin.strip() for pin in names.split(",") if pin.strip()]
            (inputs if direction == "input" else outputs).extend(pins)
        gates = re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(", body, re.M)
        gates = [gate for gate in gates if gate not in ("input", "output", "wire", "reg", "module")]
        polarity = None
        if len(inputs) == 1 and len(outputs) == 1 and gates and all(gate in ("buf", "not") for gate in gates):
            polarity = gates.count("not") % 2
        cells[name] = {"inputs": inputs, "outputs": outputs, "polarity": polarity}
    return cells


def net_name(tokens, position):
    """Read one net reference at position; return its name (None for a constant) and the next position."""
    token = tokens[position]
    if re.match(r"\d+'", token) or token.isdigit():
        return None, position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:close]) + "]"
        position = close + 1
    return name, position


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"scan: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    tokens = TOKEN.findall(text[start.end():end])
    ports = {}
    instances = {}
    assigns = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        statement_end = tokens.index(";", position)
        words = tokens[position:statement_end]
        position = statement_end + 1
        head = words[0]
        if head in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0] == "[":
                close = names.index("]")
                msb, lsb = int(names[1]), int(names[3])
                width = abs(msb - lsb) + 1
                names = names[close + 1:]
            for name in names:
                if name != ",":
                    ports[name.lstrip("\\")] = {"direction": head, "width": width}
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            target, after = net_name(words, 1)
            source, _ = net_name(words, after + 1)
            assigns.append((target, source))
        else:
            cell = head
            instance = words[1].lstrip("\\")
            pins = {}
            index = 2
            while index < len(words):
                if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                    pin = words[index + 1]
                    close = index + 3
                    depth = 1
                    while depth:
                        if words[close] == "(":
                            depth += 1
                        elif words[close] == ")":
                            depth -= 1
                        close += 1
                    inner = words[index + 3:close - 1]
                    if inner and inner[0] != "{":
                        pins[pin] = net_name(inner, 0)[0]
                    index = close
                else:
                    index += 1
            instances[instance] = {"cell": cell, "pins": pins}
    return ports, instances, assigns


class Netlist:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for target, source in assigns:
            if source is not None:
                self.alias[target] = source
        for name, port in ports.items():
            bits = [name] if port["width"] == 1 else [f"{name}[{bit}]" for bit in range(port["width"])]
            for bit in bits:
                if port["direction"] == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        for name, instance in instances.items():
            cell = cells.get(instance["cell"], {"inputs": [], "outputs": []})
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def cell(self, instance):
        return self.cells.get(self.instances[instance]["cell"], {"inputs": [], "outputs": [], "polarity": None})

    def net_of(self, instance, pin):
        net = self.instances[instance]["pins"].get(pin)
        return None if net is None else self.resolve(net)

    def successors(self, net, polarity):
        """Follow a net forward through buffers and inverters; return the SCD pins and output ports it reaches."""
        reached = []
        pending = [(net, polarity, [])]
        seen = set()
        while pending:
            net, polarity, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    reached.append(("port", pin, polarity, path))
                    continue
                cell = self.cell(instance)
                if pin == "SCD":
                    reached.append((instance, pin, polarity, path))
                elif cell["polarity"] is not None:
                    output = self.net_of(instance, cell["outputs"][0])
                    if output is not None:
                        pending.append((output, polarity ^ cell["polarity"], path + [instance]))
        return reached

    def clock_root(self, instance):
        """Follow a flop's clock back through buffers, inverters and clock gates to a port."""
        net = self.net_of(instance, "CLK")
        polarity = 0
        for _ in range(64):
            if net is None:
                return None, polarity
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                return None, polarity
            if source == "port":
                return pin, polarity
            cell = self.cell(source)
            if cell["polarity"] is not None:
                polarity ^= cell["polarity"]
                net = self.net_of(source, cell["inputs"][0])
            elif pin == CLOCK_GATE_OUTPUT:
                net = self.net_of(source, "CLK")
            else:
                return None, polarity
        return None, polarity


def trace_chain(netlist, index, scan_flops, owner):
    """Trace scan_in[index] to scan_out[index], returning the flops, the polarity, the cells between and the faults."""
    flops = []
    faults = []
    net = netlist.resolve(f"scan_in[{index}]")
    polarity = 0
    inserted = []
    while True:
        reached = netlist.successors(net, polarity)
        steps = [entry for entry in reached if entry[0] != "port" and entry[0] in scan_flops]
        ends = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out[")]
        last = flops[-1] if flops else f"scan_in[{index}]"
        if len(steps) + len(ends) > 1:
            names = [entry[0] if entry[0] != "port" else entry[1] for entry in steps + ends]
            faults.append(f"{last} reaches {len(names)} chain inputs: {' '.join(names[:4])}")
            break
        if not steps and not ends:
            faults.append(f"{last} reaches no scan flop and no scan_out through buffers")
            break
        instance, _, polarity, path = (steps + ends)[0]
        inserted += path
        if instance == "port":
            if ends[0][1] != f"scan_out[{index}]":
                faults.append(f"{last} ends on {ends[0][1]}")
            break
        if instance in owner:
            faults.append(f"{instance} is already on chain {owner[instance]}")
            break
        owner[instance] = index
        flops.append(instance)
        net = netlist.net_of(instance, "Q")
        if net is None:
            faults.append(f"{instance} has no Q net")
            break
    return flops, polarity, inserted, faults


def write_bench(path, top, ports, chains, clocks, held, cycles, period_ns):
    """Write a bench that shifts its own pattern into each chain and checks each scan_out once the chain is full."""
    count = len(chains)
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real HALF_PERIOD = {period_ns / 2};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain['flops'])) for chain in chains)}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain['polarity']) for chain in chains)}}};")
    lines.append(f"  localparam int DOMAIN [CHAINS] = '{{{', '.join(str(chain['domain']) for chain in chains)}}};")
    lines.append("")

    lines.append("  // Ports")
    for name, port in ports.items():
        width = "" if port["width"] == 1 else f"[{port['width'] - 1}:0] "
        lines.append(f"  logic {width}{name};")
    lines.append("")
    lines.append("  // Design")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    clock_ports = list(dict.fromkeys(clock["port"] for clock in clocks))
    lines.append("  // Held inputs")
    lines.append("  initial begin")
    for name, port in ports.items():
        if port["direction"] != "input" or name in clock_ports or name == "scan_in":
            continue
        value = held.get(name, 0)
        lines.append(f"    {name} = '{value};")
    lines.append("    scan_in = '0;")
    lines.append("  end")
    lines.append("")

    lines.append("  // Clocks at the shift period")
    lines.append("  // Each clock after the first starts a quarter period later, so that a chain crossing from one clock to a later one loses a bit.")
    for number, port in enumerate(clock_ports):
        lines.append("  initial begin")
        lines.append(f"    {port} = 0;")
        lines.append(f"    #(HALF_PERIOD * {1 + number * 0.5});")
        lines.append(f"    forever #(HALF_PERIOD) {port} = ~{port};")
        lines.append("  end")
    lines.append("")

    lines.append("  // Pattern, different for each chain")
    lines.append("  function automatic logic pattern(int chain, int cycle);")
    lines.append("    logic [31:0] value;")
    lines.append("    value = cycle * 32'h9e3779b1 + (chain + 1) * 32'h85ebca6b;")
    lines.append("    value = value ^ (value >> 16);")
    lines.append("    value = value * 32'h7feb352d;")
    lines.append("    value = value ^ (value >> 15);")
    lines.append("    value = value * 32'h846ca68b;")
    lines.append("    value = value ^ (value >> 16);")
    lines.append("    return value[0];")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  int cycle [" + str(len(clocks)) + "];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("")
    lines.append("  // Check each scan_out, then drive each scan_in, on the edge away from capture")
    lines.append("  task automatic shift(input int domain);")
    lines.append("    logic expected;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (DOMAIN[chain] == domain && cycle[domain] < CYCLES) begin")
    lines.append("        if (cycle[domain] >= LENGTH[chain]) begin")
    lines.append("          expected = pattern(chain, cycle[domain] - LENGTH[chain]) ^ INVERTED[chain];")
    lines.append("          checked[chain]++;")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            errors[chain]++;")
    lines.append("            if (errors[chain] <= 4)")
    lines.append("              $display(\"scan: chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle[domain], scan_out[chain], expected);")
    lines.append("          end")
    lines.append("        end")
    lines.append("        scan_in[chain] = pattern(chain, cycle[domain]);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (cycle[domain] < CYCLES)")
    lines.append("      cycle[domain]++;")
    lines.append("    if (domain == 0 && cycle[0] % 256 == 0)")
    lines.append("      $display(\"scan: cycle %0d of %0d\", cycle[0], CYCLES);")
    lines.append("  endtask")
    lines.append("")
    for number, clock in enumerate(clocks):
        edge = "posedge" if clock["polarity"] else "negedge"
        lines.append(f"  always @({edge} {clock['port']}) shift({number});")
    lines.append("")

    done = " && ".join(f"cycle[{number}] >= CYCLES" for number in range(len(clocks)))
    lines.append("  // Report each chain")
    lines.append("  initial begin")
    lines.append("    int failed;")
    lines.append("    failed = 0;")
    lines.append(f"    $display(\"scan: %0d chains, %0d cycles at %0.1f ns\", CHAINS, CYCLES, 2 * HALF_PERIOD);")
    lines.append(f"    wait ({done});")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"scan: chain %0d length %0d, %0d bits checked, %0d wrong or unknown: %s\", chain, LENGTH[chain],")
    lines.append("               checked[chain], errors[chain], errors[chain] == 0 && checked[chain] > 0 ? \"pass\" : \"FAIL\");")
    lines.append("      if (errors[chain] != 0 || checked[chain] == 0)")
    lines.append("        failed++;")
    lines.append("    end")
    lines.append("    if (failed != 0) begin")
    lines.append("      $display(\"scan: %0d chains failed\", failed);")
    lines.append("      $display(\"SCAN FAIL\");")
    lines.append("      $fatal(1, \"scan shift failed\");")
    lines.append("    end")
    lines.append("    $display(\"SCAN PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Stop a hung run")
    lines.append("  initial begin")
    lines.append(f"    #(2 * HALF_PERIOD * (CYCLES + 16) * 2);")
    lines.append("    $display(\"scan: watchdog expired\");")
    lines.append("    $display(\"SCAN FAIL\");")
    lines.append("    $fatal(1, \"scan shift hung\");")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"])
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"))
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--period-ns", type=float, default=40.0)
    args = parser.parse_args()

    started = time.time()
    design = json.load(open(args.design))
    settings = read_settings(args.settings)
    top = design["top"]
    chain_count = int(settings["SCAN_CHAINS"])
    scan_enable = settings["SCAN_ENABLE_PORT"]
    test_mode = settings["TEST_MODE_PORT"]
    sync_pattern = settings["SCAN_SYNC_FIRST_STAGE"]
    faults = []

    # Read the cells and the netlist
    progress(f"reading {args.cells}")
    cells = read_cells(args.cells)
    progress(f"reading {args.netlist}")
    ports, instances, assigns = read_netlist(args.netlist, top)
    netlist = Netlist(ports, instances, assigns, cells)
    progress(f"{len(instances)} instances, {len(netlist.driver)} driven nets")

    # Sort the registers
    scan_flops = set()
    plain_flops = []
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        if cell is None:
            continue
        if "SCD" in cell["inputs"] and "SCE" in cell["inputs"] and "Q" in cell["outputs"]:
            scan_flops.add(name)
        elif "CLK" in cell["inputs"] and CLOCK_GATE_OUTPUT not in cell["outputs"] and "Q" in cell["outputs"]:
            plain_flops.append(name)
    progress(f"{len(scan_flops)} scan flops, {len(plain_flops)} registers without scan")
    if plain_flops:
        faults.append(f"{len(plain_flops)} registers without scan, first {plain_flops[0]}")

    # Check the scan ports
    for port in ("scan_in", "scan_out"):
        width = ports.get(port, {"width": 0})["width"]
        if width != chain_count:
            faults.append(f"{port} has {width} bits, the settings give {chain_count} chains")

    # Trace each chain
    owner = {}
    chains = []
    domains = []
    for index in range(min(chain_count, ports.get("scan_in", {"width": 0})["width"])):
        flops, polarity, inserted, chain_faults = trace_chain(netlist, index, scan_flops, owner)
        roots = sorted({netlist.clock_root(flop) for flop in flops}, key=str)
        if len(roots) > 1:
            chain_faults.append("mixes clocks " + ", ".join(f"{'inverted ' if edge else ''}{port}" for port, edge in roots))
        if any(port is None for port, _ in roots):
            chain_faults.append("has a flop whose clock leads to no port")
        if not flops:
            chain_faults.append("has length 0")
        if flops and fnmatch.fnmatch(flops[-1], sync_pattern):
            chain_faults.append(f"ends on a synchronizer's first stage ({flops[-1]})")
        root = roots[0] if roots else (None, 0)
        if root[0] is not None and root not in domains:
            domains.append(root)
        chain = {
            "flops": flops,
            "polarity": polarity,
            "domain": domains.index(root) if root in domains else 0,
            "clock": root,
        }
        chains.append(chain)
        clock = ("inverted " if root[1] else "") + str(root[0])
        inverters = sum(netlist.cell(name)["polarity"] for name in inserted)
        inversion = "inverting" if polarity else "non-inverting"
        progress(f"chain {index} on {clock}: {len(flops)} flops, {len(inserted)} buffer cells between them ({inverters} inverters), {inversion}")
        for fault in chain_faults:
            progress(f"chain {index} {fault}")
            faults.append(f"chain {index} {fault}")

    # Check that every scan flop is on a chain
    missing = sorted(scan_flops - set(owner))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
        for name in missing[:8]:
            progress(f"off every chain: {name}")
    progress(f"{len(owner)} of {len(scan_flops)} scan flops on {len(chains)} chains")

    # Remove an earlier bench, so that a broken netlist leaves none to run
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    file_list = os.path.join(args.out, "files.f")
    for path in (bench, file_list):
        if os.path.exists(path):
            os.remove(path)

    if faults:
        for fault in faults:
            progress(f"fault: {fault}")
        print("SCAN FAIL", flush=True)
        return 1

    # Write the bench and its file list
    os.makedirs(args.out, exist_ok=True)
    held = {scan_enable: 1, test_mode: 1}
    for reset in [design["reset"]] + (design.get("more_resets") or []):
        held[reset["port"]] = 1 if reset["active"] == "low" else 0
    clocks = [{"port": port, "polarity": edge} for port, edge in domains]
    cycles = max(len(chain["flops"]) for chain in chains) + args.extra_cycles
    write_bench(bench, top, ports, chains, clocks, held, cycles, args.period_ns)
    with open(file_list, "w") as files:
        files.write(f"{bench}\n{args.netlist}\n")
    held_text = ", ".join(f"{name} = {value}" for name, value in held.items())
    progress(f"wrote {bench} for {cycles} cycles with {held_text}")
    progress(f"traced in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
