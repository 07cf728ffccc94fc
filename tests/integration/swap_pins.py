#!/usr/bin/env python3
"""Integration notes with two east pins swapped"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_pins.py NOTES COPY")
source, copy = sys.argv[1], sys.argv[2]
first, second = "ref0_valid", "ref0_ready"

# Find each pin's row in the pin order table
with open(source, encoding="utf-8") as stream:
    lines = stream.read().split("\n")
rows = {}
for name in (first, second):
    found = [i for i, line in enumerate(lines) if re.match(rf"East\s+\d+\s+{re.escape(name)}\s", line)]
    if len(found) != 1:
        sys.exit(f"swap_pins: {len(found)} east rows list {name}, expected 1")
    rows[name] = found[0]

# Swap the names and keep the offsets, as a misordered table would
# Both names have the same length, so the columns stay aligned.
lines[rows[first]] = lines[rows[first]].replace(first, second, 1)
lines[rows[second]] = lines[rows[second]].replace(second, first, 1)
with open(copy, "w", encoding="utf-8") as stream:
    stream.write("\n".join(lines))
print(f"swap_pins: wrote {copy} with {first} and {second} swapped")
