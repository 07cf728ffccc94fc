#!/usr/bin/env bash
# Show that the four-state check fails when a control output is left undriven

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/xcheck}-fault
rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# Disconnect lane 0's reference ready in a copy of the top
sed -i 's/\.ref_ready       (ref0_ready),/.ref_ready       (),/' "$build/rtl/dse.sv"
if cmp -s rtl/dse.sv "$build/rtl/dse.sv"; then
    echo "xcheck fault: the planted fault did not apply"
    exit 1
fi

if RTL_DIR="$build/rtl" BUILD="$build" bash scripts/run_xcheck.sh; then
    echo "xcheck fault: the check passed a design with an undriven ref0_ready"
    exit 1
fi
echo "xcheck fault: the check failed on the undriven ref0_ready, as it must"
