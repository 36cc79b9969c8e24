#!/usr/bin/env python3
"""Clock tree targets and the crossing report."""

import csv
import sys
from pathlib import Path

INSERTION_LIMIT_PS = {"clk_dp": 350.0, "clk_d2": 420.0, "clk_d4": 420.0}
SKEW_LIMIT_PS = 80.0
CORNERS = ("SS", "FF")
RELATED = ("clk_dp", "clk_d2", "clk_d4")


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


def main():
    report_dir = Path(sys.argv[1])
    out_path = Path(sys.argv[2])
    misses = []
    lines = []

    # Insertion delay and skew within each domain
    lines.append("Clock trees")
    lines.append(f"{'corner':6} {'clock':8} {'sinks':>6} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8} {'limit_ps':>8}")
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
            lines.append(f"{corner:6} {clock:8} {len(values):6d} {low:8.1f} {high:8.1f} {high - low:8.1f} {limit_text}")
            if limit and high > limit:
                misses.append(f"{corner} {clock}: insertion {high:.1f} ps over {limit:.0f} ps")
            if high - low > SKEW_LIMIT_PS:
                misses.append(f"{corner} {clock}: skew {high - low:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")

    # Worst path of every crossing endpoint at both corners
    merged = {}
    ports = set()
    for corner in CORNERS:
        path = report_dir / f"crossings_{corner}.tsv"
        for row in read_table(path):
            key = (row["launch_clock"], row["capture_clock"], row["endpoint"])
            entry = merged.setdefault(key, {})
            if "-" in (row["launch_arrival_ps"], row["capture_arrival_ps"]):
                ports.add(row["endpoint"])
                continue
            launch = number(row["launch_arrival_ps"], path)
            capture = number(row["capture_arrival_ps"], path)
            slack = number(row["slack_ps"], path)
            entry[(corner, row["check"])] = (row["startpoint"], launch, capture, slack)
    for key in [key for key in merged if key[2] in ports]:
        del merged[key]

    # Scan inputs carry no data in func mode, and clock-gate enables are timed by the gates' own checks
    scan_paths = [key for key in merged if key[2].endswith("/SI")]
    gate_enables = {key: merged[key] for key in merged if key[2].endswith("/ENA")}
    for key in scan_paths + list(gate_enables):
        del merged[key]
    lines.append("")
    lines.append(f"Crossings: {len(merged)} register endpoints, {len(ports)} endpoints at ports or gates left out")
    header = f"{'launch':7} {'capture':7} {'endpoint':60}"
    for corner in CORNERS:
        for check in ("setup", "hold"):
            header += f" {corner + '_' + check + '_launch':>16} {'capture':>8} {'slack':>8}"
    lines.append(header)
    worst_skew = 0.0
    for key in sorted(merged):
        entry = merged[key]
        text = f"{key[0]:7} {key[1]:7} {key[2]:60}"
        for corner in CORNERS:
            for check in ("setup", "hold"):
                value = entry.get((corner, check))
                if value is None:
                    misses.append(f"{corner} {check}: no path for crossing endpoint {key[2]}")
                    text += f" {'-':>16} {'-':>8} {'-':>8}"
                    continue
                _, launch, capture, slack = value
                text += f" {launch:16.1f} {capture:8.1f} {slack:8.1f}"
                skew = abs(capture - launch)
                worst_skew = max(worst_skew, skew)
                if skew > SKEW_LIMIT_PS:
                    misses.append(f"{corner} {check} {key[0]}->{key[1]} {key[2]}: skew {skew:.1f} ps")
                if slack < 0:
                    misses.append(f"{corner} {check} {key[0]}->{key[1]} {key[2]}: slack {slack:.1f} ps")
        lines.append(text)
    lines.append("")
    lines.append(f"Clock-gate enables from the divided clocks: {len(gate_enables)}, held to slack, not to the skew target")
    for key in sorted(gate_enables):
        for (corner, check), value in sorted(gate_enables[key].items()):
            _, launch, capture, slack = value
            lines.append(f"{key[0]:7} {key[1]:7} {key[2]:60} {corner} {check:5} launch {launch:7.1f} capture {capture:7.1f} slack {slack:8.1f}")
            if slack < 0:
                misses.append(f"{corner} {check} {key[0]}->{key[1]} {key[2]}: slack {slack:.1f} ps")
    lines.append(f"Scan inputs left out: {len(scan_paths)}")
    lines.append("")
    lines.append(f"worst crossing skew {worst_skew:.1f} ps")
    lines.append(f"misses {len(misses)}")
    lines.extend("MISS " + miss for miss in misses)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:14]))
    print(f"crossing report written to {out_path}")
    if not merged:
        sys.exit("FAIL: no crossing endpoints found")
    if misses:
        for miss in misses[:40]:
            print("MISS", miss)
        sys.exit(f"FAIL: {len(misses)} clock targets missed")
    print("PASS: clock trees and crossings")


if __name__ == "__main__":
    main()
