#!/usr/bin/env python3
"""Netlist difference for a functional ECO."""

import argparse
import ast
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
MASTER_CLASS = re.compile(r"^([A-Za-z0-9]+?)x(\d+(p\d+)?f?|p\d+)_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PIN_WORD = re.compile(r"word\['([^']+)'\]")
START = time.time()


def progress(text):
    print(f"netlist_diff: {time.time() - START:6.1f} s  {text}", flush=True)


def unescaped(name):
    return name[1:] if name.startswith("\\") else name


def master_class(master):
    match = MASTER_CLASS.match(master)
    return match.group(1) if match else master


def kind(master):
    name = master_class(master)
    if name.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "state"
    if name.startswith("fakeram"):
        return "macro"
    if name in ("TIEHI", "TIELO"):
        return "constant"
    if name in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    return "gate"


# Pin directions from the platform LEFs

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Netlist reader

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}


def read_bit(tokens, position):
    name = tokens[position]
    position += 1
    if name.startswith("\\"):
        return name, position
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        return f"{name}[{tokens[position + 1]}]", position + 3
    return name, position


def read_expression(tokens, position, widths):
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position, widths)
            bits += part
        return bits, position + 1
    if "'" in tokens[position]:
        width, value = tokens[position].split("'")
        digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        return [f"const{bit}" for bit in digits.zfill(int(width))[-int(width):]], position + 1
    name = tokens[position]
    if name in widths and not (position + 1 < len(tokens) and tokens[position + 1] == "["):
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 1
    bit, position = read_bit(tokens, position)
    return [bit], position


def read_netlist(path, directions):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"netlist_diff: FAIL, {path} holds {len(modules)} modules, a flat netlist is expected")
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    widths = {}
    position = tokens.index(";") + 1
    while position < len(tokens):
        if tokens[position] == "endmodule":
            break
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = statement[1:]
            bus = None
            if names and names[0] == "[":
                bus = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if bus:
                    widths[name] = bus
                if keyword != "wire":
                    if bus:
                        step = -1 if bus[0] >= bus[1] else 1
                        for index in range(bus[0], bus[1] + step, step):
                            netlist.ports[f"{name}[{index}]"] = keyword
                    else:
                        netlist.ports[name] = keyword
        elif keyword == "assign":
            sys.exit(f"netlist_diff: FAIL, assign statements in {path} are not handled")
        else:
            master = keyword
            name, after = read_bit(statement, 1)
            name = unescaped(name)
            pins = {}
            index = after + 1
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        index += 4
                        continue
                    bits, index = read_expression(statement, index + 3, widths)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{offset}]"] = bit
                    index += 1
                else:
                    index += 1
            if master not in directions:
                sys.exit(f"netlist_diff: FAIL, no LEF direction for master {master}")
            netlist.instances[name] = (master, {pin: unescaped(net) for pin, net in pins.items()})
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            direction = directions[master].get(pin.split("[")[0]) or directions[master].get(pin)
            if direction is None:
                sys.exit(f"netlist_diff: FAIL, no direction for {master}.{pin}")
            if direction == "output":
                if net in netlist.drivers:
                    sys.exit(f"netlist_diff: FAIL, net {net} has several drivers in {path}")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


# Registers

