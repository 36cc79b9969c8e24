#!/usr/bin/env python3
# Power breakdown tables

import argparse
import collections
import json
import os
import sys
import textwrap

LIMIT_PCT = 1.0

KINDS = [
    ("flop", "flip-flops"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("hold", "hold buffers"),
    ("repair", "placement and repair buffers"),
    ("scan", "scan enable and scan port buffers"),
    ("logic", "synthesized logic"),
    ("eco", "ECO logic"),
    ("named", "other cells with RTL names"),
    ("physical", "fill, decap and tap cells"),
]

HOLD_CLASSES = [
    ("scan_link", "flip-flop SI pin (scan link)"),
    ("sram_input", "SRAM macro input"),
    ("port", "port"),
    ("logic", "logic"),
]

THRESHOLDS = [("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT")]

COLUMNS = ["instance", "master", "kind", "unit", "domain", "root", "hold_class",
           "internal_w", "switching_w", "leakage_w"]


def fail(message):
    print(f"ERROR: power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    rows = []
    with open(path) as stream:
        header = None
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != COLUMNS:
                    fail(f"{path} line {number}: columns {header}, expected {COLUMNS}")
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for part in ("internal", "switching", "leakage"):
                    row[part] = float(row.pop(part + "_w")) * 1e3
            except ValueError:
                fail(f"{path} line {number}: a power figure does not parse")
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_signoff_instances(path):
    table = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            table[fields[0]] = sum(float(value) for value in fields[2:5]) * 1e3
    return table


def total(row):
    return row["internal"] + row["switching"] + row["leakage"]


def threshold(master):
    for suffix, name in THRESHOLDS:
        if master.endswith(suffix):
            return name
    return "other"


def short_root(root):
    return root.replace("u_clock_gen.", "").replace(".u_icg", "")


class Sums:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row):
        self.count += 1
        self.internal += row["internal"]
        self.switching += row["switching"]
        self.leakage += row["leakage"]

    @property
    def total(self):
        return self.internal + self.switching + self.leakage

    def as_dict(self):
        return {"count": self.count, "internal_mw": self.internal, "switching_mw": self.switching,
                "leakage_mw": self.leakage, "total_mw": self.total}


def table(headers, rows):
    texts = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line[index]) for line in [headers] + texts) for index in range(len(headers))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), border]
    for line in texts:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(border)
    return "\n".join(lines)


def paragraph(text):
    return [textwrap.fill(text, 116), ""]


def mw(value):
    return f"{value:.3f}"


