#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
mkdir -p $out
step_prefix=ci
source scripts/steps.sh

placed=build/dse/results/ihp-sg13g2/dse/base/3_3_place_gp.odb

step model python3 model/test_model.py
step signoff_function signoff_step signoff/dse.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/signoff
step xcheck env BUILD=$out/xcheck bash scripts/run_xcheck.sh
step xcheck_fault env BUILD=$out/xcheck bash tests/xcheck/fault.sh
step taps32 env BUILD=$out/taps32 bash scripts/run_taps32.sh
step taps32_fault env BUILD=$out/taps32 bash tests/extra/taps32_fault.sh
step antenna_unit env BUILD=$out/antenna bash tests/antenna/run.sh
step place make place NUM_CORES=$jobs
step signoff_early signoff_step signoff/dse.toml --early $placed -j 4 --out $out/early
step floorplan make check-floorplan NUM_CORES=$jobs
step floorplan_fault make check-floorplan-fault NUM_CORES=$jobs

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
