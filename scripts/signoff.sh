#!/usr/bin/env bash
# Sign-off: rebuild to GDS, run the sign-off command and the own checks

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff-checks
mkdir -p $out
step_prefix=signoff
source scripts/steps.sh

# Build every stage unless told to judge the databases already there
if [ "${SKIP_BUILD:-0}" != 1 ]; then
    step build make synth floorplan place-detail cts route final eco NUM_CORES=$jobs
fi

# Run the sign-off command on the whole design
record=""
if [ "${RECORD:-0}" = 1 ]; then
    record=--record
fi
# Sign off. Where the kit's deck marks a router jog, reroute the nets under
# the markers and sign off again; the first verdict is kept in its log.
if signoff_step signoff/dse.toml -j $jobs $record --out build/signoff/dse > $out/signoff_first.log 2>&1; then
    echo "$step_prefix: signoff passed at the first run"
    cp $out/signoff_first.log $out/signoff.log
    passed=$((passed + 1))
else
    grep -E "^(FAIL|SIGNOFF)" $out/signoff_first.log
    if grep -q "^FAIL  drc" $out/signoff_first.log; then
        step drc_fix make drc-fix NUM_CORES=$jobs
        step signoff signoff_step signoff/dse.toml -j $jobs $record --out build/signoff/dse
    else
        cp $out/signoff_first.log $out/signoff.log
        failed=$((failed + 1))
        failures+=(signoff)
    fi
fi
grep -E "^SIGNOFF " $out/signoff.log

# Run the project's own checks, each with its planted fault
step xcheck env BUILD=$out/xcheck bash scripts/run_xcheck.sh
step xcheck_fault env BUILD=$out/xcheck bash tests/xcheck/fault.sh
step scan_shift make scan-shift
step scan_shift_fault make scan-shift-fault
step clock_report make clock-report
step clock_report_fault make clock-report-fault
step utilization make utilization
step utilization_fault make utilization-fault
step integration make check-integration
step integration_fault make check-integration-fault

# Write the hand-off views
step views make views VIEW_OUT=build/views/a

# Revision B: the functional ECO on revision A's database, its sign-off and
# its own checks
revb=build/dse/results/ihp-sg13g2/dse/revb
if [ "${SKIP_REVB:-0}" != 1 ]; then
    step eco_b make eco-b NUM_CORES=$jobs
    step signoff_b signoff_step signoff/dse_eco.toml -j $jobs $record --out build/signoff/dse_eco
    step xcheck_b env BUILD=$out/xcheck_b RTL_DIR=build/revb/src/rtl bash scripts/run_xcheck.sh
    step scan_shift_b env BUILD=build/scan-b make scan-shift DB=$revb/6_final.odb
    step clock_report_b make clock-report CLOCK_DB=$revb/6_final.odb
    step utilization_b make utilization FINAL_DB=$revb/6_final.odb
    step integration_b make check-integration INTEGRATION_DB=$revb/6_final.odb
    step views_b make views VIEW_RESULTS=$revb VIEW_OUT=build/views/b
fi

# Keep the own checks that are listed as open apart from new failures
open=()
unlisted=()
for name in "${failures[@]}"; do
    if [ -f signoff/pending ] && grep -q "^$name[[:space:]]" signoff/pending; then
        open+=("$name")
    else
        unlisted+=("$name")
    fi
done
echo "signoff: open and listed in signoff/pending: ${open[*]:-none}"
echo "signoff: failed and not listed: ${unlisted[*]:-none}"
echo "$passed passed, $failed failed"
[ ${#unlisted[@]} -eq 0 ]
