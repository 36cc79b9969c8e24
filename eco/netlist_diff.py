#!/usr/bin/env python3
"""Netlist difference for a functional ECO."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
MASTER_CLASS = re.compile(r"^([A-Za-z0-9]+?)x(\d+(p\d+)?f?|p\d+)_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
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


# Patch

def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists register by register")
    parser.add_argument("start", help="netlist the layout was built from")
    parser.add_argument("patched", help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cell functions")
    parser.add_argument("--check", action="store_true",
                        help="compare a layout netlist with its synthesis: fail on any register, macro or port "
                             "that differs, scan ports aside")
    parser.add_argument("--patch", help="write the patch here, for the ECO script")
    parser.add_argument("--summary", help="write a summary here, as JSON")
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
        print(f"netlist_diff: pass, every register, macro and port equal, scan ports aside "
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

    # Walk each changed cone back to the start logic, copying only gates whose structure the start lacks
    new_cells = {}
    references = {}
    order = []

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
            if value in start_nets and current not in reaching_new:
                start_net = start_nets[value][0]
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
                sys.exit(f"netlist_diff: FAIL, patched net {current} has no driver and no equal in the start")
            name, pin = driver
            master, pins = new.instances[name]
            category = kind(master)
            if category == "state":
                references[current] = ["new", f"{name}/{pin}"]
                stack.pop()
                continue
            if category in ("macro", "constant"):
                if category == "constant":
                    references[current] = ["constant", "1" if master_class(master) == "TIEHI" else "0"]
                    stack.pop()
                    continue
                sys.exit(f"netlist_diff: FAIL, macro output {name}/{pin} has no equal in the start")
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
    }
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    progress(f"patch: {len(order)} cells ({gate_count} gates, {len(added_registers)} registers), "
             f"{len(rewires)} pins rewired, {len(removed_registers)} registers removed")
    if not order and not rewires and not removed_registers:
        print("netlist_diff: the netlists are equal register by register")


if __name__ == "__main__":
    main()
