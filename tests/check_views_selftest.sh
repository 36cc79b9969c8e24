#!/usr/bin/env bash
# View read-back self-test

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:-$root/build/views}" && pwd) || { echo "check_views_selftest: FAIL, no views folder"; exit 1; }
work=$root/build/checks/check_views_selftest
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$work"
mkdir -p "$work/views"

# Copy the views that the read-back loads
echo "check_views_selftest: copying $views"
cp "$views"/pimc.lef "$views"/pimc.v "$views"/pimc_*.sdc "$views"/pimc_*.lib "$work/views/" || exit 1

# Rename one pin in one model
library=$work/views/pimc_func_fast.lib
sed -i 's/pin("framer_idle")/pin("framer_idel")/' "$library"
if ! grep -q 'pin("framer_idel")' "$library"; then
    echo "check_views_selftest: FAIL, no pin framer_idle in $library"
    exit 1
fi
echo "check_views_selftest: framer_idle renamed in pimc_func_fast.lib"

# Cut one model short in a second copy
mkdir -p "$work/truncated_views"
cp "$views"/pimc.lef "$views"/pimc.v "$views"/pimc_*.sdc "$views"/pimc_*.lib "$work/truncated_views/" || exit 1
head -c 20000 "$views/pimc_shift_slow.lib" > "$work/truncated_views/pimc_shift_slow.lib"
echo "check_views_selftest: pimc_shift_slow.lib cut to 20000 bytes"

# Move one pin of the abstract by 0.1 um in a third copy
mkdir -p "$work/moved_views"
cp "$views"/pimc.lef "$views"/pimc.v "$views"/pimc_*.sdc "$views"/pimc_*.lib "$work/moved_views/" || exit 1
if ! awk '/^ *PIN rx_out_valid$/ { pin = 1 }
          pin && !moved && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.1); $5 = sprintf("%.3f", $5 + 0.1); moved = 1 }
          { print }
          END { exit !moved }' "$views/pimc.lef" > "$work/moved_views/pimc.lef"; then
    echo "check_views_selftest: FAIL, no RECT of pin rx_out_valid in $views/pimc.lef"
    exit 1
fi
echo "check_views_selftest: rx_out_valid moved north by 0.1 um in pimc.lef"

# Expect every copy to fail and the views themselves to pass
status=0
echo "check_views_selftest: renamed pin"
if python3 "$root/scripts/check_views.py" "$work/views" "$work/renamed" --platform "$platform"; then
    echo "check_views_selftest: FAIL, the renamed pin passed"
    status=1
fi
echo "check_views_selftest: truncated model"
if python3 "$root/scripts/check_views.py" "$work/truncated_views" "$work/truncated" --platform "$platform"; then
    echo "check_views_selftest: FAIL, the truncated model passed"
    status=1
fi
echo "check_views_selftest: moved pin"
if python3 "$root/scripts/check_views.py" "$work/moved_views" "$work/moved" --platform "$platform" | tee "$work/moved.log"; then
    echo "check_views_selftest: FAIL, the moved pin passed"
    status=1
elif ! grep -q "^FAIL: pimc.lef: pin rx_out_valid: moved" "$work/moved.log"; then
    echo "check_views_selftest: FAIL, the moved pin failed without naming rx_out_valid"
    status=1
fi
echo "check_views_selftest: views as written"
python3 "$root/scripts/check_views.py" "$views" "$work/good" --platform "$platform" || status=1
if [[ $status -eq 0 ]]; then echo "check_views_selftest: pass"; else echo "check_views_selftest: FAIL"; fi
exit $status
