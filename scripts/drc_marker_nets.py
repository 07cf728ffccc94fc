#!/usr/bin/env python3
"""Nets under the markers of a DRC report

Usage: drc_marker_nets.py DEF REPORT.lyrdb [REPORT.lyrdb ...]

Prints the signal nets whose routed wires or vias come within 0.3 um of a
marker of the reports, one per line. Fails when a report cannot be read or a
marker has no net near it.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

REACH_UM = 0.3


def markers(path):
    found = []
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"drc_marker_nets: cannot read {path}: {error}")
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", value.text or "")]
            if len(numbers) >= 2:
                xs, ys = numbers[0::2], numbers[1::2]
                found.append((category, min(xs), min(ys), max(xs), max(ys)))
    return found


def routed_segments(path):
    # Yield (net, x0, y0, x1, y1) in um for each routed point pair or via
    net = None
    scale = 1000.0
    in_nets = False
    with open(path) as fh:
        for line in fh:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                return
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x) / scale
                    y = previous[1] if y == "*" else int(y) / scale
                elif x == "*" or y == "*":
                    continue
                else:
                    x, y = int(x) / scale, int(y) / scale
                if previous is None:
                    yield net, x, y, x, y
                else:
                    yield net, min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)
                previous = (x, y)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    marks = [m for path in sys.argv[2:] for m in markers(path)]
    print(f"drc_marker_nets: {len(marks)} markers", file=sys.stderr)
    nets = {}
    for net, x0, y0, x1, y1 in routed_segments(sys.argv[1]):
        for number, (category, mx0, my0, mx1, my1) in enumerate(marks):
            if x0 - REACH_UM <= mx1 and x1 + REACH_UM >= mx0 and y0 - REACH_UM <= my1 and y1 + REACH_UM >= my0:
                nets.setdefault(number, set()).add(net)
    for number, (category, mx0, my0, mx1, my1) in enumerate(marks):
        if number not in nets:
            sys.exit(f"drc_marker_nets: no routed net near marker {category} at ({mx0}, {my0})")
        print(f"drc_marker_nets: {category} at ({mx0:.3f}, {my0:.3f}): {' '.join(sorted(nets[number]))}", file=sys.stderr)
    for net in sorted(set().union(*nets.values()) if nets else set()):
        print(net)


if __name__ == "__main__":
    main()
