#!/usr/bin/env bash
# Four-state reset check in Icarus

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=${BUILD:-build/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Compile the RTL with the kit's SRAM and cell models
echo "xcheck: compiling $rtl_dir with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s xcheck_tb \
    "$rtl_dir"/*.sv \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    tests/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "xcheck: FAIL (compile)"; exit 1; }

# Run and judge by the bench's own verdict
echo "xcheck: running"
timeout 600 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
grep "^XCHECK" "$build/run.log"
if grep -q "^XCHECK PASS" "$build/run.log"; then
    echo "xcheck: PASS"
else
    echo "xcheck: FAIL"
    exit 1
fi