def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def sinks(netlist, anonymous):
    """Return the net of every point whose cone is compared, keyed so that both netlists name it alike."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        category = kind(master)
        if category not in ("state", "macro"):
            continue
        identity = anonymous.get(name, register_key(name)) if category == "state" else name
        for pin, net in pins.items():
            if (name, pin) in netlist.loads.get(net, ()):
                found[(category, identity, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port, "")] = port
    return found


def new_support(netlist, anonymous, new_registers):
    """Return the nets whose cone reaches a register that the start netlist lacks."""
    reaching = {}
    for start in list(netlist.drivers):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reaching:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                reaching[net] = False
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            category = kind(master)
            if category == "state":
                reaching[net] = anonymous.get(name, register_key(name)) in new_registers
                stack.pop()
                continue
            if category != "gate" and category != "buffer":
                reaching[net] = False
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in pins.items() if input_pin != pin
                      and (name, input_pin) in netlist.loads.get(input_net, ())]
            missing = [input_net for input_net in inputs if input_net not in reaching]
            if missing:
                stack.extend(missing)
                continue
            reaching[net] = any(reaching[input_net] for input_net in inputs)
            stack.pop()
    return {net for net, value in reaching.items() if value}


def match_anonymous(old, new, functions):
    """Pair unnamed registers (Yosys left no name) by clock and data cone, each computed with them as placeholders."""
    def unnamed(netlist):
        return [name for name, (master, _) in netlist.instances.items()
                if kind(master) == "state" and re.fullmatch(r"_\d+_", name)]

    old_names = unnamed(old)
    new_names = unnamed(new)
    placeholder_old = {name: "anonymous" for name in old_names}
    placeholder_new = {name: "anonymous" for name in new_names}
    simulator = Simulator(functions)
    old_hashes = simulator.hash_nets(old, placeholder_old)
    new_hashes = simulator.hash_nets(new, placeholder_new)

    def signature(netlist, hashes, name):
        pins = netlist.instances[name][1]
        return tuple(sorted((pin, hashes.get(net)) for pin, net in pins.items() if pin in ("D", "CLK")))

    by_signature = {}
    for name in old_names:
        by_signature.setdefault(signature(old, old_hashes, name), []).append(name)
    old_map = {}
    new_map = {}
    for name in old_names:
        old_map[name] = f"anonymous {name}"
    for name in new_names:
        candidates = by_signature.get(signature(new, new_hashes, name), [])
        if len(candidates) == 1:
            new_map[name] = f"anonymous {candidates[0]}"
        else:
            new_map[name] = f"anonymous new {name}"
    return old_map, new_map


# Cell functions from Liberty

def read_functions(liberty_files):
    """Return, for each combinational master, its output pins' functions as Python expressions on input words."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"word['\1']", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# Simulation signatures

SEGMENTS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (6, 0), (6, 1), (8, 0), (8, 1), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1))
SEGMENT_BITS = 1024
WIDTH = SEGMENT_BITS * len(SEGMENTS)
MASK = (1 << WIDTH) - 1


def stimulus(identity):
    """Random word of one leaf, seeded by its name, in segments biased towards 0 and towards 1."""
    generator = random.Random(hashlib.sha256(repr(identity).encode()).digest())
    word = 0
    for index, (terms, invert) in enumerate(SEGMENTS):
        part = (1 << SEGMENT_BITS) - 1
        for _ in range(terms):
            part &= generator.getrandbits(SEGMENT_BITS)
        if invert:
            part ^= (1 << SEGMENT_BITS) - 1
        word |= part << (index * SEGMENT_BITS)
    return word


class Simulator:
    """Give every net a signature: its value under the same random words at the same leaves in both netlists."""

    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}
        self.leaves = {}

    def leaf(self, identity):
        found = self.leaves.get(identity)
        if found is None:
            found = stimulus(identity)
            self.leaves[identity] = found
        return found

    def evaluate(self, master, pin, word):
        key = (master, pin)
        code = self.compiled.get(key)
        if code is None:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"netlist_diff: FAIL, no Liberty function for {master}.{pin}")
            code = compile(expression, f"{master}.{pin}", "eval")
            self.compiled[key] = code
        return eval(code, {}, {"word": word}) & MASK

    def hash_nets(self, netlist, anonymous):
        values = {}
        for net in netlist.ports:
            if netlist.ports[net] == "input":
                values[net] = self.leaf(("port", net))
        values["const0"] = 0
        values["const1"] = MASK
        stack = []
        for net in list(netlist.drivers) + list(netlist.loads):
            if net in values:
                continue
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    values[current] = self.leaf(("undriven", current))
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = netlist.instances[name]
                category = kind(master)
                if category == "state":
                    values[current] = self.leaf(("state", anonymous.get(name, register_key(name)), pin))
                    stack.pop()
                    continue
                if category == "macro":
                    values[current] = self.leaf(("macro", name, pin))
                    stack.pop()
                    continue
                if category == "constant":
                    values[current] = MASK if master_class(master) == "TIEHI" else 0
                    stack.pop()
                    continue
                inputs = [(input_pin, net) for input_pin, net in pins.items() if input_pin != pin
                          and (name, input_pin) in netlist.loads.get(net, ())]
                missing = [net for _, net in inputs if net not in values]
                if missing:
                    if len(stack) > 4 * len(netlist.instances):
                        sys.exit(f"netlist_diff: FAIL, combinational loop through {name}")
                    stack.extend(missing)
                    continue
                values[current] = self.evaluate(master, pin, {input_pin: values[net] for input_pin, net in inputs})
                stack.pop()
        return values


