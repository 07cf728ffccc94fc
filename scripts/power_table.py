#!/usr/bin/env python3
# Power table by class and unit

import argparse
import collections
import json
import re
import shlex
import sys
from pathlib import Path

TOLERANCE_MW = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_COLUMNS = ["instance", "cell", "clock", "kind", "level", "sinks", "driver"]
LOAD_COLUMNS = ["instance", "cell", "loads"]
REPAIR_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = [
    ("fill cells", re.compile(r"^sg13g2_(fill|decap)")),
    ("antenna diodes", re.compile(r"^sg13g2_antenna")),
    ("tap cells", re.compile(r"tap", re.IGNORECASE)),
]
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL_UNIT = "fill, tap and antenna cells"
PORT_UNIT = "output ports"
UNATTRIBUTED = "unattributed"


class TableError(Exception):
    pass


def progress(message):
    print(f"power_table: {message}", file=sys.stderr if log_to_stderr else sys.stdout, flush=True)


def read_tsv(path, columns):
    if not path.is_file():
        raise TableError(f"missing file {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise TableError(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}: {line.strip()!r}")
            rows.append((number, fields))
    return rows


def read_power(path):
    power = {}
    for number, fields in read_tsv(path, COLUMNS):
        name, cell = fields[0], fields[1]
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise TableError(f"{path}:{number}: a power figure of {name} is not a number: {fields[2:]}")
        if not name or not cell or any(value != value for value in values):
            raise TableError(f"{path}:{number}: row of {name!r} is incomplete: {fields}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise TableError(f"{path}:{number}: total of {name} is not the sum of its parts")
        if name in power:
            raise TableError(f"{path}:{number}: instance {name} appears twice")
        power[name] = (cell, values)
    if not power:
        raise TableError(f"{path}: no instances")
    return power


def read_clocks(path):
    clocks = {}
    for number, fields in read_tsv(path, CLOCK_COLUMNS):
        name, cell, clock, kind, level, sinks, driver = fields
        if (kind not in {"buffer", "gate", "load", "flop", "sram", "other"} or not level.isdigit()
                or not sinks.isdigit() or not driver):
            raise TableError(f"{path}:{number}: unparsed clock row {fields}")
        clocks[name] = {"cell": cell, "clock": clock, "kind": kind, "level": int(level), "sinks": int(sinks),
                        "driver": driver}
    if not clocks:
        raise TableError(f"{path}: no clock tree cells")
    return clocks


def gates_above(clocks, path):
    """Nearest clock gate above every clock tree cell, or None on the free clock."""
    nearest = {}
    for start in clocks:
        chain = []
        name = start
        while name not in nearest:
            chain.append(name)
            driver = clocks[name]["driver"]
            if driver.startswith("port:"):
                found = None
                break
            if driver not in clocks:
                raise TableError(f"{path}: driver {driver} of {name} is not on the clock tree")
            if clocks[driver]["kind"] == "gate":
                found = driver
                break
            if len(chain) > len(clocks):
                raise TableError(f"{path}: the clock tree loops through {name}")
            name = driver
        else:
            found = nearest[name]
        for name in chain:
            nearest[name] = found
    return nearest


def read_loads(path):
    loads = {}
    for number, fields in read_tsv(path, LOAD_COLUMNS):
        loads[fields[0]] = fields[2].split() if fields[2] else []
    return loads


def read_figures(path):
    if not path.is_file():
        raise TableError(f"missing file {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    absent = [name for name in wanted if name not in figures]
    if absent:
        raise TableError(f"{path}: no {', '.join(absent)} among the figures")
    return figures


def cell_size(cell):
    return cell.removeprefix("sg13g2_")


def repair_prefix(name):
    prefix = re.sub(r"\d+", "", name)
    return re.sub(r"__+", "_", prefix).strip("_")


def hierarchical(name):
    return name.startswith("u_") and "." in name


def unit_of_name(name):
    parts = name.split(".")
    if parts[0] == "u_tracker" and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def classify(name, cell, clocks, gates, flop_cells, sram_cells):
    """Return (group, class label, sort key) of one instance."""
    if name in clocks:
        entry = clocks[name]
        clock = entry["clock"]
        kind = entry["kind"]
        if kind == "buffer":
            leaf = ", leaf" if entry["sinks"] else ""
            return (f"{clock} tree", f"{clock} buffers, level {entry['level']}{leaf}, {cell_size(cell)}",
                    (0, clock, 0, entry["level"], leaf, cell))
        if kind == "gate":
            return (f"{clock} tree", f"{clock} clock gates", (0, clock, 1))
        if kind == "load":
            return (f"{clock} tree", f"{clock} balancing loads", (0, clock, 2))
        if kind == "other":
            return (f"{clock} tree", f"{clock} other cells on the tree", (0, clock, 3))
        if kind == "flop":
            if gates[name]:
                return ("flip-flops", f"flip-flops on {clock} behind a gate", (1, clock, 0))
            return ("flip-flops", f"flip-flops on the free {clock}", (1, clock, 1))
        return ("SRAMs", "SRAMs", (2,))
    if cell in flop_cells:
        return ("flip-flops", "flip-flops on no clock", (1, "~", 0))
    if cell in sram_cells:
        return ("SRAMs", "SRAMs on no clock", (2, "~"))
    for label, pattern in PHYSICAL:
        if pattern.search(cell):
            return ("physical cells", label, (7, label))
    if TIE_CELL.match(cell):
        return ("tie cells", "tie cells", (6,))
    if not hierarchical(name) and not name.startswith("_") and REPAIR_CELL.match(cell):
        prefix = repair_prefix(name)
        return ("repair buffers", f"repair buffers ({prefix}*)", (5, prefix))
    return ("combinational logic", "combinational logic", (4,))


def attribute_units(power, clocks, loads, groups):
    """Unit of every instance.

    Cells with a hierarchical name take its unit. Clock buffers and loads
    take their clock tree's row, and fill, tap and antenna cells one row of
    their own. Every other cell takes the unit that most of its loads belong
    to, following unnamed loads on to theirs.
    """
    unit = {}
    for name in power:
        group = groups[name]
        if name in clocks and clocks[name]["kind"] in {"buffer", "load", "other"}:
            unit[name] = f"{clocks[name]['clock']} clock tree"
        elif group == "physical cells":
            unit[name] = PHYSICAL_UNIT
        elif hierarchical(name):
            unit[name] = unit_of_name(name)
    fixed = set(unit)
    tree_units = {value for value in unit.values() if value.endswith("clock tree")} | {PHYSICAL_UNIT}

    # Resolve unnamed cells depth first over their loads
    # A loop through unnamed cells (a register feeding itself) casts no
    # vote for the cell that closes it.
    visiting = set()
    for start in power:
        if start in unit:
            continue
        stack = [(start, iter(loads.get(start, [])))]
        visiting.add(start)
        votes = {start: collections.Counter()}
        while stack:
            name, pending = stack[-1]
            advanced = False
            for load in pending:
                if load.startswith("port:"):
                    votes[name][PORT_UNIT] += 1
                elif load in unit:
                    if unit[load] not in tree_units and unit[load] != UNATTRIBUTED:
                        votes[name][unit[load]] += 1
                elif load in visiting or load not in power:
                    continue
                else:
                    visiting.add(load)
                    votes[load] = collections.Counter()
                    stack.append((load, iter(loads.get(load, []))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            visiting.discard(name)
            counted = votes.pop(name)
            if counted:
                best = max(counted.values())
                unit[name] = min(value for value, count in counted.items() if count == best)
            else:
                unit[name] = UNATTRIBUTED
            if stack:
                parent = stack[-1][0]
                if unit[name] != UNATTRIBUTED:
                    votes[parent][unit[name]] += 1
    return unit, len(power) - len(fixed)


def gate_table(power, clocks, gates, unit):
    """Gates, gated and free flip-flops and the tree cells above them by unit and clock.

    A gate below another gate is counted in its own unit, and the flip-flops
    and tree cells below it go to it alone. A tree cell on the free clock is
    shared out over the units of the clock pins below it, down to the first
    gate, a gate counting as one pin.
    """
    rows = {}

    def row(unit_name, clock):
        return rows.setdefault((unit_name, clock), {"gates": 0, "gated flops": 0, "gated flops mW": 0.0,
                                                    "gates mW": 0.0, "gated tree mW": 0.0, "free flops": 0,
                                                    "free flops mW": 0.0, "free tree mW": 0.0})

    # Count the clock pins below each free tree cell, deepest first
    children = collections.defaultdict(list)
    for name, entry in clocks.items():
        children[entry["driver"]].append(name)
    pins = {}
    for name in sorted(clocks, key=lambda name: -clocks[name]["level"]):
        entry = clocks[name]
        if entry["kind"] in {"flop", "sram", "gate"}:
            pins[name] = collections.Counter({unit.get(name, UNATTRIBUTED): 1})
        else:
            pins[name] = sum((pins[child] for child in children[name]), collections.Counter())

    nested = 0
    for name, entry in clocks.items():
        if name not in power:
            continue
        power_mw = power[name][1][3] * 1e3
        gate = gates[name]
        kind = entry["kind"]
        if kind == "gate":
            target = row(unit[name], entry["clock"])
            target["gates"] += 1
            target["gates mW"] += power_mw
            nested += gate is not None
        elif kind == "flop" and gate:
            target = row(unit.get(gate, UNATTRIBUTED), entry["clock"])
            target["gated flops"] += 1
            target["gated flops mW"] += power_mw
        elif kind == "flop":
            target = row(unit[name], entry["clock"])
            target["free flops"] += 1
            target["free flops mW"] += power_mw
        elif kind == "sram":
            continue
        elif gate:
            row(unit.get(gate, UNATTRIBUTED), entry["clock"])["gated tree mW"] += power_mw
        else:
            # Balancing loads and empty branches take the pins of the nearest cell above that has any
            shares = pins[name]
            above = name
            while not shares and not clocks[above]["driver"].startswith("port:"):
                above = clocks[above]["driver"]
                shares = pins[above]
            if not shares:
                raise TableError(f"tree cell {name} on {entry['clock']} clocks nothing")
            counted = sum(shares.values())
            for unit_name, count in shares.items():
                row(unit_name, entry["clock"])["free tree mW"] += power_mw * count / counted
    return rows, nested


def classes_sum(classes, *labels):
    return sum(classes[label][4] for label in labels if label in classes)


def add(table, key, values):
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index in range(4):
        row[index + 1] += values[index] * 1e3


def rst_table(header, rows, left=1):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = [cell.ljust(width) if index < left else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figure(value, places):
    return f"{round(value, places) + 0.0:.{places}f}"


def power_rows(table, total, order):
    rows = []
    for key in order:
        count, internal, switching, leakage, summed = table[key]
        rows.append([key, f"{count:,}", figure(internal, 3), figure(switching, 3), figure(leakage, 4),
                     figure(summed, 3), figure(100 * summed / total, 2)])
    return rows


def totals_row(table, total):
    sums = [sum(row[index] for row in table.values()) for index in range(5)]
    return ["total", f"{int(sums[0]):,}", figure(sums[1], 3), figure(sums[2], 3), figure(sums[3], 4),
            figure(sums[4], 3), figure(100 * sums[4] / total, 2)]


def gate_rows(gated):
    columns = ["gates", "gated flops", "gated flops mW", "gates mW", "gated tree mW", "free flops",
               "free flops mW", "free tree mW"]

    def cells(name, clock, values):
        return [name, clock] + [f"{values[column]:,}" if isinstance(values[column], int) else figure(values[column], 3)
                                for column in columns]

    order = sorted(gated, key=lambda key: (key[0] in (PORT_UNIT, UNATTRIBUTED), key[0], key[1]))
    rows = [cells(name, clock, gated[(name, clock)]) for name, clock in order]
    for clock in sorted({clock for name, clock in gated}):
        sums = {column: sum(values[column] for (name, row_clock), values in gated.items() if row_clock == clock)
                for column in columns}
        rows.append(cells("total", clock, sums))
    return rows


def revision(label, signoff, clock_path, load_path, tolerance):
    progress(f"{label}: reading {signoff}")
    figures = read_figures(signoff / "report.json")
    power = read_power(signoff / "power" / "instances.tsv")
    clocks = read_clocks(clock_path)
    loads = read_loads(load_path)
    progress(f"{label}: {len(power)} instances with power, {len(loads)} in the database, {len(clocks)} on the clock trees")

    # Match the instances of the power table and the database
    only_power = sorted(set(power) - set(loads))
    only_database = sorted(set(loads) - set(power))
    off_tree = sorted(set(clocks) - set(power))
    for names, where in ((only_power, "in instances.tsv and not in the database"),
                         (only_database, "in the database and not in instances.tsv"),
                         (off_tree, "on the clock tree and not in instances.tsv")):
        if names:
            progress(f"{label}: {len(names)} instances {where}, first {names[0]}")
    unmatched = len(only_power) + len(only_database) + len(off_tree)
    if unmatched > tolerance:
        raise TableError(f"{label}: {unmatched} unmatched instances, more than the tolerance of {tolerance}")

    # Find the gate above each clock tree cell
    gates = gates_above(clocks, clock_path)
    loose = sorted(name for name, (cell, values) in power.items()
                   if GATE_CELL.match(cell) and clocks.get(name, {}).get("kind") != "gate")
    if loose:
        raise TableError(f"{label}: {len(loose)} clock gates on no clock tree, first {loose[0]}")

    # Classify each instance
    flop_cells = {entry["cell"] for entry in clocks.values() if entry["kind"] == "flop"}
    sram_cells = {entry["cell"] for entry in clocks.values() if entry["kind"] == "sram"}
    groups, classes, keys, summary, group_rank = {}, {}, {}, {}, {}
    for name, (cell, values) in power.items():
        group, label_text, key = classify(name, cell, clocks, gates, flop_cells, sram_cells)
        groups[name] = group
        keys[label_text] = key
        add(classes, label_text, values)
        add(summary, group, values)
        group_rank[group] = min(group_rank.get(group, key), key)
    unit, resolved = attribute_units(power, clocks, loads, groups)
    units = {}
    for name, (cell, values) in power.items():
        add(units, unit[name], values)
    progress(f"{label}: {resolved} cells without a hierarchical name attributed by their loads, "
             f"{units.get(UNATTRIBUTED, [0])[0]} left unattributed")

    # Split the flip-flops and clock trees by gate
    gated, nested = gate_table(power, clocks, gates, unit)
    for clock in sorted({clock for unit_name, clock in gated}):
        rows = [values for (unit_name, row_clock), values in gated.items() if row_clock == clock]
        flops = sum(values["gated flops mW"] + values["free flops mW"] for values in rows)
        tree = sum(values["gates mW"] + values["gated tree mW"] + values["free tree mW"] for values in rows)
        flop_rows = classes_sum(classes, f"flip-flops on {clock} behind a gate", f"flip-flops on the free {clock}")
        tree_rows = summary.get(f"{clock} tree", [0] * 5)[4]
        if abs(flops - flop_rows) > 1e-6 or abs(tree - tree_rows) > 1e-6:
            raise TableError(f"{label}: the gate table of {clock} does not add up to its flip-flop and tree rows")
    gate_count = sum(values["gates"] for values in gated.values())
    gated_flops = sum(values["gated flops"] for values in gated.values())
    progress(f"{label}: {gate_count} clock gates ({nested} behind another gate) clock {gated_flops} flip-flops")

    # Compare the totals with the sign-off figures
    total = sum(row[4] for row in classes.values())
    parts = [sum(row[index] for row in classes.values()) for index in (1, 2, 3)]
    checks = [("power_mw", total), ("internal_power_mw", parts[0]),
              ("switching_power_mw", parts[1]), ("leakage_power_mw", parts[2])]
    tree = sum(row[4] for key, row in summary.items() if key.endswith("tree"))
    information = [("clock_power_mw", tree, "clock trees"),
                   ("sequential_power_mw", summary.get("flip-flops", [0] * 5)[4], "flip-flops"),
                   ("macro_power_mw", summary.get("SRAMs", [0] * 5)[4], "SRAMs"),
                   ("combinational_power_mw", total - tree - summary.get("flip-flops", [0] * 5)[4]
                    - summary.get("SRAMs", [0] * 5)[4], "all other cells")]
    comparison = []
    failures = []
    for figure, value in checks:
        difference = value - figures[figure]
        verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
        progress(f"{verdict}  {label}: {figure} {figures[figure]:.3f} mW in report.json, {value:.3f} mW in the table")
        if verdict == "FAIL":
            failures.append(figure)
        comparison.append([figure, f"{figures[figure]:.3f}", "sum of all rows", f"{value:.3f}",
                           f"{round(difference, 3) + 0.0:+.3f}", f"within {TOLERANCE_MW} mW"])
    for figure, value, rows in information:
        if figure in figures:
            comparison.append([figure, f"{figures[figure]:.3f}", rows, f"{value:.3f}",
                               f"{round(value - figures[figure], 3) + 0.0:+.3f}", "not judged"])
    if failures:
        raise TableError(f"{label}: the table does not add up to {', '.join(failures)} within {TOLERANCE_MW} mW")

    # Write the section
    header_power = ["Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    group_order = sorted(summary, key=lambda group: group_rank[group])
    class_order = sorted(classes, key=lambda name: keys[name])
    unit_order = sorted(units, key=lambda name: (name.endswith("clock tree"), name in (PORT_UNIT, PHYSICAL_UNIT, UNATTRIBUTED), name))
    text = [label, "-" * len(label), "",
            f"Sign-off folder ``{signoff}``, {total:.3f} mW in {len(power):,} instances.", ""]
    text += [rst_table(["Group", "Cells"] + header_power,
                       power_rows(summary, total, group_order) + [totals_row(summary, total)]), ""]
    text += [rst_table(["Class", "Cells"] + header_power,
                       power_rows(classes, total, class_order) + [totals_row(classes, total)]), ""]
    text += [rst_table(["Unit", "Cells"] + header_power,
                       power_rows(units, total, unit_order) + [totals_row(units, total)]), ""]
    flops_mw = sum(values["gated flops mW"] + values["free flops mW"] for values in gated.values())
    gated_mw = sum(values["gated flops mW"] for values in gated.values())
    all_flops = gated_flops + sum(values["free flops"] for values in gated.values())
    behind = f"{nested} of the gates are" if nested else "None of the gates is"
    text += [f"The {gate_count} clock gates clock {gated_flops:,} of the {all_flops:,} flip-flops on the clock "
             f"trees, and these take {gated_mw:.3f} mW of the {flops_mw:.3f} mW of all of them. "
             f"{behind} behind another gate.", ""]
    text += [rst_table(["Unit", "Clock", "Gates", "Gated flops", "Gated flops (mW)", "Gates (mW)",
                        "Tree below gates (mW)", "Free flops", "Free flops (mW)", "Free tree (mW)"],
                       gate_rows(gated), left=2), ""]
    text += [rst_table(["Sign-off figure", "report.json (mW)", "Table rows", "Table (mW)", "Difference (mW)", "Check"],
                       comparison), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Power of one or more sign-off runs by class and unit")
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SIGNOFF", "CLOCKS", "LOADS"),
                        help="section label, sign-off folder, clock tree dump and load dump")
    parser.add_argument("--title", default="Power by class and unit")
    parser.add_argument("--intro", default="", help="paragraph put under the title")
    parser.add_argument("--tolerance", type=int, default=0,
                        help="instances allowed in one file and not the other (default 0)")
    parser.add_argument("--out", type=Path, help="file for the tables (standard output without it)")
    arguments = parser.parse_args()
    global log_to_stderr
    log_to_stderr = arguments.out is None

    # Show the paragraph as TEXT in the command, since it stands above it
    shown = []
    for argument in sys.argv[1:]:
        shown.append("TEXT" if arguments.intro and argument == arguments.intro else shlex.quote(argument))
    command = "python3 scripts/power_table.py " + " ".join(shown)
    text = [arguments.title, "=" * len(arguments.title), ""]
    if arguments.intro:
        text += [arguments.intro, ""]
    where = ", where TEXT is the paragraph above" if arguments.intro else ""
    text += [f"This file was generated by ``scripts/power_table.py``{where}::", "", "    " + command, "",
             "Powers are at the typical corner on the workload run of the sign-off. A clock tree level "
             "counts the clock buffers and gates between the clock port and the cell, and a leaf buffer "
             "drives flip-flop or SRAM clock pins. A cell without a hierarchical name (synthesized logic, "
             "repair buffers, tie cells) is put in the unit that most of its loads belong to, following "
             "unnamed loads on to theirs, and a cell that drives only output ports is put under output "
             "ports. Clock buffers and balancing loads have a row of their own for each clock, while the "
             "clock gates and flip-flops stay in their units.", "",
             "A flip-flop is behind a gate when a clock gate lies on its clock path from the port, and the "
             "gate table puts it, with the clock tree cells below the gate (buffers and balancing loads), "
             "in the unit and row of the nearest gate above it. A gate below another gate is counted in its "
             "own unit, and the flip-flops and tree cells below it go to it alone, not to the gate above. "
             "Free flip-flops are put in their own units, and a clock tree cell on the free clock is shared "
             "out over the units of the clock pins below it down to the first gate, a gate or SRAM counting "
             "as one pin. The gate table adds up to the flip-flop class rows and the clock tree groups above.", ""]
    try:
        for label, signoff, clocks, loads in arguments.revision:
            text.append(revision(label, Path(signoff), Path(clocks), Path(loads), arguments.tolerance))
    except TableError as error:
        print(f"power_table: FAIL ({error})", file=sys.stderr)
        return 1
    output = "\n".join(text).rstrip() + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(output)
        progress(f"wrote {arguments.out}")
    else:
        sys.stdout.write(output)
    progress("PASS")
    return 0


log_to_stderr = True

if __name__ == "__main__":
    sys.exit(main())
