#!/usr/bin/env python3
"""Hand-off views read back at the top."""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import pin_table

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
TIMED_GROUPS = {
    "func": ("tx", "rx_in", "framer_idle", "ring_in", "rx_out", "ring_out"),
    "shift": ("tx", "rx_in", "framer_idle", "ring_in", "scan_in", "rx_out", "ring_out", "scan_out"),
}
SCRIPT_DIR = Path(__file__).resolve().parent

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def netlist_ports(path):
    text = path.read_text()
    match = re.search(r"^module pimc\s*\((.*?)\);(.*?)^\s*(wire|endmodule)\b", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: no module pimc in {path}")
    ports = {}
    buses = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        width = (int(high), int(low)) if high else None
        for name in (name.strip() for name in names.split(",")):
            if width:
                buses[name] = abs(width[0] - width[1]) + 1
            for bit in bits(name, width):
                ports[bit] = direction
    header = {name.strip() for name in match.group(1).split(",")}
    if header != {re.sub(r"\[.*", "", name) for name in ports}:
        fail(f"{path.name}: module header and port declarations differ")
    return ports, buses


def liberty_buses(path):
    text = path.read_text()
    types = dict((name, int(width)) for name, width in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text))
    buses = {}
    for name, bus_type in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        if bus_type not in types:
            fail(f"{path.name}: bus {name} has no type {bus_type}")
            continue
        buses[name] = types[bus_type]
    return buses


def sdc_references(path):
    text = path.read_text().replace("\\\n", " ")
    references = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        for name in re.findall(r"get_ports \{([^}]*)\}", line):
            for port in name.split():
                references.setdefault(port, set()).add(words[0])
    return references


def read_tsv(path, fields):
    if not path.is_file():
        sys.exit(f"FAIL: {path} was not written")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or any(len(row) != fields for row in rows):
        sys.exit(f"FAIL: unparsed line in {path}")
    return rows