def pct(value, whole):
    return f"{100.0 * value / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a power_report.tcl table")
    parser.add_argument("source", help="instances.tsv of scripts/power_report.tcl, or its folder")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--signoff-instances", help="sign-off's power/instances.tsv (default: beside the report)")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    # Check the inputs
    source = os.path.join(args.source, "instances.tsv") if os.path.isdir(args.source) else args.source
    signoff_instances = args.signoff_instances or os.path.join(
        os.path.dirname(os.path.abspath(args.signoff_report)), "power", "instances.tsv")
    for path in (source, args.signoff_report, signoff_instances):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    print(f"power breakdown: reading {source}")
    rows = read_rows(source)
    with open(args.signoff_report) as stream:
        report = json.load(stream)
    try:
        figures = {name: float(report["figures"][name]) for name in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
        figures.update({name: float(value) for name, value in report["figures"].items()
                        if name.endswith("power_mw")})
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{args.signoff_report} lacks a power figure: {error}")

    # Match the instances with sign-off's own table
    print(f"power breakdown: reading {signoff_instances}")
    reference = read_signoff_instances(signoff_instances)
    names = {row["instance"] for row in rows}
    missing = sorted(set(reference) - names)
    extra = sorted(names - set(reference))
    if missing:
        fail(f"{len(missing)} instances of sign-off's table have no row, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} rows name instances that sign-off's table lacks, first {extra[0]}")
    differences = collections.defaultdict(float)
    differing = 0
    for row in rows:
        difference = total(row) - reference[row["instance"]]
        differences[row["kind"]] += difference
        if abs(difference) > 1e-4:
            differing += 1
    print(f"power breakdown: {len(rows)} rows match sign-off's instances")

    # Sum by kind, unit, domain and threshold
    everything = Sums()
    cells = Sums()
    macros = Sums()
    by_kind = collections.defaultdict(Sums)
    by_unit = collections.defaultdict(Sums)
    unit_flops = collections.Counter()
    unit_macros = collections.defaultdict(float)
    by_root = collections.defaultdict(lambda: collections.defaultdict(Sums))
    by_threshold = collections.defaultdict(Sums)
    by_hold = collections.defaultdict(Sums)
    clock_masters = collections.defaultdict(Sums)
    delay_buffers = Sums()
    slvt = 0
    for row in rows:
        everything.add(row)
        by_kind[row["kind"]].add(row)
        for field in ("unit", "domain", "root"):
            if row[field] == "-":
                row[field] = "none"
        if row["kind"] == "macro":
            macros.add(row)
            unit_macros[row["unit"]] += total(row)
            continue
        cells.add(row)
        if row["kind"] == "physical":
            continue
        by_unit[row["unit"]].add(row)
        if row["kind"] == "flop":
            unit_flops[row["unit"]] += 1
        group = {"flop": "flops", "clock_tree": "clock", "clock_gate": "clock"}.get(row["kind"], "other")
        if row["instance"] == "u_clock_gen.u_mux_cfg.u_ao":
            group = "clock"
        by_root[(row["domain"], row["root"])][group].add(row)
        by_threshold[threshold(row["master"])].add(row)
        if threshold(row["master"]) == "SLVT":
            slvt += 1
        if row["kind"] == "hold":
            by_hold[row["hold_class"]].add(row)
        if row["kind"] == "clock_tree":
            clock_masters[row["master"]].add(row)
            if row["instance"].startswith("clock_delay"):
                delay_buffers.add(row)
    standard = cells.count - by_kind["physical"].count

    # Correlate with sign-off
    liberty_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    table_mw = figures["power_mw"] - liberty_mw
    reference_mw = figures["power_mw"] - figures["macro_power_mw"]
    checks = [
        ("standard cells", cells.total, reference_mw),
        ("total", everything.total + table_mw, figures["power_mw"]),
        ("internal", everything.internal, figures["internal_power_mw"]),
        ("switching", everything.switching, figures["switching_power_mw"]),
        ("leakage", everything.leakage, figures["leakage_power_mw"]),
    ]
    correlation = {}
    for name, ours, theirs in checks:
        correlation[name] = {"this_mw": ours, "signoff_mw": theirs, "difference_mw": ours - theirs,
                             "difference_pct": 100.0 * (ours - theirs) / theirs}
        print(f"power breakdown: {name} {ours:.4f} mW against sign-off's {theirs:.4f} mW "
              f"({correlation[name]['difference_pct']:+.3f}%)")
    for name in ("standard cells", "total"):
        if abs(correlation[name]["difference_pct"]) > LIMIT_PCT:
            fail(f"{name} differs from sign-off's by {correlation[name]['difference_pct']:+.3f}%, "
                 f"more than {LIMIT_PCT}%")
    worst_kind = max(differences, key=lambda kind: abs(differences[kind]))

    # Write the tables
    command = " ".join(["scripts/power_breakdown.py"] + sys.argv[1:])
    text = paragraph(f"Made by scripts/power_breakdown.py from ``{source}``, with sign-off's figures from "
                     f"``{args.signoff_report}``:")
    text += [".. code-block:: text", "", "   " + command, ""]

    text += ["Sign-off's figures", "~~~~~~~~~~~~~~~~~~", ""]
    signoff_rows = [[name, mw(value)] for name, value in figures.items()]
    signoff_rows.append(["power_mw - macro_power_mw", mw(reference_mw)])
    text += [table(["figure", "mW"], signoff_rows), ""]
    text += paragraph(f"The macro figure holds {table_mw:.3f} mW of table power on top of the SRAMs' Liberty "
                      f"power, so the standard cells take {reference_mw:.3f} mW.")

    text += ["Correlation", "~~~~~~~~~~~", ""]
    text += [table(["figure", "this script mW", "sign-off mW", "difference mW", "difference %"],
                   [[name, mw(item["this_mw"]), mw(item["signoff_mw"]), f"{item['difference_mw']:+.4f}",
                     f"{item['difference_pct']:+.3f}"] for name, item in correlation.items()]), ""]
    labels = dict(KINDS + [("macro", "SRAM macros")])
    text += paragraph(f"The total adds the table power to the Liberty power of every instance. {differing} "
                      f"instances differ from sign-off's own table by more than 0.1 uW, and the largest part of "
                      f"the difference ({differences[worst_kind]:+.4f} mW) is in the {labels[worst_kind]}.")

    text += ["By kind", "~~~~~~~", ""]
    kind_rows = []
    for kind, label in KINDS:
        sums = by_kind[kind]
        kind_rows.append([label, sums.count, mw(sums.internal), mw(sums.switching), mw(sums.leakage),
                          mw(sums.total), pct(sums.total, cells.total)])
    kind_rows.append(["standard cells", cells.count, mw(cells.internal), mw(cells.switching), mw(cells.leakage),
                      mw(cells.total), "100.0"])
    kind_rows.append(["SRAM macros (Liberty)", macros.count, mw(macros.internal), mw(macros.switching),
                      mw(macros.leakage), mw(macros.total), "-"])
    text += [table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of cells"],
                   kind_rows), ""]
    text += paragraph("Flip-flops, clock gates, macros and fill cells are told by their masters, the rest by "
                      "their names: clkbuf*, clkload*, clknet*, clock_delay*, sram_clock* and cts* for the clock "
                      "trees, hold* and eco_port_hold* for hold buffers, place*, rebuffer*, wire*, split*, "
                      "input*, output* and clone* for placement and repair, scan_* for the scan enable tree and "
                      "scan port buffers, _* for synthesized logic and eco_* for the ECO's logic.")

    text += ["By unit", "~~~~~~~", ""]
    unit_rows = []
    for unit, sums in sorted(by_unit.items(), key=lambda item: -item[1].total):
        unit_rows.append([unit, sums.count, unit_flops[unit], mw(sums.leakage), mw(sums.total),
                          pct(sums.total, cells.total), mw(unit_macros.get(unit, 0.0))])
    text += [table(["unit", "cells", "flip-flops", "leakage mW", "total mW", "% of cells", "SRAM Liberty mW"],
                   unit_rows), ""]
    text += paragraph("A flip-flop, clock gate or SRAM takes the unit in its name, and any other cell the unit "
                      "of the first of them that its output reaches, walking forward through other cells (or, "
                      "where it reaches none, of the nearest one that drives it). Fill, decap and tap cells are "
                      "left out, and the clock trees' dummy loads, which drive nothing, have no unit.")

    text += ["By clock domain", "~~~~~~~~~~~~~~~", ""]
    domain_rows = []
    for (domain, root), groups in sorted(by_root.items(), key=lambda item: -sum(
            sums.total for sums in item[1].values())):
        flops = groups["flops"]
        clock = groups["clock"]
        other = groups["other"]
        domain_rows.append([domain, short_root(root), flops.count, mw(flops.total), clock.count, mw(clock.total),
                            other.count, mw(other.total), mw(flops.total + clock.total + other.total)])
    text += [table(["domain", "root", "flip-flops", "mW", "clock cells", "mW", "other cells", "mW", "total mW"],
                   domain_rows), ""]
    text += paragraph("A flip-flop belongs to the root of its clock tree, found by walking back from its clock "
                      "pin through buffers and inverters to a clock gate, the clk_cfg mux or the clk_dp port. "
                      "Clock gates and the mux take the tree that they start, other clock cells the tree they "
                      "sit in, and every other cell the domain of the register that gave it its unit. Standard "
                      "cells only.")

    text += ["Leakage by threshold voltage", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    threshold_rows = []
    for _, name in THRESHOLDS:
        sums = by_threshold[name]
        threshold_rows.append([name, sums.count, mw(sums.leakage), pct(sums.leakage, cells.leakage),
                               mw(sums.total)])
    threshold_rows.append(["SRAM macros", macros.count, mw(macros.leakage), "-", mw(macros.total)])
    text += [table(["threshold", "cells", "leakage mW", "% of cell leakage", "total mW"], threshold_rows), ""]

    text += ["Counts", "~~~~~~", ""]
    hold_rows = [[label, by_hold[name].count, mw(by_hold[name].total)] for name, label in HOLD_CLASSES]
    hold_rows.append(["all hold buffers", by_kind["hold"].count, mw(by_kind["hold"].total)])
    text += [table(["hold buffer drives", "cells", "mW"], hold_rows), ""]
    text += paragraph("A chain of hold buffers is followed to its end. A buffer fed straight from an input port "
                      "counts as a port one.")
    master_rows = [[master, sums.count, mw(sums.total)]
                   for master, sums in sorted(clock_masters.items(), key=lambda item: (-item[1].count, item[0]))]
    text += [table(["clock-tree master", "cells", "mW"], master_rows), ""]
    text += paragraph(f"The trees hold {delay_buffers.count} delay buffers (clock_delay*, "
                      f"{mw(delay_buffers.total)} mW). {slvt} of {standard} standard cells are SLVT "
                      f"({100.0 * slvt / standard:.2f}%), fill, decap and tap cells aside.")

    with open(args.rst, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print(f"power breakdown: tables written to {args.rst}")

    # Write the figures for later comparison
    if args.json:
        data = {
            "made_by": "scripts/power_breakdown.py",
            "source": source,
            "signoff_report": args.signoff_report,
            "signoff": figures,
            "table_power_mw": table_mw,
            "correlation": correlation,
            "difference_by_kind_mw": dict(differences),
            "standard_cells": cells.as_dict(),
            "macros": macros.as_dict(),
            "by_kind": {kind: by_kind[kind].as_dict() for kind, _ in KINDS + [("macro", "")]},
            "by_unit": {unit: dict(sums.as_dict(), flops=unit_flops[unit], macro_mw=unit_macros.get(unit, 0.0))
                        for unit, sums in by_unit.items()},
            "by_domain": [{"domain": domain, "root": root,
                           **{group: sums.as_dict() for group, sums in groups.items()}}
                          for (domain, root), groups in by_root.items()],
            "by_threshold": {name: sums.as_dict() for name, sums in by_threshold.items()},
            "hold_buffers": {name: sums.as_dict() for name, sums in by_hold.items()},
            "clock_tree_masters": {master: sums.as_dict() for master, sums in clock_masters.items()},
            "delay_buffers": delay_buffers.as_dict(),
            "slvt": {"count": slvt, "standard_cells": standard, "share_pct": 100.0 * slvt / standard},
        }
        with open(args.json, "w") as stream:
            json.dump(data, stream, indent=1, sort_keys=True)
        print(f"power breakdown: figures written to {args.json}")


if __name__ == "__main__":
    main()
