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

# Run the sign-off command on the whole design, as a release when asked
record=""
if [ "${RECORD:-0}" = 1 ]; then
    record=--record
fi
# A release compares its figures with the committed record, so it cannot
# write the record itself: record first, commit runs/signoff.csv, then release
release=""
if [ "${RELEASE:-0}" = 1 ]; then
    if [ -n "$record" ]; then
        echo "signoff: RELEASE=1 and RECORD=1 exclude each other" >&2
        exit 2
    fi
    release=--release
fi

# Mend the router's Metal2 jogs before a revision's sign-off. The kit's deck
# reads a notch where an off-track pin access meets a via, which the
# router's own check does not see, so the deck runs alone first and the nets
# under its markers are rerouted.
mend_drc() {
    local name=$1 config=$2 variant=$3
    local target=build/signoff/$(basename $config .toml)-drc
    echo "$step_prefix: ${name}_drc ..."
    signoff_step $config --only drc -j $jobs --out $target > $out/${name}_drc.log 2>&1
    grep -E "^(FAIL|SIGNOFF)" $out/${name}_drc.log
    if grep -qs "<item>" $target/drc/*.lyrdb; then
        step ${name}_drc_fix make drc-fix FLOW_VARIANT=$variant DRC_SIGNOFF=$target NUM_CORES=$jobs
    elif grep -q "^FAIL  drc" $out/${name}_drc.log; then
        echo "$step_prefix: ${name}_drc failed without markers, see $out/${name}_drc.log"
    else
        echo "$step_prefix: ${name}_drc found no markers"
    fi
}

# Sign off one revision. Should the deck still mark a jog, for example one
# that the mend's reroute left, reroute the nets under the markers once more
# and sign off again; the first verdict is kept in its log.
sign_off() {
    local name=$1 config=$2 variant=$3
    local target=build/signoff/$(basename $config .toml)
    mend_drc $name $config $variant
    if signoff_step $config -j $jobs $record $release --out $target > $out/${name}_first.log 2>&1; then
        echo "$step_prefix: $name passed at the first run"
        cp $out/${name}_first.log $out/$name.log
        passed=$((passed + 1))
    else
        grep -E "^(FAIL|SIGNOFF)" $out/${name}_first.log
        if grep -q "^FAIL  drc" $out/${name}_first.log; then
            step ${name}_drc_fix make drc-fix FLOW_VARIANT=$variant DRC_SIGNOFF=$target NUM_CORES=$jobs
            step $name signoff_step $config -j $jobs $record $release --out $target
        else
            cp $out/${name}_first.log $out/$name.log
            failed=$((failed + 1))
            failures+=("$name")
        fi
    fi
    grep -E "^SIGNOFF " $out/$name.log
}
# Revision A's sign-off and own checks; SKIP_REVA=1 runs revision B's part
# alone, from revision A's database already built, beside another run's
# revision A part (SKIP_REVB=1)
if [ "${SKIP_REVA:-0}" != 1 ]; then
    sign_off signoff signoff/dse.toml base

    # The strict antenna check of revision A's GDS and its planted fault, each
    # over half an hour, in the background while the rest goes on
    background_step antenna make antenna ANTENNA_THREADS=3
    background_step antenna_fault make antenna-fault ANTENNA_THREADS=3

    # Table the power by class and unit, with its planted fault
    step power_table make power-table
    step power_table_fault make power-table-fault

    # Run the project's own checks, each with its planted fault
    step xcheck env BUILD=$out/xcheck bash scripts/run_xcheck.sh
    step xcheck_fault env BUILD=$out/xcheck bash tests/xcheck/fault.sh
    step taps32 env BUILD=$out/taps32 bash scripts/run_taps32.sh
    step taps32_fault env BUILD=$out/taps32 bash tests/extra/taps32_fault.sh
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
fi

# Revision B: the functional ECO on revision A's database, its sign-off and
# its own checks
revb=build/dse/results/ihp-sg13g2/dse/revb
if [ "${SKIP_REVB:-0}" != 1 ]; then
    step eco_b make eco-b NUM_CORES=$jobs
    step eco_b_repeat make eco-b-repeat
    sign_off signoff_b signoff/dse_eco.toml revb
    background_step antenna_b make antenna FLOW_VARIANT=revb ANTENNA_THREADS=3
    step power_table_b make power-table POWER_SIGNOFF=build/signoff/dse_eco POWER_DB=$revb/6_final.odb
    step xcheck_b env BUILD=$out/xcheck_b RTL_DIR=build/revb/src/rtl bash scripts/run_xcheck.sh
    step taps32_b env BUILD=$out/taps32_b RTL_DIR=build/revb/src/rtl bash scripts/run_taps32.sh
    step scan_shift_b env BUILD=build/scan-b make scan-shift DB=$revb/6_final.odb
    step clock_report_b make clock-report CLOCK_DB=$revb/6_final.odb
    step utilization_b make utilization FINAL_DB=$revb/6_final.odb
    step integration_b make check-integration INTEGRATION_DB=$revb/6_final.odb
    step grid_frozen_b make grid-frozen GRID_DB_B=$revb/6_final.odb
    step grid_frozen_fault make grid-frozen-fault
    step views_b make views VIEW_RESULTS=$revb VIEW_OUT=build/views/b
fi

# Collect the strict antenna checks
if [ "${SKIP_REVA:-0}" != 1 ]; then
    collect_step antenna
    collect_step antenna_fault
fi
if [ "${SKIP_REVB:-0}" != 1 ]; then
    collect_step antenna_b
fi

# Keep the own checks that are listed as open apart from new failures
open=()
unlisted=()
for name in "${failures[@]}"; do
    if [ -f tb/pending ] && grep -q "^$name[[:space:]]" tb/pending; then
        open+=("$name")
    else
        unlisted+=("$name")
    fi
done
echo "signoff: open and listed in tb/pending: ${open[*]:-none}"
echo "signoff: failed and not listed: ${unlisted[*]:-none}"
echo "$passed passed, $failed failed"
[ ${#unlisted[@]} -eq 0 ]
