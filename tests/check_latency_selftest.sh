#!/usr/bin/env bash
# Latency check self-test

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/check_latency_selftest
mkdir -p "$work"
cd "$root" || exit 1

# Pick the newest report that carries both latencies
report=$(ls -t build/signoff/*/report.json 2>/dev/null | while read -r file; do
    grep -q bench_tx_latency "$file" && grep -q bench_rx_latency "$file" && { echo "$file"; break; }
done)
if [[ -z $report ]]; then
    echo "check_latency_selftest: FAIL, no sign-off report with both latencies"
    exit 1
fi

# Make doctored copies: RX one cycle late, TX over budget, TX missing
python3 - "$report" "$work" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
copies = {
    "rx_late": {**figures, "bench_rx_latency": 7.0, "bench_max_rx_latency": 7.0},
    "tx_over": {**figures, "bench_max_tx_latency": 33.0},
    "tx_missing": {key: value for key, value in figures.items() if "tx_latency" not in key},
}
for name, doctored in copies.items():
    json.dump({**report, "figures": doctored}, open(f"{sys.argv[2]}/{name}.json", "w"), indent=1)
PYTHON

# Expect each copy to fail and the report itself to pass
status=0
for name in rx_late tx_over tx_missing; do
    echo "check_latency_selftest: $name"
    if scripts/check_latency.py "$work/$name.json"; then
        echo "check_latency_selftest: FAIL, $name passed"
        status=1
    fi
done
echo "check_latency_selftest: $report"
scripts/check_latency.py "$report" || status=1
if [[ $status -eq 0 ]]; then echo "check_latency_selftest: pass"; else echo "check_latency_selftest: FAIL"; fi
exit $status
