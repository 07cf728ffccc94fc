#!/usr/bin/env bash
# Show that the 32-tap check fails with a tap index compared in five bits

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/taps32}-fault
rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# Narrow the COEF address decode in a copy, so that 32 wraps to 0
sed -i "s/{1'b0, address_index\[4:0\]} < 6'(FIR_TAPS)/address_index[4:0] < 5'(FIR_TAPS)/" "$build/rtl/ahb_regs.sv"
if cmp -s rtl/ahb_regs.sv "$build/rtl/ahb_regs.sv"; then
    echo "taps32 fault: the planted fault did not apply"
    exit 1
fi

if RTL_DIR="$build/rtl" BUILD="$build" bash scripts/run_taps32.sh; then
    echo "taps32 fault: the check passed a COEF decode that refuses every tap at 32 taps"
    exit 1
fi
echo "taps32 fault: the check failed on the five-bit COEF decode, as it must"
