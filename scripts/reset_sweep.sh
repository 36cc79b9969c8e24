#!/usr/bin/env bash
# Reset sweep over the clock-crossing transfers

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-$root/rtl/files.f}
work=${2:-$root/build/checks/reset_sweep}
seed=${3:-${SWEEP_SEED:-$(( $(od -An -N4 -tu4 /dev/urandom) % 1000000 + 1 ))}}
jobs=${SWEEP_JOBS:-4}
mkdir -p "$work"
cd "$root" || exit 1

# Cases each group must run: offsets times three reset kinds, and the seven bench-gap cases
declare -A expected=([settings]=192 [snapshot]=168 [table]=132 [table_read]=132 [refused_write]=288 [refused_read]=288
                     [live]=48 [meter]=24 [gaps]=7)
groups=${SWEEP_GROUPS:-settings snapshot table table_read refused_write refused_read live meter gaps}
for group in $groups; do
    if [[ -z ${expected[$group]:-} ]]; then
        echo "reset_sweep: unknown group $group"
        echo "reset_sweep: FAIL"
        exit 1
    fi
done

echo "reset_sweep: seed $seed (rerun with: scripts/reset_sweep.sh $list $work $seed)"
echo "$seed" > "$work/seed"
start=$(date +%s)

# Resolve the file list against the checkout, so that a list elsewhere can name rtl/ files
sources=()
while read -r file; do
    [[ -z $file || $file == \#* || $file == //* ]] && continue
    [[ $file == /* ]] || file=$root/$file
    sources+=("$file")
done < "$list"

# Build with Verilator
echo "reset_sweep: building from $list"
rm -rf "$work/obj"
if ! timeout 900 verilator --binary --timing --assert -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module reset_sweep_tb -Mdir "$work/obj" -o reset_sweep "${sources[@]}" \
        tests/kit_cells.v tests/fakeram_models.sv tb/sweep/reset_sweep_tb.sv > "$work/build.log" 2>&1 \
        || [[ ! -x $work/obj/reset_sweep ]]; then
    grep -E '%Error' "$work/build.log" | head -20
    echo "reset_sweep: build failed, log $work/build.log"
    echo "reset_sweep: FAIL"
    exit 1
fi
echo "reset_sweep: built in $(( $(date +%s) - start )) s"

# Run the groups, at most $jobs at a time
for group in $groups; do
    rm -f "$work/$group.log" "$work/$group.rc"
done
for group in $groups; do
    while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
        wait -n
    done
    echo "reset_sweep: $group started"
    # Cap each simulation at 1.4 GB, so that four stay under 6 GB and a runaway run fails on its own
    (
        ulimit -v 1400000
        timeout 600 "$work/obj/reset_sweep" +group="$group" +seed="$seed" > "$work/$group.log" 2>&1
        echo $? > "$work/$group.rc"
        echo "reset_sweep: $group finished: $(grep -h '^SWEEP' "$work/$group.log" || echo 'no summary line')"
    ) &
done
wait

# Collect the cases per group and reset kind
failed=0
total=0
passed=0
takes=0
takes_met_reset=0
changes_under_take=0
printf '%-13s %-10s %6s %6s %6s\n' transfer reset run passed failed
for group in $groups; do
    log=$work/$group.log
    rc=$(cat "$work/$group.rc" 2>/dev/null || echo missing)
    run_group=$(grep -c "^CASE $group" "$log" 2>/dev/null)
    [[ $group == gaps ]] && run_group=$(grep -c '^CASE gaps_' "$log" 2>/dev/null)
    for kind in rst_dp_n rst_cfg_n both; do
        [[ $group == gaps && $kind != rst_dp_n ]] && continue
        pattern="^CASE $group $kind "
        [[ $group == gaps ]] && pattern='^CASE gaps_'
        run=$(grep -cE "$pattern" "$log" 2>/dev/null)
        pass=$(grep -E "$pattern" "$log" 2>/dev/null | grep -c ' PASS$')
        printf '%-13s %-10s %6d %6d %6d\n' "$group" "$([[ $group == gaps ]] && echo '-' || echo $kind)" \
            "$run" "$pass" $((run - pass))
        total=$((total + run))
        passed=$((passed + pass))
    done
    if [[ $rc != 0 ]]; then
        echo "reset_sweep: $group exited with $rc, log $log"
        failed=1
    fi
    if ! grep -q "^SWEEP $group: .* 0 failed, 0 errors" "$log" 2>/dev/null; then
        echo "reset_sweep: $group has failures or no summary, log $log"
        grep -E '^CASE .* FAIL$|error:|%Error' "$log" 2>/dev/null | head -12
        failed=1
    fi
    if [[ $run_group -ne ${expected[$group]} ]]; then
        echo "reset_sweep: $group ran $run_group cases, expected ${expected[$group]}"
        failed=1
    fi

    # Check the snapshot hold monitor's counts
    # The snapshot group must have met rst_d4 in an open take at least once, or its rst_dp_n cases proved nothing.
    hold=$(grep -h "^HOLD $group: " "$log" 2>/dev/null | head -1)
    pattern='^HOLD [a-z_]+: ([0-9]+) takes, ([0-9]+) snapshot changes, ([0-9]+) takes met by rst_d4, '
    pattern+='([0-9]+) changes under a take$'
    if [[ ! $hold =~ $pattern ]]; then
        echo "reset_sweep: $group has no snapshot hold counts, log $log"
        failed=1
        continue
    fi
    takes=$((takes + BASH_REMATCH[1]))
    takes_met_reset=$((takes_met_reset + BASH_REMATCH[3]))
    changes_under_take=$((changes_under_take + BASH_REMATCH[4]))
    if [[ ${BASH_REMATCH[1]} -eq 0 ]]; then
        echo "reset_sweep: $group saw no snapshot taken by the ring"
        failed=1
    fi
    if [[ ${BASH_REMATCH[4]} -ne 0 ]]; then
        echo "reset_sweep: $group changed the snapshot under the ring's take ${BASH_REMATCH[4]} times"
        failed=1
    fi
    if [[ $group == snapshot && ${BASH_REMATCH[3]} -eq 0 ]]; then
        echo "reset_sweep: no snapshot take met rst_d4, so the hold check was not exercised"
        failed=1
    fi
done

echo "reset_sweep: $(( $(date +%s) - start )) s, seed $seed"
echo "$total cases, $passed passed, $((total - passed)) failed"
echo "snapshot hold: $takes takes, $takes_met_reset met by rst_d4, $changes_under_take changes under a take"
if [[ $failed -ne 0 ]]; then
    echo "reset_sweep: FAIL"
    exit 1
fi
echo "reset_sweep: pass"
