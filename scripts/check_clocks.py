#!/usr/bin/env python3
"""Clock tree targets and the crossing report."""

import argparse
import csv
import hashlib
import sys
from pathlib import Path

INSERTION_LIMIT_PS = {"clk_dp": 350.0, "clk_d2": 420.0, "clk_d4": 420.0}
SKEW_LIMIT_PS = 80.0
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
RELATED = ("clk_dp", "clk_d2", "clk_d4")
CLASSES = ("registers", "gate enables", "scan inputs", "ports")

REASONS = {
    "gate enables": "The enable of a clock gate is captured on clk_dp ahead of the dividers, so its capture arrival "
    "is upstream of every register by design. It is held to slack, not to the skew target.",
    "scan inputs": "scan_en is held at 0 in func, so a scan input carries no data. The path from scan_in has a "
    "one-period bound and no hold check here, and the shift mode times it in full.",
    "ports": "One end is a port, which has no clock pin in the block, so that arrival is the top level's and shows "
    "as -. Sign-off times the port's budget in both modes, and the scan outputs among them carry no data in func.",
}


def read_table(path):
    if not path.is_file():
        sys.exit(f"FAIL: missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL: {path} has no rows")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"FAIL: unparsed number '{text}' in {path}")


def arrival(text, path):
    return None if text == "-" else number(text, path)


def sha256(path):
    if not path.is_file():
        sys.exit(f"FAIL: missing database {path}")
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(row):
    if row["endpoint"].endswith("/SI"):
        return "scan inputs"
    if row["endpoint"].endswith("/ENA"):
        return "gate enables"
    if "-" in (row["launch_arrival_ps"], row["capture_arrival_ps"]):
        return "ports"
    return "registers"


