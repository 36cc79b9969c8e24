#!/usr/bin/env python3
"""Scan chain trace and flush."""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_NAMES = ("LVT", "RVT", "SLVT")
SHIFT_PERIOD_NS = 10.0
CFG_PERIOD_NS = 7.3

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def progress(text):
    print(f"scan_flush: {text}", flush=True)


def unescaped(name):
    return name.removeprefix("\\")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Netlist reader

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_bit(tokens, position):
    """Return the net key of one bit reference and the position after it."""
    name = tokens[position]
    position += 1
    if name.startswith("\\"):
        return name, position
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        return f"{name}[{tokens[position + 1]}]", position + 3
    return name, position


def read_expression(tokens, position):
    """Return the bits of a pin expression, most significant first."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position)
            bits += part
        return bits, position + 1
    if "'" in tokens[position]:
        return [tokens[position]], position + 1
    bit, position = read_bit(tokens, position)
    return [bit], position


def read_netlist(path, top):
    text = strip_comments(path.read_text())
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"scan_flush: FAIL, no module {top} in {path}")
    tokens = TOKEN.findall(match.group(1))
    netlist = Netlist()

    # Skip the port list in the header
    position = tokens.index(";") + 1
    while position < len(tokens):
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    netlist.ports[name] = (keyword, width)
        elif keyword == "assign":
            left, after = read_bit(statement, 1)
            right, _ = read_expression(statement, after + 1)
            netlist.aliases[left] = right[0]
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        else:
            master = keyword
            name, after = read_bit(statement, 1)
            pins = {}
            index = after + 1
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        pins[pin] = []
                        index += 4
                    else:
                        bits, index = read_expression(statement, index + 3)
                        pins[pin] = bits
                        index += 1
                else:
                    index += 1
            netlist.instances[name] = (master, pins)
    return netlist


# Cell models

ICG_MODEL = """module {name} (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always_latch if (!CLK) enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

"""


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in VT_NAMES:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"scan_flush: FAIL, no {group} {vt} Liberty in {folder}")
            files.append(found[0])
    return files


def build_cell_models(folder):
    """Write Verilog for every standard cell from Liberty, once for each set of Liberty files."""
    files = liberty_files()
    key = hashlib.sha256("\n".join(f"{file}:{file.stat().st_mtime}" for file in files).encode()).hexdigest()[:16]
    models = folder / f"cells_{key}.v"
    if models.is_file():
        return models
    progress(f"writing cell models from {len(files)} Liberty files")
    unpacked = folder / "liberty"
    unpacked.mkdir(parents=True, exist_ok=True)
    commands = []
    for file in files:
        target = unpacked / file.name.removesuffix(".gz")
        if file.suffix == ".gz":
            with open(target, "wb") as handle:
                subprocess.run(["gzip", "-dc", str(file)], stdout=handle, check=True)
        else:
            shutil.copyfile(file, target)
        commands.append(f"read_liberty -ignore_miss_func {target}")
    commands.append(f"write_verilog -noattr {models}.tmp")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"scan_flush: FAIL, yosys could not read Liberty\n{result.stderr[-2000:]}")
    os.replace(f"{models}.tmp", models)
    shutil.rmtree(unpacked)
    return models


def pin_directions(models):
    directions = {}
    module = None
    for line in models.read_text().splitlines():
        match = re.match(r"module (\S+)\(", line)
        if match:
            module = match.group(1)
            directions[module] = {}
            continue
        match = re.match(r"\s*(input|output) (\S+);", line)
        if match and module:
            directions[module][match.group(2)] = match.group(1)
    return directions


def write_extra_models(netlist, directions, path):
    """Write the clock gates, which Liberty leaves out, and empty physical cells."""
    text = "// Clock gate and physical cell models, written by scripts/scan_flush.py\n\n"
    for master in sorted({master for master, _ in netlist.instances.values()}):
        if master in directions:
            continue
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", master):
            text += ICG_MODEL.format(name=master)
            directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", master):
            text += f"module {master};\nendmodule\n\n"
            directions[master] = {}
    path.write_text(text)


def load_models(netlist, work):
    """Return the cell model files and the pin directions of every master in the netlist."""
    models = build_cell_models(ROOT / "build/checks/cell_models")
    directions = pin_directions(models)
    directions["fakeram7_256x32"] = {"rd_out": "output"}
    directions["fakeram_256x64"] = {"rd_out": "output"}
    extra_models = work / "extra_cells.v"
    write_extra_models(netlist, directions, extra_models)
    missing = sorted({master for master, _ in netlist.instances.values()} - set(directions))
    if missing:
        sys.exit(f"scan_flush: FAIL, no model for {', '.join(missing)}")
    return models, extra_models, directions


# Chain trace

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.source = None
        self.error = None

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def trace_chains(netlist, directions):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if directions.get(master, {}).get(pin) != "output":
                continue
            for bit in bits:
                drivers.setdefault(bit, []).append((name, pin))

    chains = []
    width = netlist.ports.get("scan_out", ("output", 0))[1]
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_out[{index}]"
        sink = net
        seen = set()
        while chain.error is None:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                chain.source = int(match.group(1))
                break
            if net in netlist.aliases:
                net = netlist.aliases[net]
                continue
            found = drivers.get(net, [])
            if "'" in net:
                chain.error = f"broken at {sink}, tied to {net}"
                break
            if len(found) != 1:
                chain.error = f"broken at {sink}, net {unescaped(net)} has {len(found)} drivers"
                break
            name, pin = found[0]
            master, pins = netlist.instances[name]
            if name in seen:
                chain.error = f"loop at {unescaped(name)}"
                break
            seen.add(name)
            inputs = [(pin_name, bits[0]) for pin_name, bits in pins.items()
                      if directions[master].get(pin_name) == "input" and len(bits) == 1]
            if master.startswith("SDFH") and pin == "QN":
                chain.flops.append(name)
                inputs = [("SI", pins.get("SI", [""])[0])]
            elif re.match(r"(BUF|HB)", master) and len(inputs) == 1:
                chain.buffers += 1
            elif re.match(r"(INV|CKINV)", master) and len(inputs) == 1:
                chain.inverters += 1
            else:
                chain.error = f"broken at {sink}, driven by {master} {unescaped(name)}.{pin}"
                break
            sink = f"{unescaped(name)}.{inputs[0][0]}"
            net = inputs[0][1]
        chain.flops.reverse()
        if chain.error is None and chain.source != index:
            chain.error = f"scan_out[{index}] comes from scan_in[{chain.source}]"
        if chain.error is None and not chain.flops:
            chain.error = "no flop between scan_in and scan_out"
    return chains


# Shift simulation

def write_bench(netlist, path, cycles):
    inputs = {name: width for name, (kind, width) in netlist.ports.items() if kind == "input"}
    outputs = {name: width for name, (kind, width) in netlist.ports.items() if kind == "output"}
    lines = ["// Scan flush bench, written by scripts/scan_flush.py", "", "`timescale 1ns/1ps", "",
             "module scan_flush_tb;", ""]
    for name, width in {**inputs, **outputs}.items():
        declaration = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    logic {declaration}{name};")
    lines += [f"    logic [7:0] pattern [0:{cycles - 1}];",
              "    integer out_file;", "    integer cycle;", "",
              "    pimc dut (", ",\n".join(f"        .{name}({name})" for name in {**inputs, **outputs}), "    );", ""]
    lines += [
        "    // Shift mode, every clock gate open and the ring clock taken from clk_dp",
        "    initial begin",
        "        clk_dp = 1'b0;",
        "        clk_cfg = 1'b0;",
        "        test_mode = 1'b1;",
        "        scan_en = 1'b1;",
        "        rst_dp_n = 1'b0;",
        "        rst_cfg_n = 1'b0;",
        "    end",
        "",
        f"    always #{SHIFT_PERIOD_NS / 2} clk_dp = ~clk_dp;",
        f"    always #{CFG_PERIOD_NS / 2} clk_cfg = ~clk_cfg;",
        "",
        "    // Record scan_out and apply the next pattern word between rising edges",
        "    // The functional inputs change at random, and the resets rise halfway, to show that neither disturbs shift.",
        "    initial begin",
        '        $readmemh("pattern.hex", pattern);',
        '        out_file = $fopen("scan_out.hex", "w");',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            @(negedge clk_dp);",
        '            $fwrite(out_file, "%h\\n", scan_out);',
        "            scan_in = pattern[cycle];",
    ]
    for name, width in inputs.items():
        if name in ("clk_dp", "clk_cfg", "test_mode", "scan_en", "scan_in", "rst_dp_n", "rst_cfg_n"):
            continue
        lines.append(f"            {name} = {width}'($urandom);")
    lines += [
        f"            if (cycle == {cycles // 2}) begin",
        "                rst_dp_n = 1'b1;",
        "                rst_cfg_n = 1'b1;",
        "            end",
        f"            if (cycle % {max(1, cycles // 10)} == 0) $display(\"scan_flush: cycle %0d\", cycle);",
        "        end",
        "        $fclose(out_file);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate-level Verilog of pimc, or an OpenROAD database")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_flush")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the netlist from a database
    netlist_path = args.netlist.resolve()
    if not netlist_path.is_file():
        sys.exit(f"scan_flush: FAIL, missing {netlist_path}")
    if netlist_path.suffix == ".odb":
        progress(f"writing the netlist of {netlist_path}")
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {netlist_path}\nwrite_verilog {work / 'pimc_scan.v'}\n")
        error = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(script)],
                    work / "write_netlist.log", work, 600)
        if error:
            sys.exit(f"scan_flush: FAIL, openroad {error}, log {work / 'write_netlist.log'}")
        netlist_path = work / "pimc_scan.v"

    # Read the netlist and the cell pins
    progress(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path, "pimc")
    models, extra_models, directions = load_models(netlist, work)
    progress(f"{len(netlist.instances)} instances")

    # Trace every chain back from its scan output
    chains = trace_chains(netlist, directions)
    chained = {flop for chain in chains for flop in chain.flops}
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if re.match(r"(DFF|DHL|DLL|SDFL)", master))
    for chain in chains:
        if chain.error:
            progress(f"chain {chain.index}: {chain.error}")
        else:
            progress(f"chain {chain.index}: {len(chain.flops)} flops, {plural(chain.buffers, 'buffer')}, "
                     f"{plural(chain.inverters, 'inverter')}, from {unescaped(chain.flops[0])} "
                     f"to {unescaped(chain.flops[-1])}")
    off_chain = sorted(scan_flops - chained)
    progress(f"{len(chained)} of {len(scan_flops)} scan flops on chains, {len(plain_flops)} flops without scan")
    for name in off_chain[:5]:
        progress(f"off the chains: {unescaped(name)}")

    traced = [chain for chain in chains if chain.error is None]
    results = {}
    if traced:
        longest = max(len(chain.flops) for chain in traced)
        cycles = longest + args.margin
        generator = random.Random(args.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        (work / "pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))
        bench = work / "scan_flush_tb.sv"
        write_bench(netlist, bench, cycles)

        # Build with Verilator
        # Its own optimizations stay on, since they remove the logic that shift leaves idle; C++ at -O0 builds faster.
        progress(f"building the shift simulation of {cycles} cycles")
        build_start = time.time()
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
                   "--top-module", "scan_flush_tb", "-Mdir", str(objects), "-CFLAGS", "-O0",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   str(bench), str(netlist_path), str(models), str(extra_models),
                   str(ROOT / "tests/fakeram_models.sv")]
        error = run(command, work / "verilator.log", work, 1800)
        if error:
            sys.exit(f"scan_flush: FAIL, verilator {error}, log {work / 'verilator.log'}")
        progress(f"built in {time.time() - build_start:.0f} s")

        # Shift from a random start state
        (work / "scan_out.hex").unlink(missing_ok=True)
        error = run([str(objects / "Vscan_flush_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                    work / "simulation.log", work, 600)
        if error:
            sys.exit(f"scan_flush: FAIL, simulation {error}, log {work / 'simulation.log'}")
        observed = [int(line, 16) for line in (work / "scan_out.hex").read_text().split()]
        if len(observed) != cycles:
            sys.exit(f"scan_flush: FAIL, {len(observed)} of {cycles} cycles recorded")

        # Compare each output with its input, delayed by the chain length and inverted by its parity
        for chain in traced:
            length = len(chain.flops)
            bit = chain.index
            wrong = [cycle for cycle in range(length, cycles)
                     if (observed[cycle] >> bit & 1) != (pattern[cycle - length] >> bit & 1) ^ chain.parity]
            results[chain.index] = (cycles - length, wrong)

    # Report one line for each chain
    failures = 0
    for index in range(CHAINS):
        chain = chains[index] if index < len(chains) else None
        if chain is None:
            print(f"chain {index}: FAIL, no scan_out[{index}]")
            failures += 1
        elif chain.error:
            print(f"chain {index}: FAIL, {chain.error}")
            failures += 1
        else:
            compared, wrong = results[index]
            parity = "inverting" if chain.parity else "non-inverting"
            if wrong:
                print(f"chain {index}: FAIL, length {len(chain.flops)}, {parity}, "
                      f"{len(wrong)} of {compared} bits wrong, first at cycle {wrong[0]}")
                failures += 1
            else:
                print(f"chain {index}: pass, length {len(chain.flops)}, {parity}, {compared} bits compared")
    if off_chain:
        print(f"FAIL: {len(off_chain)} scan flops off the chains")
        failures += 1
    if plain_flops:
        print(f"FAIL: {len(plain_flops)} flops without scan, such as {unescaped(plain_flops[0])}")
        failures += 1

    print(f"scan_flush: {time.time() - start:.0f} s")
    if failures:
        sys.exit(f"scan_flush: FAIL, {plural(failures, 'problem')}")
    print("scan_flush: pass")


if __name__ == "__main__":
    main()