# Proof of equal nets

class Prover:
    """Prove pairs of nets equal over the leaves that both netlists share, by a miter of their cones."""

    def __init__(self, old, new, old_anonymous, new_anonymous, functions, work, conflicts, timeout):
        self.sides = {"s": (old, old_anonymous), "p": (new, new_anonymous)}
        self.functions = functions
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.conflicts = conflicts
        self.timeout = timeout
        self.results = {}
        self.counterexamples = {}
        self.rounds = 0
        self.sweep = True
        for stale in self.work.glob("miter_*"):
            stale.unlink()

    def leaf_of(self, side, net):
        """Return the leaf identity of a net, or None for a net that a gate drives."""
        netlist, anonymous = self.sides[side]
        if netlist.ports.get(net) == "input":
            return ("port", net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        category = kind(netlist.instances[name][0])
        if category == "state":
            return ("state", anonymous.get(name, register_key(name)), pin)
        if category == "macro":
            return ("macro", name, pin)
        return None

    def cone(self, side, net, names, backend):
        """Build the cone of one net in a backend, each net once, and return the backend's node of its top."""
        netlist, _ = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                names[(side, current)] = backend.constant(int(current[-1]))
                stack.pop()
                continue
            identity = self.leaf_of(side, current)
            if identity is not None:
                names[(side, current)] = backend.leaf(identity)
                stack.pop()
                continue
            name, pin = netlist.drivers[current]
            master, pins = netlist.instances[name]
            if kind(master) == "constant":
                names[(side, current)] = backend.constant(1 if master_class(master) == "TIEHI" else 0)
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin != pin
                      and (name, input_pin) in netlist.loads.get(input_net, ())}
            missing = [input_net for input_net in inputs.values() if (side, input_net) not in names]
            if missing:
                if len(stack) > 4 * len(netlist.instances):
                    sys.exit(f"netlist_diff: FAIL, combinational loop through {name}")
                stack.extend(missing)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"netlist_diff: FAIL, no Liberty function for {master}.{pin}")
            for used in PIN_WORD.findall(expression):
                if used not in inputs:
                    sys.exit(f"netlist_diff: FAIL, input {name}.{used} is not connected")
            operands = {input_pin: names[(side, input_net)] for input_pin, input_net in inputs.items()}
            names[(side, current)] = backend.gate(f"{side}_{len(names)}", expression, operands)
            stack.pop()
        return names[(side, net)]

    def prove(self, pairs, label):
        """Return, for each (patched net, start net) pair, "proved", "refuted" or "undecided"."""
        pending = [pair for pair in dict.fromkeys(pairs) if pair not in self.results]
        if not pending:
            return {pair: self.results[pair] for pair in pairs}
        self.rounds += 1
        stem = self.work / f"miter_{self.rounds}"

        # Sweep one miter of every pair with ABC, which ties each output it proves to 0
        graph = AndGraph()
        names = {}
        for patched, start in pending:
            graph.outputs.append(graph.xor(self.cone("p", patched, names, graph), self.cone("s", start, names, graph)))
        graph.write(f"{stem}.aig", label)
        status = ["undecided"] * len(pending)
        if self.sweep:
            run(["yosys-abc", "-c", f"&r {stem}.aig; &ps; &fraig -x -C {self.conflicts}; &ps; &w {stem}.swept.aig"],
                log=f"{stem}.abc.log")
            swept = aiger_outputs(f"{stem}.swept.aig")
            if len(swept) != len(pending):
                sys.exit(f"netlist_diff: FAIL, ABC kept {len(swept)} of the {len(pending)} miter outputs")
            status = ["proved" if literal == 0 else "undecided" for literal in swept]
        swept_count = status.count("proved")

        # Prove each output that the sweep left with Yosys, on a miter of those pairs alone
        remaining = [index for index in range(len(pending)) if status[index] != "proved"]
        leaves = {}
        if remaining:
            text = VerilogMiter(leaves)
            names = {}
            for index in remaining:
                patched, start = pending[index]
                text.output(f"x_{index}", self.cone("p", patched, names, text), self.cone("s", start, names, text))
            text.write(f"{stem}.v", label)
            commands = [f"read_verilog {stem}.v", "hierarchy -top miter", "proc", "opt_clean"]
            for index in remaining:
                commands.append(f"tee -q -o {stem}.sat_{index}.log sat -prove x_{index} 0 -timeout {self.timeout} "
                                f"-show-inputs w:x_{index} %ci*")
            run(["yosys", "-q", "-l", f"{stem}.sat.log", "-p", "; ".join(commands)])
            identities = {name: identity for identity, name in leaves.items()}
            for index in remaining:
                log = Path(f"{stem}.sat_{index}.log")
                result = log.read_text() if log.exists() else ""
                if "SAT proof finished - no model found: SUCCESS!" in result:
                    status[index] = "proved"
                elif "SAT proof finished - model found: FAIL!" in result:
                    status[index] = "refuted"
                    values = re.findall(r"^\s+\\(leaf_\d+)\s+\S+\s+\S+\s+([01])\s*$", result, flags=re.M)
                    self.counterexamples[pending[index]] = {
                        " ".join(str(part) for part in identities[name]): int(value) for name, value in values}
        for index, pair in enumerate(pending):
            self.results[pair] = status[index]
        progress(f"proof {self.rounds} ({label}): {len(pending)} pairs, {len(graph.inputs)} leaves, "
                 f"{len(graph.ands)} and nodes, {status.count('proved')} proved ({swept_count} by the ABC sweep), "
                 f"{status.count('refuted')} refuted, {status.count('undecided')} undecided")
        return {pair: self.results[pair] for pair in pairs}


