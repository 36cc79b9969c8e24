#!/usr/bin/env bash
# Reset sweep self-test

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# A fixed seed keeps the self-test repeatable. The bad copy below failed 2 to 8 settings cases on each of ten seeds.
seed=${1:-1}
work=${2:-$root/build/checks/reset_sweep_selftest}
mkdir -p "$work"
cd "$root" || exit 1

# Copy the ring with the settings take ignoring the ring reset level
sed "/clk_d2 domain: settings/,/assign set_cancel/{/\.q /!s/ring_reset_sync/1'b0/g}" rtl/pimc_ring.sv \
    > "$work/pimc_ring.sv"
changed=$(diff rtl/pimc_ring.sv "$work/pimc_ring.sv" | grep -c '^>')
if [[ $changed -lt 5 ]]; then
    echo "reset_sweep_selftest: FAIL, only $changed uses of the ring reset level found to remove"
    exit 1
fi
sed "s|^rtl/pimc_ring.sv$|$work/pimc_ring.sv|" rtl/files.f > "$work/files.f"
if ! grep -q "^$work/pimc_ring.sv$" "$work/files.f"; then
    echo "reset_sweep_selftest: FAIL, rtl/pimc_ring.sv not found in rtl/files.f"
    exit 1
fi

# Expect the copy to fail
echo "reset_sweep_selftest: RTL whose settings take ignores the ring reset level ($changed lines changed), seed $seed"
if scripts/reset_sweep.sh "$work/files.f" "$work/bad" "$seed"; then
    echo "reset_sweep_selftest: FAIL, the ignored ring reset level was not seen"
    exit 1
fi
if ! grep -q '^CASE settings rst_cfg_n .* FAIL$' "$work/bad/settings.log"; then
    echo "reset_sweep_selftest: FAIL, the copy failed for another reason than a settings case in rst_cfg_n"
    exit 1
fi
echo "reset_sweep_selftest: copy fails in $(grep -c ' FAIL$' "$work/bad/settings.log") settings cases, as expected"

# Copy the ring with the snapshot captured in rst_d4
mkdir -p "$work/snapshot"
sed '/assign snapshot_load =/s/ && !rst_d4;/;/' rtl/pimc_ring.sv > "$work/snapshot/pimc_ring.sv"
changed=$(diff rtl/pimc_ring.sv "$work/snapshot/pimc_ring.sv" | grep -c '^>')
if [[ $changed -ne 1 ]]; then
    echo "reset_sweep_selftest: FAIL, the snapshot load's rst_d4 term not found once"
    exit 1
fi
sed "s|^rtl/pimc_ring.sv$|$work/snapshot/pimc_ring.sv|" rtl/files.f > "$work/snapshot/files.f"

# Expect the snapshot group to fail on the copy through the hold check
# Only the snapshot group is run, to keep the self-test short.
echo "reset_sweep_selftest: RTL whose snapshot is captured in rst_d4, snapshot group, seed $seed"
if SWEEP_GROUPS=snapshot scripts/reset_sweep.sh "$work/snapshot/files.f" "$work/snapshot/run" "$seed"; then
    echo "reset_sweep_selftest: FAIL, the snapshot changed in rst_d4 was not seen"
    exit 1
fi
log=$work/snapshot/run/snapshot.log
if ! grep -q '^\[.*\] error: snapshot rst_dp_n offset [0-9]*: snapshot .* changed while the ring was taking it' "$log"; then
    echo "reset_sweep_selftest: FAIL, the copy failed for another reason than the hold check in rst_dp_n"
    exit 1
fi
echo "reset_sweep_selftest: copy fails $(grep -c '^CASE snapshot rst_dp_n .* FAIL$' "$log") snapshot cases in rst_dp_n, as expected"

# Expect the checkout to pass the whole sweep
echo "reset_sweep_selftest: RTL as checked in"
if ! scripts/reset_sweep.sh rtl/files.f "$work/good" "$seed"; then
    echo "reset_sweep_selftest: FAIL, the checked-in RTL fails the sweep in: $(grep -l ' FAIL$' "$work"/good/*.log | xargs -r -n1 basename | tr '\n' ' ')"
    exit 1
fi
settings_pass=$(grep -c '^CASE settings .* PASS$' "$work/good/settings.log" 2>/dev/null)
if [[ $settings_pass -ne 192 ]]; then
    echo "reset_sweep_selftest: FAIL, the checked-in RTL passes $settings_pass of 192 settings cases"
    exit 1
fi
echo "reset_sweep_selftest: checked-in RTL passes the whole sweep, 192 of 192 settings cases"
echo "reset_sweep_selftest: pass"