def show(value):
    return f"{'-':>8}" if value is None else f"{value:8.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("out_path", type=Path)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--report-only", action="store_true")
    arguments = parser.parse_args()
    report_dir = arguments.report_dir
    misses = []
    trees = []

    # Insertion delay and skew within each domain
    trees.append("Clock trees")
    trees.append(f"{'corner':6} {'clock':8} {'sinks':>6} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8} {'limit_ps':>8}")
    for corner in CORNERS:
        path = report_dir / f"sinks_{corner}.tsv"
        arrivals = {}
        for row in read_table(path):
            arrivals.setdefault(row["clock"], []).append(number(row["arrival_ps"], path))
        for clock in RELATED + ("clk_cfg",):
            values = arrivals.get(clock)
            if not values:
                misses.append(f"{corner} {clock}: no sinks")
                continue
            low = min(values)
            high = max(values)
            limit = INSERTION_LIMIT_PS.get(clock)
            limit_text = f"{limit:8.1f}" if limit else f"{'-':>8}"
            trees.append(f"{corner:6} {clock:8} {len(values):6d} {low:8.1f} {high:8.1f} {high - low:8.1f} {limit_text}")
            if limit and high > limit:
                misses.append(f"{corner} {clock}: insertion {high:.1f} ps over {limit:.0f} ps")
            if high - low > SKEW_LIMIT_PS:
                misses.append(f"{corner} {clock}: skew {high - low:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")

    # Merge the worst path of every crossing endpoint over both corners
    merged = {}
    classes = {}
    counts = {}
    for corner in CORNERS:
        path = report_dir / f"crossings_{corner}.tsv"
        for row in read_table(path):
            if row["check"] not in CHECKS or row["launch_clock"] not in RELATED or row["capture_clock"] not in RELATED:
                sys.exit(f"FAIL: unparsed row in {path}: {row}")
            key = (row["launch_clock"], row["capture_clock"], row["endpoint"])
            kind = classify(row)
            classes[key] = kind
            values = (row["startpoint"], arrival(row["launch_arrival_ps"], path),
                      arrival(row["capture_arrival_ps"], path), number(row["slack_ps"], path))
            merged.setdefault(key, {})[(corner, row["check"])] = values
            count_key = (key[0], key[1], corner, row["check"])
            counts.setdefault(count_key, dict.fromkeys(CLASSES, 0))[kind] += 1
    if not merged:
        sys.exit("FAIL: no crossing endpoints found")

    # Hold register crossings to slack and skew at both corners
    sections = {kind: [] for kind in CLASSES}
    worst_skew = 0.0
    for key in sorted(merged):
        entry = merged[key]
        kind = classes[key]
        text = f"{key[0]:7} {key[1]:7} {key[2]:60}"
        for corner in CORNERS:
            for check in CHECKS:
                value = entry.get((corner, check))
                if value is None:
                    if kind == "registers":
                        misses.append(f"{corner} {check}: no path for crossing endpoint {key[2]}")
                    text += f" {'-':>8} {'-':>8} {'-':>8}"
                    continue
                _, launch, capture, slack = value
                text += f" {show(launch)} {show(capture)} {slack:8.1f}"
                if slack < 0:
                    misses.append(f"{corner} {check} {key[0]}->{key[1]} {key[2]}: slack {slack:.1f} ps")
                if kind == "registers":
                    skew = abs(capture - launch)
                    worst_skew = max(worst_skew, skew)
                    if skew > SKEW_LIMIT_PS:
                        misses.append(f"{corner} {check} {key[0]}->{key[1]} {key[2]}: skew {skew:.1f} ps")
        sections[kind].append(text)
    if not sections["registers"]:
        sys.exit("FAIL: no register crossing endpoints found")

    # Write the header and the counts
    database = arguments.database.resolve()
    lines = [
        "pimc crossing report",
        "",
        "The worst setup and hold path of every endpoint between clk_dp, clk_d2 and clk_d4, in func mode at SS and FF,",
        "on the extracted parasitics of the final layout with propagated clocks. Launch and capture are the clock",
        "arrivals at the two registers' clock pins, in ps. No false path or multicycle covers a register crossing, so",
        "each has a setup and a hold path at both corners, or it is listed as a miss. Gate enables, scan inputs and",
        "ports are listed in their own sections below with the reason.",
        "",
        f"database     {database}",
        f"sha256       {sha256(database)}",
        f"run          {arguments.run}",
        f"constraints  constraints/func.sdc",
        f"skew limit   {SKEW_LIMIT_PS:.0f} ps between launch and capture",
        "",
        "Endpoints per clock pair and corner",
        f"{'launch':7} {'capture':7} {'corner':6} {'check':5} " + " ".join(f"{kind:>12}" for kind in CLASSES),
    ]
    for launch in RELATED:
        for capture in RELATED:
            for corner in CORNERS:
                for check in CHECKS:
                    found = counts.get((launch, capture, corner, check))
                    if launch == capture or found is None:
                        continue
                    lines.append(f"{launch:7} {capture:7} {corner:6} {check:5} "
                                 + " ".join(f"{found[kind]:12d}" for kind in CLASSES))
    lines.append(f"{'all':7} {'':7} {'':6} {'':5} " + " ".join(
        f"{sum(1 for key in merged if classes[key] == kind):12d}" for kind in CLASSES) + "  endpoints")
    lines.append(f"worst register crossing skew {worst_skew:.1f} ps")
    lines.append(f"misses {len(misses)}")
    summary_length = len(lines)
    lines.append("")
    lines.extend(trees)

    # Write one section for each class
    header = f"{'launch':7} {'capture':7} {'endpoint':60}"
    for corner in CORNERS:
        for check in CHECKS:
            header += f" {corner + '_' + check:>8} {'capture':>8} {'slack':>8}"
    titles = {
        "registers": f"Register crossings, held to slack and to {SKEW_LIMIT_PS:.0f} ps of skew",
        "gate enables": "Clock-gate enables",
        "scan inputs": "Scan inputs",
        "ports": "Ports",
    }
    for kind in CLASSES:
        lines.append("")
        lines.append(f"{titles[kind]}: {len(sections[kind])} endpoints")
        if kind in REASONS:
            lines.append(REASONS[kind])
        if sections[kind]:
            lines.append(header + ("  (launch, capture, slack)" if kind == "registers" else ""))
            lines.extend(sections[kind])
    lines.append("")
    lines.append(f"misses {len(misses)}")
    lines.extend("MISS " + miss for miss in misses)
    arguments.out_path.parent.mkdir(parents=True, exist_ok=True)
    arguments.out_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[8:summary_length]))
    print(f"crossing report written to {arguments.out_path}")

    # Judge the targets unless only the report is asked for
    if misses:
        for miss in misses[:40]:
            print("MISS", miss)
        if arguments.report_only:
            print(f"report only: {len(misses)} clock targets missed, left to make check-clocks")
            return
        sys.exit(f"FAIL: {len(misses)} clock targets missed")
    print("PASS: clock trees and crossings")


if __name__ == "__main__":
    main()