class AndGraph:
    """And-inverter graph of a miter, with structural hashing, written as binary AIGER."""

    def __init__(self):
        self.inputs = []
        self.input_literals = {}
        self.ands = []
        self.table = {}
        self.outputs = []
        self.nodes = [None]
        self.parsed = {}

    def constant(self, bit):
        return bit

    def leaf(self, identity):
        literal = self.input_literals.get(identity)
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(("input", len(self.inputs)))
            self.inputs.append(identity)
            self.input_literals[identity] = literal
        return literal

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        literal = self.table.get((first, second))
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(("and", len(self.ands)))
            self.ands.append((first, second))
            self.table[(first, second)] = literal
        return literal

    def xor(self, first, second):
        return self.conjunction(self.conjunction(first, second ^ 1) ^ 1, self.conjunction(first ^ 1, second) ^ 1) ^ 1

    def gate(self, name, expression, operands):
        tree = self.parsed.get(expression)
        if tree is None:
            tree = ast.parse(expression, mode="eval").body
            self.parsed[expression] = tree

        def value(node):
            if isinstance(node, ast.BinOp):
                left, right = value(node.left), value(node.right)
                if isinstance(node.op, ast.BitAnd):
                    return self.conjunction(left, right)
                if isinstance(node.op, ast.BitOr):
                    return self.conjunction(left ^ 1, right ^ 1) ^ 1
                if isinstance(node.op, ast.BitXor):
                    return self.xor(left, right)
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
                return value(node.operand) ^ 1
            if isinstance(node, ast.Subscript):
                return operands[node.slice.value]
            if isinstance(node, ast.Constant) and node.value in (0, 1):
                return node.value
            sys.exit(f"netlist_diff: FAIL, cannot build the function {expression}")

        return value(tree)

    def write(self, path, label):
        # Number the inputs first, as AIGER requires, then the and nodes in the order they were made
        count = len(self.inputs)
        variable = [0] * len(self.nodes)
        for index, (category, position) in enumerate(self.nodes[1:], start=1):
            variable[index] = 1 + position if category == "input" else 1 + count + position

        def renumber(literal):
            return 2 * variable[literal >> 1] + (literal & 1)

        def number(value):
            encoded = bytearray()
            while value >= 0x80:
                encoded.append(value & 0x7F | 0x80)
                value >>= 7
            encoded.append(value)
            return encoded

        body = bytearray()
        for position, (first, second) in enumerate(self.ands):
            output = 2 * (1 + count + position)
            high, low = sorted((renumber(first), renumber(second)), reverse=True)
            body += number(output - high) + number(high - low)
        with open(path, "wb") as out:
            out.write(f"aig {count + len(self.ands)} {count} 0 {len(self.outputs)} {len(self.ands)}\n".encode())
            for literal in self.outputs:
                out.write(f"{renumber(literal)}\n".encode())
            out.write(bytes(body))
            out.write(f"c\ngenerated by eco/netlist_diff.py, {label}\n".encode())


