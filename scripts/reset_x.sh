#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-$root/rtl/files.f}
work=${2:-$root/build/checks/reset_x}
mkdir -p "$work"
cd "$root" || exit 1

# Resolve the file list against the checkout, so that a list elsewhere can name rtl/ files
sources=()
while read -r file; do
    [[ -z $file || $file == \#* || $file == //* ]] && continue
    [[ $file == /* ]] || file=$root/$file
    sources+=("$file")
done < "$list"

# Build with Icarus
# Icarus prints a "sorry" note for every constant select in an always_comb, so those lines are left in the log only.
start=$(date +%s)
echo "reset_x: building from $list"
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "${sources[@]}" \
        tests/kit_cells.v tests/fakeram_models.sv tests/reset_x_tb.sv > "$work/build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$work/build.log" | head -40
    echo "reset_x: build failed, log $work/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each reset order, with clk_cfg at several offsets from clk_dp
passed=0
failed=0
for run in "together 0.0" "together 3.7" "dp_first 7.1" "cfg_first 2.3"; do
    read -r name offset <<< "$run"
    log=$work/${name}_$offset.log
    timeout 300 vvp -n "$work/reset_x.vvp" +case="$name" +cfg_offset_ns="$offset" > "$log" 2>&1
    if grep -q '^1 passed, 0 failed$' "$log"; then
        passed=$((passed + 1))
        echo "reset_x: $name, clk_cfg offset $offset ns: pass"
    else
        failed=$((failed + 1))
        echo "reset_x: $name, clk_cfg offset $offset ns: FAIL, log $log"
        grep -E 'FAIL|ERROR|error' "$log" | head -5
    fi
done

echo "reset_x: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
