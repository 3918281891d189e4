#!/usr/bin/env python3
# Functional ECO cones

import argparse
import collections
import hashlib
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bdhBDH][0-9a-fA-F_xzXZ]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)
BUFFER = re.compile(r"sg13g2_buf_\d+$")
REGISTER = re.compile(r"sg13g2_s?dfr\w*$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*$")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}

# Inputs that may be exchanged without changing the function
SYMMETRIC = {"nand2", "nor2", "and2", "or2", "xor2", "xnor2", "nand3", "nor3", "and3", "or3", "nand4", "nor4",
             "and4", "or4"}


def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[cell][pin] = compile(text.strip(), f"{cell}/{pin}", "eval")
            functions[cell][pin + "#text"] = match.group(1)
    return functions


# Liberty function to an SMT-LIB term
def smt_term(text, operands):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(not {atom()})"
        if token == "(":
            term = either()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operands[token]

    def both():
        terms = [atom()]
        while peek() in ("*", "!", "(") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() == "*":
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, directions):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("//")]
    ports = {}
    widths = {}
    instances = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        word = take()
        if word in ("module", "wire"):
            while take() != ";":
                pass
        elif word in ("input", "output", "inout"):
            width = None
            names = []
            while True:
                item = take()
                if item == ";":
                    break
                if item == "[":
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                elif item != ",":
                    names.append(net_name(item))
            for name in names:
                widths[name] = width
                if width is None:
                    ports[name] = word
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
        elif word == "endmodule":
            break
        elif word == "assign":
            raise SystemExit(f"eco_cones: {path} holds an assign, which this reader does not take")
        else:
            cell = word
            name = net_name(take())
            if take() != "(":
                raise SystemExit(f"eco_cones: cannot read the instance {name} in {path}")
            pins = {}
            while True:
                item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise SystemExit(f"eco_cones: unexpected '{item}' in {name}")
                pin = take()
                take()
                bits = []
                item = take()
                if item == "{":
                    while True:
                        item = take()
                        if item == "}":
                            break
                        if item != ",":
                            bits.append(item)
                    take()
                elif item == ")":
                    bits = []
                else:
                    bits = [item]
                    take()
                if len(bits) == 1 and pin in directions.get(cell, {}):
                    pins[pin] = net_name(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net_name(bit)
            if take() != ";":
                raise SystemExit(f"eco_cones: no ';' after {name}")
            instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports, self.instances = read_netlist(path, directions)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"eco_cones: no LEF for {cell}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell_pins.get(pin, cell_pins.get(base))
                if direction is None:
                    raise SystemExit(f"eco_cones: {cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.values = {}
        self.blooms = {}
        self.depths = {}

    def kind(self, name):
        cell = self.instances[name][0]
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if cell in TIE:
            return "tie"
        if BUFFER.match(cell):
            return "buffer"
        if cell.startswith("sg13g2_"):
            return "gate"
        return "macro"

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items()
                if self.directions[cell].get(pin, self.directions[cell].get(pin.split("[")[0])) != "output"]

    # Leaf of a net through buffers: a port, a constant, or a pin of a cell other than a buffer
    def root(self, net):
        for _ in range(64):
            if re.fullmatch(r"\d+'[bB][01]", net):
                return ("const", net[-1])
            if net in self.ports and self.ports[net] == "input":
                return ("port", net)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net)
            inst, pin = source
            if self.kind(inst) == "buffer":
                net = dict(self.inputs(inst))["A"]
                continue
            if self.kind(inst) == "tie":
                return ("const", TIE[self.instances[inst][0]])
            return ("pin", inst, pin)
        raise SystemExit(f"eco_cones: buffer chain at {net} does not end")

    # Structural hash of a net's fan-in cone, cut at registers, clock gates, macros and ports
    def cone(self, net):
        start = self.root(net)
        if start in self.memo:
            return self.memo[start]
        stack = [start]
        while stack:
            leaf = stack[-1]
            if leaf in self.memo:
                stack.pop()
                continue
            if leaf[0] != "pin" or self.kind(leaf[1]) != "gate":
                self.memo[leaf] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = leaf[1], leaf[2]
            sources = [(name, self.root(source)) for name, source in self.inputs(inst)]
            waiting = [source for _, source in sources if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.instances[inst][0]
            function = re.sub(r"_\d+$", "", cell.replace("sg13g2_", ""))
            terms = [(name, self.memo[source]) for name, source in sources]
            if function in SYMMETRIC:
                terms = sorted(hash_value for _, hash_value in terms)
            else:
                groups = collections.defaultdict(list)
                for name, hash_value in terms:
                    groups[name[0]].append(hash_value)
                terms = sorted((key, sorted(values)) for key, values in groups.items())
            self.memo[leaf] = hashlib.sha1(repr((function, pin, terms)).encode()).hexdigest()
            stack.pop()
        return self.memo[start]

    # Values of a net's cone over biased random patterns at its leaves, the same at equal leaves of both netlists
    def signature(self, net, functions):
        start = self.root(net)
        values = self.values
        stack = [start]
        while stack:
            leaf = stack[-1]
            if leaf in values:
                stack.pop()
                continue
            if leaf[0] == "const":
                values[leaf] = MASK if leaf[1] == "1" else 0
                stack.pop()
                continue
            if leaf[0] != "pin" or self.kind(leaf[1]) != "gate":
                values[leaf] = leaf_pattern(leaf)
                stack.pop()
                continue
            inst, pin = leaf[1], leaf[2]
            sources = [(name, self.root(source)) for name, source in self.inputs(inst)]
            waiting = [source for _, source in sources if source not in values]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.instances[inst][0]
            function = functions.get(cell, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: no function for {cell}/{pin}")
            values[leaf] = eval(function, {}, {name: values[source] for name, source in sources}) & MASK
            stack.pop()
        return values[start]

    # Bloom filter of the leaves that a net's cone reads
    def support(self, net):
        start = self.root(net)
        blooms = self.blooms
        stack = [start]
        while stack:
            leaf = stack[-1]
            if leaf in blooms:
                stack.pop()
                continue
            if leaf[0] == "const":
                blooms[leaf] = 0
                stack.pop()
                continue
            if leaf[0] != "pin" or self.kind(leaf[1]) != "gate":
                digest = hashlib.sha1(repr(leaf).encode()).digest()
                blooms[leaf] = sum(1 << (int.from_bytes(digest[2 * k:2 * k + 2], "big") % 512) for k in range(4))
                stack.pop()
                continue
            sources = [self.root(source) for _, source in self.inputs(leaf[1])]
            waiting = [source for source in sources if source not in blooms]
            if waiting:
                stack.extend(waiting)
                continue
            value = 0
            for source in sources:
                value |= blooms[source]
            blooms[leaf] = value
            stack.pop()
        return blooms[start]

    # SMT-LIB definitions of a net's cone, with leaves named alike in both netlists
    def smt(self, net, functions, prefix, lines, leaves):
        names = {}
        stack = [self.root(net)]
        while stack:
            leaf = stack[-1]
            if leaf in names:
                stack.pop()
                continue
            if leaf[0] == "const":
                names[leaf] = "true" if leaf[1] == "1" else "false"
                stack.pop()
                continue
            if leaf[0] != "pin" or self.kind(leaf[1]) != "gate":
                name = "leaf_" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]
                leaves.add(name)
                names[leaf] = name
                stack.pop()
                continue
            sources = [(pin, self.root(source)) for pin, source in self.inputs(leaf[1])]
            waiting = [source for _, source in sources if source not in names]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.instances[leaf[1]][0]
            term = smt_term(functions[cell][leaf[2] + "#text"], {pin: names[source] for pin, source in sources})
            name = f"{prefix}_{len(lines)}"
            lines.append(f"(define-fun {name} () Bool {term})")
            names[leaf] = name
            stack.pop()
        return names[self.root(net)]

    # Gates on the longest path from a leaf to a net
    def depth(self, net):
        start = self.root(net)
        depths = self.depths
        stack = [start]
        while stack:
            leaf = stack[-1]
            if leaf in depths:
                stack.pop()
                continue
            if leaf[0] != "pin" or self.kind(leaf[1]) != "gate":
                depths[leaf] = 0
                stack.pop()
                continue
            sources = [self.root(source) for _, source in self.inputs(leaf[1])]
            waiting = [source for source in sources if source not in depths]
            if waiting:
                stack.extend(waiting)
                continue
            depths[leaf] = 1 + max(depths[source] for source in sources)
            stack.pop()
        return depths[start]

    def cone_size(self, net):
        seen = set()
        stack = [self.root(net)]
        while stack:
            leaf = stack.pop()
            if leaf in seen or leaf[0] != "pin" or self.kind(leaf[1]) != "gate":
                continue
            seen.add(leaf)
            stack.extend(self.root(source) for _, source in self.inputs(leaf[1]))
        return len(seen)

    def endpoints(self):
        points = {}
        for name in self.instances:
            kind = self.kind(name)
            if kind not in ("register", "clock_gate", "macro"):
                continue
            for pin, net in self.inputs(name):
                if pin == "CLK" or pin.startswith("A_CLK"):
                    continue
                points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


# Patterns in chunks of 64, each chunk with its own chance of a one, so that wide AND and OR terms switch too
BIASES = (1, 1, 1, 1, 2, -2, 3, -3, 5, -5, 5, -5, 7, -7, 1, 1)
WIDTH = 64 * len(BIASES)
MASK = (1 << WIDTH) - 1


def leaf_pattern(leaf):
    import random
    generator = random.Random(hashlib.sha1(repr(leaf).encode()).digest())
    value = 0
    for index, bias in enumerate(BIASES):
        word = generator.getrandbits(64)
        for _ in range(abs(bias) - 1):
            word = word & generator.getrandbits(64) if bias > 0 else word | generator.getrandbits(64)
        value |= word << (64 * index)
    return value


def balanced(value):
    ones = bin(value).count("1")
    return 8 <= ones <= WIDTH - 8


# Prove two cones equal with an SMT solver; True when equal, False when not
def cones_equal(old, old_net, new, new_net, functions):
    import subprocess
    lines = []
    leaves = set()
    left = old.smt(old_net, functions, "released", lines, leaves)
    right = new.smt(new_net, functions, "patched", lines, leaves)
    text = "".join(f"(declare-const {name} Bool)\n" for name in sorted(leaves))
    text += "\n".join(lines) + f"\n(assert (not (= {left} {right})))\n(check-sat)\n"
    answer = subprocess.run(["z3", "-in", "-T:60"], input=text, capture_output=True, text=True).stdout.strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"eco_cones: the solver gave '{answer}' on a cone comparison")
    return answer == "unsat"