class VerilogMiter:
    """Miter as a Verilog module of assigns, for Yosys."""

    def __init__(self, leaves):
        self.leaves = leaves
        self.lines = []
        self.wires = []
        self.outputs = []

    def constant(self, bit):
        return f"1'b{bit}"

    def leaf(self, identity):
        if identity not in self.leaves:
            self.leaves[identity] = f"leaf_{len(self.leaves)}"
        return self.leaves[identity]

    def gate(self, name, expression, operands):
        self.wires.append(name)
        self.lines.append(f"  assign {name} = {PIN_WORD.sub(lambda match: operands[match.group(1)], expression)};")
        return name

    def output(self, name, first, second):
        self.outputs.append(name)
        self.lines.append(f"  assign {name} = {first} ^ {second};")

    def write(self, path, label):
        ports = [f"input {name}" for name in self.leaves.values()] + [f"output {name}" for name in self.outputs]
        with open(path, "w") as out:
            out.write(f"// generated by eco/netlist_diff.py, {label}\n")
            out.write("module miter(\n  " + ",\n  ".join(ports) + "\n);\n")
            for start in range(0, len(self.wires), 16):
                out.write("  wire " + ", ".join(self.wires[start:start + 16]) + ";\n")
            out.write("\n".join(self.lines) + "\nendmodule\n")


def run(command, log=None):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        Path(log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit(f"netlist_diff: FAIL, {command[0]} returned {result.returncode}")
    return result.stdout


def aiger_outputs(path):
    """Return the output literals of an AIGER file, which both formats keep as text lines after the header."""
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            sys.exit(f"netlist_diff: FAIL, {path} is no AIGER file")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                aiger.readline()
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline().split()[0]) for _ in range(outputs)]


# Patch

