#!/usr/bin/env bash
# Revision B sources

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/revb/src}

# Copy revision A's sources
echo "eco: copying rtl, tb, tests and model into $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests model "$out"/

# Apply the changes of revision B
for patch in eco/rtl.patch eco/tb.patch; do
    echo "eco: applying $patch"
    patch -d "$out" -p1 --fuzz=0 --no-backup-if-mismatch --batch < "$patch"
done

# Generate revision B's cases in the copy
echo "eco: generating revision B's cases in $out/tests/cases"
python3 "$out/model/gen_cases.py" --revision B
