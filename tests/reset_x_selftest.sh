#!/usr/bin/env bash
# Reset simulation self-test

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/reset_x_selftest
mkdir -p "$work"
cd "$root" || exit 1

# Copy the RX path with the reset of rx_out_valid removed
sed '/^ *rx_out_valid <= 1.b0;/d' rtl/pimc_rx_path.sv > "$work/pimc_rx_path.sv"
if cmp -s rtl/pimc_rx_path.sv "$work/pimc_rx_path.sv"; then
    echo "reset_x_selftest: FAIL, no reset of rx_out_valid found to remove"
    exit 1
fi
sed "s|^rtl/pimc_rx_path.sv$|$work/pimc_rx_path.sv|" rtl/files.f > "$work/files.f"

# Expect the copy to fail
echo "reset_x_selftest: RTL without the rx_out_valid reset"
if scripts/reset_x.sh "$work/files.f" "$work/bad"; then
    echo "reset_x_selftest: FAIL, the missing reset was not seen"
    exit 1
fi

# Expect the checkout to pass
echo "reset_x_selftest: RTL as checked in"
if ! scripts/reset_x.sh rtl/files.f "$work/good"; then
    echo "reset_x_selftest: FAIL, the checked-in RTL fails"
    exit 1
fi
echo "reset_x_selftest: pass"