def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists register by register")
    parser.add_argument("start", help="netlist the layout was built from")
    parser.add_argument("patched", help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cell functions")
    parser.add_argument("--check", action="store_true",
                        help="compare a layout netlist with its synthesis: fail on any register, macro or port "
                             "not proved equal, scan ports aside")
    parser.add_argument("--patch", help="write the patch here, for the ECO script")
    parser.add_argument("--summary", help="write a summary here, as JSON")
    parser.add_argument("--work", help="folder for the miters and the prover logs "
                                       "[default: beside the patch, else a temporary folder]")
    parser.add_argument("--conflicts", type=int, default=20000,
                        help="ABC conflict limit at each node of the sweep [default: 20000]")
    parser.add_argument("--timeout", type=int, default=60,
                        help="time limit in s of the SAT proof of each output the sweep leaves [default: 60]")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    progress(f"pin directions of {len(directions)} masters")
    old = read_netlist(args.start, directions)
    progress(f"start netlist {args.start}: {len(old.instances)} instances")
    new = read_netlist(args.patched, directions)
    progress(f"patched netlist {args.patched}: {len(new.instances)} instances")
    if set(old.ports.items()) != set(new.ports.items()):
        sys.exit(f"netlist_diff: FAIL, the ports differ: {sorted(set(old.ports.items()) ^ set(new.ports.items()))[:10]}")

    # Simulate both netlists from the same leaf words, so that equal logic gets equal signatures
    # Synthesis maps unchanged logic differently after a small change (a one-flop change moved 2,948 register
    # cones in structure), so cones are compared by function, not by gate structure.
    functions = read_functions(args.liberty)
    progress(f"functions of {len(functions)} masters")
    old_anonymous, new_anonymous = match_anonymous(old, new, functions)
    simulator = Simulator(functions)
    old_hashes = simulator.hash_nets(old, old_anonymous)
    new_hashes = simulator.hash_nets(new, new_anonymous)
    progress(f"{len(old_hashes) + len(new_hashes)} nets simulated over {WIDTH} patterns")
    work = args.work or (f"{args.patch}.proof" if args.patch else tempfile.mkdtemp(prefix="netlist_diff_"))
    prover = Prover(old, new, old_anonymous, new_anonymous, functions, work, args.conflicts, args.timeout)

    # Registers by identity in both netlists
    def registers(netlist, anonymous):
        return {anonymous.get(name, register_key(name)): name for name, (master, _) in netlist.instances.items()
                if kind(master) == "state"}

    old_registers = registers(old, old_anonymous)
    new_registers = registers(new, new_anonymous)
    added_registers = sorted(set(new_registers) - set(old_registers))

    # A cone that reaches a new register is changed whatever the simulation shows
    # Random words rarely meet a decoded condition: a read multiplexer selecting new bits at one address of 256 read
    # equal to its start over 8,192 patterns.
    reaching_new = new_support(new, new_anonymous, set(added_registers))
    old_sinks = sinks(old, old_anonymous)
    new_sinks = sinks(new, new_anonymous)
    changed = sorted(key for key, net in new_sinks.items() if key in old_sinks
                     and (new_hashes.get(net) != old_hashes.get(old_sinks[key]) or net in reaching_new))

    # Prove the sinks that simulation found equal
    # A sink that is not proved equal counts as changed, so the patch drives it from a copy of the patched logic.
    equal = [key for key in sorted(new_sinks) if key in old_sinks and key not in set(changed)]
    results = prover.prove([(new_sinks[key], old_sinks[key]) for key in equal], "sinks equal in simulation")
    unproved = [key for key in equal if results[(new_sinks[key], old_sinks[key])] != "proved"]
    for category, identity, pin in unproved[:20]:
        print(f"netlist_diff: {category} {identity} {pin} is equal in simulation only, "
              f"{results[(new_sinks[(category, identity, pin)], old_sinks[(category, identity, pin)])]}")
    progress(f"{len(equal) - len(unproved)} of {len(equal)} sink pins equal in simulation are proved equal")
    changed = sorted(set(changed) | set(unproved))
    added = sorted(key for key in new_sinks if key not in old_sinks)
    removed = sorted(key for key in old_sinks if key not in new_sinks)
    removed_registers = sorted(set(old_registers) - set(new_registers))
    changed_registers = sorted({key[1] for key in changed if key[0] == "state"})
    progress(f"{len(changed)} changed and {len(added)} added sink pins, {len(removed)} removed")
    progress(f"registers: {len(added_registers)} added, {len(changed_registers)} changed, "
             f"{len(removed_registers)} removed")

    # Compare a layout with its synthesis, where only the scan chains may differ
    if args.check:
        differ = [key for key in changed if not (key[0] == "port" and key[1].startswith("scan_out"))]
        for category, identity, pin in differ[:20]:
            print(f"netlist_diff: {category} {identity} {pin} differs")
        missing = [key for key in added if key[0] != "state" or key[2] not in ("SI", "SE")] + removed
        for category, identity, pin in missing[:20]:
            print(f"netlist_diff: {category} {identity} {pin} is in one netlist only")
        if differ or missing or added_registers or removed_registers:
            sys.exit(f"netlist_diff: FAIL, {len(differ)} points differ, {len(missing)} are in one netlist only")
        print(f"netlist_diff: pass, every register, macro and port proved equal, scan ports aside "
              f"({len([key for key in changed if key[0] == 'port'])} scan outputs differ)")
        return

    # Name one start net for each signature, preferring the net a gate or leaf drives to a buffer's output
    start_nets = {}
    for net, value in old_hashes.items():
        driver = old.drivers.get(net)
        buffered = driver is not None and kind(old.instances[driver[0]][0]) == "buffer"
        if value not in start_nets or (start_nets[value][1] and not buffered):
            start_nets[value] = (net, buffered)

    def start_loads(net):
        """Every load of a start net and of the buffers behind it."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in old.loads.get(current, ()):
                master, pins = old.instances[name]
                if kind(master) == "buffer":
                    pending += [out for out_pin, out in pins.items() if (name, out_pin) == old.drivers.get(out)]
                else:
                    found.append((name, pin))
        return found

    # Walk each changed cone back to the start logic, copying only gates whose function the start lacks
    # A start net is reused only once a proof shows it equal to the patched net. Simulation alone is not enough
    # because random words miss decoded conditions, so each round proves the new matches, and a match that fails
    # or times out copies the patched gate instead and walks on to its inputs.
    def walk(rejected):
        new_cells = {}
        references = {}
        order = []
        matches = {}

        def reference(net):
            if net in references:
                return references[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in references:
                    stack.pop()
                    continue
                value = new_hashes[current]
                if value in start_nets and current not in reaching_new and current not in rejected:
                    start_net = start_nets[value][0]
                    matches[current] = start_net
                    if start_net in old.ports:
                        references[current] = ["port", start_net]
                    elif start_net in ("const0", "const1"):
                        references[current] = ["constant", start_net[-1]]
                    else:
                        driver = old.drivers.get(start_net)
                        if driver is None:
                            sys.exit(f"netlist_diff: FAIL, start net {start_net} has no driver")
                        loads = [f"{name}/{pin}" for name, pin in start_loads(start_net)[:8]]
                        references[current] = ["start", driver[0], driver[1], loads]
                    stack.pop()
                    continue
                if current in ("const0", "const1"):
                    references[current] = ["constant", current[-1]]
                    stack.pop()
                    continue
                driver = new.drivers.get(current)
                if driver is None:
                    sys.exit(f"netlist_diff: FAIL, patched net {current} has no driver and no proved equal in the start")
                name, pin = driver
                master, pins = new.instances[name]
                category = kind(master)
                if category == "state":
                    identity = new_anonymous.get(name, register_key(name))
                    if identity not in added_registers:
                        sys.exit(f"netlist_diff: FAIL, output {name}/{pin} of a start register has no proved equal")
                    references[current] = ["new", f"{name}/{pin}"]
                    stack.pop()
                    continue
                if category in ("macro", "constant"):
                    if category == "constant":
                        references[current] = ["constant", "1" if master_class(master) == "TIEHI" else "0"]
                        stack.pop()
                        continue
                    sys.exit(f"netlist_diff: FAIL, macro output {name}/{pin} has no proved equal in the start")
                inputs = [(input_pin, input_net) for input_pin, input_net in sorted(pins.items())
                          if (name, input_pin) in new.loads.get(input_net, ())]
                missing = [input_net for _, input_net in inputs if input_net not in references]
                if missing:
                    stack.extend(missing)
                    continue
                if category == "buffer":
                    references[current] = references[inputs[0][1]]
                else:
                    cell = f"eco_{name.strip('_')}"
                    new_cells[cell] = (master, [(input_pin, references[input_net]) for input_pin, input_net in inputs])
                    order.append(cell)
                    references[current] = ["new", f"{cell}/{pin}"]
                stack.pop()
            return references[net]

        for identity in added_registers:
            name = new_registers[identity]
            master, pins = new.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if (name, pin) in new.loads.get(net, ()) and pin != "CLK":
                    connections.append((pin, reference(net)))
            new_cells[name] = (master, connections)
            order.append(name)

        rewires = []
        for category, identity, pin in changed:
            if category == "port":
                sys.exit(f"netlist_diff: FAIL, output port {identity} changed its driver, which the ECO does not handle")
            if category == "state" and pin == "CLK":
                sys.exit(f"netlist_diff: FAIL, register {identity} changed its clock")
            if category == "state":
                instance_name = old_registers[identity]
                net = new.instances[new_registers[identity]][1][pin]
            else:
                instance_name = identity
                net = new.instances[identity][1][pin]
            rewires.append((instance_name, pin, reference(net)))
        return new_cells, order, rewires, matches

    # Prove the matches of each walk until a walk makes no new one
    rejected = set()
    refuted = []
    walks = 0
    while True:
        new_cells, order, rewires, matches = walk(rejected)
        walks += 1
        pairs = sorted(matches.items())
        results = prover.prove(pairs, f"start nets reused by walk {walks}")
        failed = [pair for pair in pairs if results[pair] != "proved"]
        if not failed:
            break
        for patched_net, start_net in failed:
            rejected.add(patched_net)
            refuted.append((patched_net, start_net, results[(patched_net, start_net)]))
            if len(refuted) <= 40:
                print(f"netlist_diff: {results[(patched_net, start_net)]}, patched net {patched_net} "
                      f"against start net {start_net}")
    progress(f"every reused start net proved: {len(matches)} matches, {len(refuted)} rejected, {walks} walks")

    # Clock of each new register: the start registers on the same clock net
    clock_groups = {}
    clocks = []
    for identity in added_registers:
        name = new_registers[identity]
        clock_net = new.instances[name][1].get("CLK")
        value = new_hashes.get(clock_net)
        group = clock_groups.setdefault(value, [])
        if not group:
            group += sorted(old_registers[key] for key, old_name in old_registers.items()
                            if kind(old.instances[old_name][0]) == "state"
                            and master_class(old.instances[old_name][0]).startswith("DFF")
                            and old_hashes.get(old.instances[old_name][1].get("CLK")) == value)
        if not group:
            sys.exit(f"netlist_diff: FAIL, no start register shares the clock {clock_net} of {name}")
        clocks.append((name, clock_net, list(clock_groups).index(value)))

    # Write the patch
    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    gate_count = sum(1 for cell in order if kind(new_cells[cell][0]) != "state")
    if args.patch:
        with open(args.patch, "w") as out:
            out.write(f"# generated by eco/netlist_diff.py from {args.start} and {args.patched}\n")
            for index, value in enumerate(clock_groups):
                out.write(f"clock_group {index} {tcl(clock_groups[value])}\n")
            for cell in order:
                master, connections = new_cells[cell]
                out.write(f"cell {tcl(cell)} {master} {tcl([[pin, ref] for pin, ref in connections])}\n")
            for name, clock_net, group in clocks:
                out.write(f"clock {tcl(name)} {clock_net} {group}\n")
            for instance_name, pin, ref in rewires:
                out.write(f"rewire {tcl(instance_name)} {pin} {tcl(ref)}\n")
            for identity in removed_registers:
                out.write(f"remove {tcl(old_registers[identity])}\n")
    summary = {
        "start": str(args.start),
        "patched": str(args.patched),
        "registers_added": [new_registers[key] for key in added_registers],
        "registers_changed": [old_registers[key] for key in changed_registers],
        "registers_removed": [old_registers[key] for key in removed_registers],
        "other_sinks_changed": [f"{identity}/{pin}" for category, identity, pin in changed if category != "state"],
        "gates_added": gate_count,
        "cells_added": len(order),
        "start_nets_reused": len(matches),
        "matches_rejected": [{"patched": patched_net, "start": start_net, "result": result,
                              "counterexample": prover.counterexamples.get((patched_net, start_net), {})}
                             for patched_net, start_net, result in refuted],
        "walks": walks,
    }
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    progress(f"patch: {len(order)} cells ({gate_count} gates, {len(added_registers)} registers), "
             f"{len(rewires)} pins rewired, {len(removed_registers)} registers removed")
    if not order and not rewires and not removed_registers:
        print("netlist_diff: the netlists are equal register by register")


if __name__ == "__main__":
    main()