def compare(label, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for name in missing[:10]:
        fail(f"{label}: port {name} missing")
    for name in extra[:10]:
        fail(f"{label}: port {name} not in the netlist")
    for name in turned[:10]:
        fail(f"{label}: port {name} is {found[name]}, the netlist has {expected[name]}")
    if not (missing or extra or turned):
        print(f"check views: {label}: {len(found)} ports match the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--pins", type=Path, default=SCRIPT_DIR.parent / "constraints/pimc_pins.tsv")
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Find every view
    needed = ["pimc.lef", "pimc.v"] + [f"pimc_{mode}.sdc" for mode in MODES]
    needed += [f"pimc_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    missing = [name for name in needed if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        sys.exit(f"FAIL: views missing in {views}: {' '.join(missing)}")
    print(f"check views: {len(needed)} views in {views}")

    # Hold the outline and pins of the abstract to the committed table
    try:
        differences, summary = pin_table.compare(views / "pimc.lef", arguments.pins)
    except pin_table.PinTableError as error:
        fail(f"pimc.lef: {error}")
    else:
        for difference in differences:
            fail(f"pimc.lef: {difference}")
        if not differences:
            print(f"check views: pimc.lef matches {arguments.pins.name}, {summary}")

    # Write a one-instance top from the netlist's ports
    ports, buses = netlist_ports(views / "pimc.v")
    names = sorted({re.sub(r"\[.*", "", name) for name in ports})
    declarations = []
    for name in names:
        direction = ports.get(name) or ports[f"{name}[0]"]
        width = f"[{buses[name] - 1}:0] " if name in buses else ""
        declarations.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    top = work / "pimc_top.v"
    top.write_text("module pimc_top (" + ", ".join(names) + ");\n" + "\n".join(declarations)
                   + "\n\n  pimc u_pimc (\n" + connections + "\n  );\nendmodule\n")
    print(f"check views: top {top} with {len(names)} ports, {len(ports)} bits")

    # Read each model at the top in a session of its own
    cell_lefs = sorted(str(path) for path in (arguments.platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    tech_lef = arguments.platform / "lef/asap7_tech_1x_201209.lef"
    if not tech_lef.is_file() or not cell_lefs:
        sys.exit(f"FAIL: no tech or cell LEF under {arguments.platform}")
    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            library = views / f"pimc_{mode}_{corner}.lib"
            lib_buses = liberty_buses(library)
            environment = dict(os.environ, VIEWS_DIR=str(views), MODE=mode, CORNER=corner, OUT_DIR=str(work),
                               TECH_LEF=str(tech_lef), CELL_LEFS=" ".join(cell_lefs), TOP_VERILOG=str(top))
            log = work / f"check_views_{mode}_{corner}.log"
            for stale in (f"ports_{mode}_{corner}.tsv", f"timing_{mode}_{corner}.tsv"):
                (work / stale).unlink(missing_ok=True)
            with log.open("w") as handle:
                result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                         str(SCRIPT_DIR / "check_views.tcl")], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT)
            text = log.read_text()
            errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|ERROR|Error)", line)]
            if result.returncode != 0 or errors or f"{mode} at {corner} read back" not in text:
                fail(f"{mode} at {corner}: the top did not load (exit {result.returncode}, log {log})")
                for line in (errors or text.splitlines()[-5:])[:5]:
                    print(f"  {line}")
                continue
            print(f"check views: {mode} at {corner}: "
                  + next(line for line in text.splitlines() if "constraints applied" in line)[13:])

            # Compare the ports of the abstract and the model with the netlist
            loaded = read_tsv(work / f"ports_{mode}_{corner}.tsv", 4)
            supplies = {row[1] for row in loaded if row[0] == "lef" and row[3] in ("power", "ground")}
            lef = {row[1]: row[2] for row in loaded if row[0] == "lef" and row[1] not in supplies}
            liberty = {row[1]: row[2] for row in loaded if row[0] == "liberty" and row[1] not in supplies}
            if corner == CORNERS[0] and mode == MODES[0]:
                compare("pimc.lef", ports, lef)
                if not supplies:
                    fail("pimc.lef: no supply pins")
            compare(library.name, ports, liberty)
            absent = supplies - {row[1] for row in loaded if row[0] == "liberty"}
            if absent:
                fail(f"{library.name}: supply pins {' '.join(sorted(absent))} of the LEF missing")
            if lib_buses != buses:
                fail(f"{library.name}: bus widths {lib_buses} differ from the netlist's {buses}")
            timing[(mode, corner)] = read_tsv(work / f"timing_{mode}_{corner}.tsv", 7)[1:]

    # Compare the ports that each mode's constraints name
    for mode in MODES:
        path = views / f"pimc_{mode}.sdc"
        references = sdc_references(path)
        unknown = sorted(set(references) - set(ports))
        for name in unknown[:10]:
            fail(f"{path.name}: port {name} not in the netlist")
        for name, commands in sorted(references.items()):
            if name not in ports:
                continue
            if "set_input_delay" in commands and ports[name] != "input":
                fail(f"{path.name}: input delay on {ports[name]} {name}")
            if "set_output_delay" in commands and ports[name] != "output":
                fail(f"{path.name}: output delay on {ports[name]} {name}")
        unconstrained = sorted(name for name, direction in ports.items()
                               if name not in references and direction == "output")
        for name in unconstrained[:10]:
            fail(f"{path.name}: output {name} has no constraint")
        if not unknown:
            print(f"check views: {path.name}: {len(references)} ports named, all in the netlist")

    # Print the port timing of each mode and corner
    print(f"{'mode':5} {'corner':7} {'group':11} {'check':5} {'ports':>5} {'arrival_ps':>10} {'slack_ps':>9}  pin")
    for (mode, corner), rows in timing.items():
        for group, direction, check, count, pin, arrival, slack in rows:
            if pin == "-":
                if group in TIMED_GROUPS[mode] and check == "max":
                    fail(f"{mode} at {corner}: no timed path through {group}")
                print(f"{mode:5} {corner:7} {group:11} {check:5} {count:>5} {'-':>10} {'-':>9}  unconstrained")
                continue
            print(f"{mode:5} {corner:7} {group:11} {check:5} {count:>5} {float(arrival):10.1f} {float(slack):9.1f}  {pin}")
            if float(slack) < 0:
                print(f"note: {mode} at {corner}: {group} {check} slack {float(slack):.1f} ps at the top")

    if failures:
        sys.exit(f"FAIL: {len(failures)} problems in the views")
    print("PASS: views read back at the top")


if __name__ == "__main__":
    main()
