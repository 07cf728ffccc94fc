#!/usr/bin/env bash
# Register map check with the block built at 32 taps

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=${BUILD:-build/taps32}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Build the testbench against the RTL, the SRAM's functional model and the kit cells
echo "taps32: building $rtl_dir at FIR_TAPS = 32 into $build"
verilator --binary --timing -Wno-fatal --assert -j 4 -DFUNCTIONAL --top-module taps32_tb -I"$rtl_dir" \
    --Mdir "$build/obj" -o simv \
    "$rtl_dir"/*.sv \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    tb/ahb_master.sv tests/extra/taps32_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "taps32: FAIL (build)"; exit 1; }

# Run and judge by the bench's last verdict, with no error before it
echo "taps32: running"
timeout 120 "$build/obj/simv" +period_ns=7.52 > "$build/run.log" 2>&1 || true
grep -E "^(ERROR|BENCH)" "$build/run.log" | head -20
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/run.log" | tail -1 || true)
if [ "$verdict" = "BENCH PASS" ] && ! grep -qE "^(ERROR|BENCH FAIL)|%Error" "$build/run.log"; then
    echo "taps32: PASS"
else
    echo "taps32: FAIL"
    exit 1
fi