def odb_name(name, escaped=True):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--scan-map", nargs="+", required=True, help="PLAIN:SCAN flop masters")
    parser.add_argument("--net-prefix", default="eco_counters_")
    parser.add_argument("--reuse-depth", type=int, default=6, help="deepest released gate that new logic may load")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    print(f"eco_cones: reading {args.released}")
    old = Netlist(args.released, directions)
    print(f"eco_cones: reading {args.patched}")
    new = Netlist(args.patched, directions)
    scan_map = dict(pair.split(":") for pair in args.scan_map)

    # Reuse a released gate only where the routed database's gate of that name gives the same function, because the
    # layout's repairs rebuilt and rewired some synthesized gates and kept their names
    print(f"eco_cones: reading {args.layout}")
    layout = Netlist(args.layout, directions)
    layout_checked = {}

    def in_layout(leaf):
        if leaf[0] != "pin" or old.kind(leaf[1]) != "gate":
            return True
        if leaf in layout_checked:
            return layout_checked[leaf]
        inst, pin = leaf[1], leaf[2]
        same = False
        if inst in layout.instances and pin in layout.instances[inst][1]:
            old_net = old.instances[inst][1][pin]
            layout_net = layout.instances[inst][1][pin]
            value = old.signature(old_net, functions)
            if value != layout.signature(layout_net, functions):
                same = False
            elif balanced(value):
                same = True
            else:
                same = cones_equal(old, old_net, layout, layout_net, functions)
        layout_checked[leaf] = same
        return same

    # Index the released cones by hash
    old_nets = {}
    old_values = {}
    old_rare = {}
    old_root_net = {}
    for net in list(old.driver) + [port for port, direction in old.ports.items() if direction == "input"]:
        leaf = old.root(net)
        if leaf[0] == "undriven":
            continue
        old_nets.setdefault(old.cone(net), leaf)
        old_root_net.setdefault(leaf, net)
        value = old.signature(net, functions)
        if balanced(value):
            old_values.setdefault((value, old.support(net)), leaf)
        else:
            old_rare.setdefault((value, old.support(net)), []).append(net)

    # Compare every endpoint
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = [point for point in old_points if point not in new_points]
    if missing:
        raise SystemExit(f"eco_cones: {len(missing)} released endpoints are gone, such as {missing[0]}")
    changed = []
    proved = 0
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
        elif new.cone(net) != old.cone(old_points[point]):
            if new.signature(net, functions) != old.signature(old_points[point], functions):
                changed.append((point, "changed"))
            elif new.support(net) != old.support(old_points[point]):
                proved += 1
                if not cones_equal(old, old_points[point], new, net, functions):
                    changed.append((point, "changed"))
    print(f"eco_cones: {len(changed)} endpoints differ of {len(new_points)}, {proved} of them compared by the solver")

    # Collect the new logic behind them, reusing every released cone
    new_gates = {}
    new_registers = set()
    reference = {}

    def refer(net, context=""):
        leaf = new.root(net)
        if leaf in reference:
            return reference[leaf]
        if leaf[0] == "const":
            reference[leaf] = ["const", leaf[1]]
            return reference[leaf]
        if leaf[0] == "undriven":
            raise SystemExit(f"eco_cones: {net} is undriven in the patched netlist")
        hash_value = new.cone(net)
        value = new.signature(net, functions)
        source = old_nets.get(hash_value)
        if source is not None and not in_layout(source):
            source = None

        # Copy deep released logic rather than hang new loads on it, so that repair may rebuild the copy. Reusing
        # the ripple carry of a counter's lower half put its upper half 1.3 ns behind the clock at 8 channels.
        if source is not None and source[0] == "pin" and old.kind(source[1]) == "gate" \
                and old.depth(old_root_net[source]) > args.reuse_depth:
            source = None
        if source is None and balanced(value):
            source = old_values.get((value, new.support(net)))
            if source is not None and source[0] == "pin" and old.kind(source[1]) == "gate" \
                    and old.depth(old_root_net[source]) > min(new.depth(net) + 1, args.reuse_depth):
                source = None
            if source is not None and (source[0] != "pin" or old.kind(source[1]) not in ("gate", "register")
                                       or not in_layout(source)):
                source = None
        if source is None and not balanced(value):
            # Prove a rarely switching match before reusing it
            candidates = old_rare.get((value, new.support(net)), [])
            size = new.cone_size(net)
            candidates = sorted(candidates, key=lambda name: (
                -max([len(_prefix(load, context)) for load, _ in old.loads.get(name, [])] or [0]),
                abs(old.cone_size(name) - size)))
            for candidate in candidates[:16]:
                if old.depth(candidate) > min(new.depth(net) + 1, args.reuse_depth):
                    continue
                if in_layout(old.root(candidate)) and cones_equal(old, candidate, new, net, functions):
                    source = old.root(candidate)
                    break
        if source is not None:
            if source[0] == "const":
                reference[leaf] = ["const", source[1]]
            elif source[0] == "port":
                reference[leaf] = ["port", source[1]]
            else:
                reference[leaf] = ["pin", odb_name(source[1]), source[2]]
            return reference[leaf]
        if leaf[0] == "port":
            raise SystemExit(f"eco_cones: the port {leaf[1]} is new")
        inst, pin = leaf[1], leaf[2]
        kind = new.kind(inst)
        if kind == "register":
            if inst in old.instances:
                reference[leaf] = ["pin", odb_name(inst), pin]
                return reference[leaf]
            new_registers.add(inst)
        elif kind != "gate":
            raise SystemExit(f"eco_cones: the {kind} {inst} differs and is not a register or gate")
        else:
            new_gates[inst] = None
        reference[leaf] = ["new", f"{args.net_prefix}{len(reference)}"]
        return reference[leaf]

    stack = []
    for point, status in changed:
        if point[0] == "port":
            stack.append((point[1], point[1]))
        elif status == "new":
            new_registers.add(point[0])
        else:
            stack.append((new_points[point], point[0]))
    for register in list(new_registers):
        stack.extend((net, register) for pin, net in new.inputs(register))
    done = set()
    while stack:
        net, context = stack.pop()
        if net in done:
            continue
        done.add(net)
        target = refer(net, context)
        if target[0] != "new":
            continue
        leaf = new.root(net)
        for pin, source in new.inputs(leaf[1]):
            if pin == "CLK":
                continue
            stack.append((source, context))

    # Write the changes for the layout script
    cells = []
    for inst in sorted(new_gates) + sorted(new_registers):
        cell, pins = new.instances[inst]
        master = cell
        if inst in new_registers:
            if inst in old.instances:
                raise SystemExit(f"eco_cones: {inst} is in both netlists")
            master = scan_map.get(cell)
            if master is None:
                raise SystemExit(f"eco_cones: no scan flop for {cell}")
        sibling = None
        if inst in new_registers:
            clock_leaf = new.root(pins["CLK"])
            siblings = [name for name in old.instances
                        if old.kind(name) == "register" and old.root(old.instances[name][1]["CLK"]) == clock_leaf]
            if not siblings:
                raise SystemExit(f"eco_cones: no released register shares the clock of {inst}")
            sibling = max(siblings, key=lambda name: (len(_prefix(name, inst)), name))
        connections = []
        for pin, net in new.inputs(inst):
            if pin == "CLK":
                continue
            target = refer(net)
            # Take a shared pin such as the reset from the same leaf net as the nearest released register
            if sibling and pin in old.instances[sibling][1] and old.root(old.instances[sibling][1][pin]) == new.root(net):
                target = ["sibling", odb_name(sibling), pin]
            connections.append([pin, target])
        outputs = [[pin, reference[new.root(net)][1]] for pin, net in pins.items()
                   if pin not in dict(new.inputs(inst)) and new.root(net) in reference]
        clock = odb_name(sibling) if sibling else None
        # Keep register names, which the checks pair by, and give new gates names of their own
        name = odb_name(inst) if inst in new_registers else f"{args.net_prefix}gate{inst}"
        cells.append({"name": name, "master": master, "register": inst in new_registers,
                      "inputs": connections, "outputs": outputs, "clock_sibling": clock})
    endpoints = []
    for point, status in changed:
        if status == "new":
            continue
        inst, pin = point
        if inst == "port":
            endpoints.append({"port": pin, "source": refer(pin)})
        else:
            endpoints.append({"inst": odb_name(inst), "pin": pin, "source": refer(new_points[point])})

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.released} and {args.patched}\n")
        out.write("set eco_cells {\n")
        for cell in cells:
            out.write("    {" + tcl_list([cell["name"], cell["master"], int(cell["register"]), cell["clock_sibling"] or "",
                                          [[pin, *target] for pin, target in cell["inputs"]],
                                          cell["outputs"]]) + "}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for point in endpoints:
            if "port" in point:
                out.write("    {" + tcl_list(["port", point["port"], "", point["source"]]) + "}\n")
            else:
                out.write("    {" + tcl_list(["pin", point["inst"], point["pin"], point["source"]]) + "}\n")
        out.write("}\n")

    # Report the endpoints and their cones
    rows = []
    for point, status in changed:
        inst, pin = point
        net = new_points[point] if point in new_points else None
        released = old.cone_size(old_points[point]) if point in old_points else 0
        rows.append({"endpoint": f"{inst}/{pin}" if inst != "port" else pin, "status": status,
                     "released_cone": released, "patched_cone": new.cone_size(net) if net else 0})
    summary = {"endpoints": len(rows), "new_registers": len(new_registers), "new_gates": len(new_gates),
               "reused_nets": sum(1 for target in reference.values() if target[0] != "new"),
               "new_nets": sum(1 for target in reference.values() if target[0] == "new"),
               "released_cells": len(old.instances), "patched_cells": len(new.instances)}
    with open(args.report, "w") as out:
        json.dump({"summary": summary, "endpoints": rows}, out, indent=1)
    for key, value in summary.items():
        print(f"eco_cones: {key} {value}")


def _prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


def tcl_list(items):
    def quote(item):
        if isinstance(item, list):
            return "{" + " ".join(quote(value) for value in item) + "}"
        text = str(item)
        if text == "":
            return "{}"
        if re.search(r"[\s{}\\\[\]$\"]", text):
            return "{" + text + "}"
        return text
    return " ".join(quote(item) for item in items)


if __name__ == "__main__":
    sys.exit(main())
