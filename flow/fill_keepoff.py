"""Wires that metal fill keeps away from: the clock network, the reset trees and each port's path to its register."""

import re

import klayout.db as db

# Cells that end a path: flip-flops, latches and the SRAMs
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")
HALF_WIDTH = 100
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_lef_pins(paths):
    """Pin directions of each cell, and the cells of class BLOCK."""
    pins, blocks = {}, set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pins[words[1]] = words[1], {}
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


def section(text, name):
    found = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if found is None:
        raise ValueError(f"no {name} section in the DEF")
    return [entry for entry in re.split(r"\s;$", found[1], flags=re.M) if entry.strip()]


def read_def(path):
    """Instances' cells, ports' directions, and each net's connections and wire segments."""
    with open(path) as handle:
        text = handle.read()
    masters = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        masters[words[1]] = words[2]
    ports = {}
    for entry in section(text, "PINS"):
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports[entry.split()[1]] = direction[1] if direction else "INPUT"
    nets, segments = {}, {}
    for entry in section(text, "NETS"):
        head, _, routes = entry.partition("+ ROUTED")
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        segments[name] = list(read_segments(routes)) if routes else []
    return masters, ports, nets, segments


def read_segments(routes):
    """Rectangles of one net's routed wires, as (layer, box), each wire at its centre line widened by HALF_WIDTH."""
    for path in re.split(r"\n\s*NEW ", routes):
        words = re.findall(r"\([^)]*\)|RECT|\S+", path)
        if not words:
            continue
        layer, last = words[0], None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "RECT" and last and index + 1 < len(words):
                left, bottom, right, top = (int(value) for value in words[index + 1][1:-1].split())
                yield layer, db.Box(last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)
                index += 2
                continue
            if word.startswith("("):
                values = word[1:-1].split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    yield layer, db.Box(min(x, last[0]) - HALF_WIDTH, min(y, last[1]) - HALF_WIDTH,
                                        max(x, last[0]) + HALF_WIDTH, max(y, last[1]) + HALF_WIDTH)
                last = (x, y)
            index += 1


def protected_nets(masters, ports, nets, pins, blocks, clocks, quiet, resets=()):
    """Nets of each path from an input port to its first register and from the last register to an output port, apart
    from them the whole clock network, and the trees of the reset ports. Ports in quiet are left out of the paths."""
    sinks, drivers, pin_net, port_net = {}, {}, {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                continue
            pin_net[(instance, pin)] = net
            direction = pins.get(masters.get(instance, ""), {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction == "INPUT":
                sinks.setdefault(net, []).append(instance)
    missing = [port for port in (*clocks, *resets) if port not in port_net]
    if missing:
        raise ValueError(f"no net on port {missing[0]}")

    def ends(instance):
        master = masters.get(instance, "")
        return master in blocks or SEQUENTIAL.match(master) is not None

    def nets_of(instance, direction, only=None):
        for pin, way in pins.get(masters[instance], {}).items():
            if way == direction and (only is None or pin == only) and (instance, pin) in pin_net:
                yield pin_net[(instance, pin)]

    chosen, registers, clock_network = set(), set(), set()
    skipped = set(clocks) | set(quiet)

    # Follow each input forward and each output backward through every cell that is not a register
    forward = [port_net[port] for port, way in ports.items() if way == "INPUT" and port in port_net and port not in skipped]
    while forward:
        net = forward.pop()
        if net in chosen:
            continue
        chosen.add(net)
        for instance in sinks.get(net, []):
            if ends(instance):
                registers.add(instance)
            else:
                forward.extend(nets_of(instance, "OUTPUT"))
    backward = [port_net[port] for port, way in ports.items() if way == "OUTPUT" and port in port_net and port not in skipped]
    visited = set()
    while backward:
        net = backward.pop()
        if net in visited:
            continue
        visited.add(net)
        chosen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if ends(driver[0]):
            registers.add(driver[0])
        else:
            backward.extend(nets_of(driver[0], "INPUT"))

    # Follow each clock forward to the registers and SRAMs, through buffers and the clock pins of clock gates
    clock_nets, reached = [port_net[clock] for clock in clocks], set()
    while clock_nets:
        net = clock_nets.pop()
        if net in reached:
            continue
        reached.add(net)
        clock_network.add(net)
        for instance in sinks.get(net, []):
            if ends(instance):
                continue
            if "CLK" in pins[masters[instance]] and pin_net.get((instance, "CLK")) != net:
                continue
            clock_nets.extend(nets_of(instance, "OUTPUT"))

    # Follow each reset forward to the registers, through every cell that is not a register
    reset_tree = set()
    reset_nets = [port_net[port] for port in resets]
    while reset_nets:
        net = reset_nets.pop()
        if net in reset_tree:
            continue
        reset_tree.add(net)
        for instance in sinks.get(net, []):
            if not ends(instance):
                reset_nets.extend(nets_of(instance, "OUTPUT"))
    return chosen - clock_network, clock_network, reset_tree - clock_network - chosen, registers


def keep_off_regions(def_path, lef_paths, clocks, quiet, resets=()):
    """The wires of the port paths, of the clock network and of the reset trees on each metal layer, with counts of
    their nets."""
    pins, blocks = read_lef_pins(lef_paths)
    masters, ports, nets, segments = read_def(def_path)
    paths, clock_network, reset_tree, registers = protected_nets(masters, ports, nets, pins, blocks, clocks, quiet, resets)
    found = []
    for chosen in (paths, clock_network, reset_tree):
        regions = {layer: db.Region() for layer in METALS}
        for net in chosen:
            for layer, box in segments[net]:
                if layer in regions:
                    regions[layer].insert(box)
        for region in regions.values():
            region.merge()
        found.append(regions)
    return (*found, (len(paths), len(clock_network), len(reset_tree), len(registers)))
