#!/usr/bin/env python3
"""Clock insertion and clock-to-output figures of the hand-off timing models

Reads dse_slow.lib, dse_typ.lib and dse_fast.lib in a views folder (written
by make views) and prints, for each corner, the rising-edge insertion delay
of each clock (min_clock_tree_path and max_clock_tree_path) and the range of
clock-to-output delays at the smallest load (first value of every
rising_edge arc, rise and fall). The table in the integration notes is this
script's output. A missing model, clock or arc stops it with an error.

    python3 scripts/view_figures.py build/views/a
"""

import re
import sys

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk_dsp", "hclk")


def fail(message):
    sys.exit(f"view_figures: {message}")


def braced_groups(text, opening):
    # Each group that the pattern opens, with its first match group and body
    for match in re.finditer(opening, text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield (match.group(1) if match.groups() else None), text[match.end():position]
                    break


def pin_blocks(text):
    return braced_groups(text, r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")


def timing_groups(body):
    return (group for _, group in braced_groups(body, r"\btiming\s*\(\s*\)\s*\{"))


def first_values(group, table):
    values = []
    for match in re.finditer(table + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S):
        found = re.search(r"values\s*\(\s*\"([^\"]*)\"", match.group(1))
        if found is None:
            fail(f"a {table} table has no values")
        values.append(float(found.group(1).split(",")[0]))
    return values


def corner_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    insertion = {}
    outputs = []
    for pin, body in pin_blocks(text):
        name = pin.strip()
        for group in timing_groups(body):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else ""
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and name in CLOCKS:
                rise = first_values(group, "cell_rise")
                if not rise:
                    fail(f"{path}: {name} {kind} has no cell_rise")
                insertion[(name, kind)] = rise[0]
            elif kind == "rising_edge":
                outputs += first_values(group, "cell_rise") + first_values(group, "cell_fall")
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in insertion:
                fail(f"{path}: no {kind} for {clock}")
    if not outputs:
        fail(f"{path}: no rising_edge arc")
    return insertion, min(outputs), max(outputs)


def main():
    if len(sys.argv) != 2:
        fail("usage: view_figures.py VIEWS_FOLDER")
    folder = sys.argv[1]
    rows = []
    for corner in CORNERS:
        insertion, low, high = corner_figures(f"{folder}/dse_{corner}.lib")
        cells = [corner]
        for clock in CLOCKS:
            cells.append(f"{insertion[(clock, 'min_clock_tree_path')]:.3f} to "
                         f"{insertion[(clock, 'max_clock_tree_path')]:.3f}")
        cells.append(f"{low:.3f} to {high:.3f}")
        rows.append(cells)
    widths = (6, 14, 14, 15)
    rule = "  ".join("=" * w for w in widths)
    header = ["Corner", "clk_dsp (ns)", "hclk (ns)", "Clock to output"]
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print("  ".join(h.ljust(w) for h, w in zip(["", "", "", "(ns)"], widths)).rstrip())
    print(rule)
    for cells in rows:
        print("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
