#!/usr/bin/env bash
# Unit run of the strict antenna check on five small cases
# (tests/antenna/make_cases.py): it must fail the gate without a diode and
# the one whose diode only Metal2 joins, let the ratio of 210 stand, and
# pass the small ratio and the diode joined on Metal1.

set -uo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build/antenna-unit}
mkdir -p $out
python3 tests/antenna/make_cases.py $out/cases.gds || exit 1
if ANTENNA_THREADS=2 bash scripts/antenna_strict.sh $out/cases.gds antenna_cases $out > $out/check.log 2>&1; then
    cat $out/check.log
    echo "antenna-unit: the check passed the cases without diodes"
    exit 1
fi
cat $out/check.log
status=0
expect() {
    if ! grep -qE "$1" $out/check.log; then
        echo "antenna-unit: missing: $2"
        status=1
    fi
}
expect '^FAIL  antenna: gate at \(0\.4,0;.*ratio 300\.0, at the limit from Metal1 on' "bare gate, ratio 300"
expect '^FAIL  antenna: gate at \(120\.4,0;.*ratio 300\.0, at the limit from Metal1 on' "diode joined only by Metal2"
expect '^PASS  antenna: gate at \(160\.4,0;.*ratio 210\.0 from Metal1 on stands' "ratio 210 stands"
expect '^FAIL  antenna: 2 failing markers or gates, 1 gates between 200 and 220' "summary"
if grep -E "gate at \((40|80)\.4," $out/check.log; then
    echo "antenna-unit: a marker on the small ratio or on the diode joined by Metal1"
    status=1
fi
[ $status = 0 ] && echo "antenna-unit: the check failed the two unprotected gates, as it must"
exit $status
