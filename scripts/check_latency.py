#!/usr/bin/env python3
"""Latency targets from a sign-off report."""

import json
import sys
from pathlib import Path

LIMITS = {"rx_latency": 6.0, "tx_latency": 32.0}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_latency.py build/signoff/RUN/report.json")
    path = Path(sys.argv[1])
    if path.is_dir():
        path = path / "report.json"
    if not path.is_file():
        sys.exit(f"FAIL: missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: no figures in {path} ({error})")
    print(f"check_latency: {path}")

    # Judge the worst run where the report gives one
    failures = 0
    for name, limit in LIMITS.items():
        keys = [f"bench_{name}", f"bench_max_{name}"]
        values = [figures[key] for key in keys if key in figures]
        if f"bench_{name}" not in figures:
            print(f"FAIL: bench_{name} missing")
            failures += 1
            continue
        if not all(isinstance(value, (int, float)) for value in values):
            print(f"FAIL: {name} not a number: {values}")
            failures += 1
            continue
        worst = max(values)
        verdict = "pass" if worst <= limit else "FAIL"
        print(f"{verdict}: {name} {worst:g} cycles, limit {limit:g}")
        failures += verdict != "pass"

    if failures:
        sys.exit(f"check_latency: {failures} failed")
    print("check_latency: pass")


if __name__ == "__main__":
    main()
