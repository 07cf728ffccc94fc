#!/usr/bin/env bash
# Strict antenna check of a finished GDS
#
# The kit's antenna deck counts a protecting diode, or a driver's diffusion,
# wherever it joins the net, even when only a metal above the one being
# etched joins it; and OpenROAD's check_antennas does not see the metal and
# gates inside the SRAMs. This check runs a copy of the kit's deck, made at
# run time in the output folder, in which a diode or driver protects a metal
# only where that metal or one below it joins it to the gate: the ratio of
# a layer is counted as zero then, and the deck's global "has a diode"
# relief is off. scripts/antenna_judge.py judges the markers.
#
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR   (ANTENNA_THREADS, default 4)

set -uo pipefail
if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUTDIR" >&2
    exit 2
fi
gds=$1 top=$2 out=$3
threads=${ANTENNA_THREADS:-4}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "FAIL  antenna: $*"
    exit 1
}
[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck at $deck_dir"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$out"
# The deck wrote no report at a relative path here, so both paths are made
# absolute
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb"

# The three edits to the deck, and its rule folder
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken exactly once, or the deck is not the one this
# check was written for
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    count=$(grep -cF "$pattern" "$out/strict.drc")
    [ "$count" = 1 ] || fail "the kit's deck took the edit \"$pattern\" $count times, not once"
done
grep -qF "area(d) > 0.16 ? 1 : 0" "$out/strict.drc" && fail "the kit's deck still holds its diode relief"

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
        -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1; then
    tail -5 "$out/klayout.log"
    fail "klayout stopped, see $out/klayout.log"
fi
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule, see $out/klayout.log"
[ -f "$out/antenna.lyrdb" ] || fail "the deck wrote no report to $out/antenna.lyrdb"
echo "antenna: the strict deck ran in $(( $(date +%s) - start )) s on $gds"
python3 "$(dirname "$0")/antenna_judge.py" "$out/antenna.lyrdb" "$deck_dir/sg13g2_tech_default.json"
