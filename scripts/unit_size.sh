#!/usr/bin/env bash
# Unit size at synthesis

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:-a93e9fb}
work=${SIZE_WORK:-$root/build/size-s4}
threads=${SIZE_THREADS:-4}
python=${PYTHON_EXE:-python3}
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
start=$SECONDS

fail() {
    echo "unit_size: FAIL: $*" >&2
    exit 1
}

# Export the design and its flow settings
echo "unit_size: exporting rtl, flow and constraints of $commit to $work/source"
rm -rf "$work/source"
mkdir -p "$work/source"
git -C "$root" archive "$commit" rtl flow constraints | tar -x -C "$work/source" \
    || fail "cannot export rtl, flow and constraints of $commit"
ls "$work/source/rtl/"*.sv > /dev/null 2>&1 || fail "no RTL in $commit"
config=$work/source/flow/config.mk
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Write a lone signed 16x16 product with registered operands
mkdir -p "$work/reference"
cat > "$work/reference/multiplier.sv" <<'EOF'
module multiplier (
    input  logic               clk,
    input  logic signed [15:0] a,
    input  logic signed [15:0] b,
    output logic signed [31:0] p
);
    logic signed [15:0] a_q;
    logic signed [15:0] b_q;

    always_ff @(posedge clk) begin
        a_q <= a;
        b_q <= b;
        p <= a_q * b_q;
    end
endmodule
EOF

# Synthesize one variant with the flow's settings
synthesize() {
    local variant=$1
    shift
    local part
    for part in results logs reports objects; do
        rm -rf "$work/$part/ihp-sg13g2/dse/$variant"
    done
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
        WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="$threads" "$@" \
        "$work/results/ihp-sg13g2/dse/$variant/1_2_yosys.v" > "$work/$variant.log" 2>&1
}

# Run the hierarchical and the flat synthesis side by side. Stop the other
# run if one fails, so that no synthesis outlives the script.
trap 'kill $(jobs -p) 2> /dev/null || true' EXIT
echo "unit_size: synthesizing hierarchically (log $work/units.log)"
synthesize units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 &
units_job=$!
echo "unit_size: synthesizing flat (log $work/flat.log)"
synthesize flat &
flat_job=$!
wait $units_job || fail "hierarchical synthesis failed, see $work/units.log"
wait $flat_job || fail "flat synthesis failed, see $work/flat.log"

echo "unit_size: synthesizing the reference multiplier (log $work/multiplier.log)"
synthesize multiplier DESIGN_NAME=multiplier VERILOG_FILES="$work/reference/multiplier.sv" \
    || fail "reference multiplier synthesis failed, see $work/multiplier.log"

# Count cells by type in each netlist
for variant in units flat multiplier; do
    top=dse
    [ "$variant" = multiplier ] && top=multiplier
    echo "unit_size: counting cells of $variant"
    yosys -q -l "$work/$variant-stat.log" -p "
        read_liberty -lib $stdcell_lib
        read_liberty -lib $sram_lib
        read_verilog $work/results/ihp-sg13g2/dse/$variant/1_2_yosys.v
        hierarchy -check -top $top
        tee -q -o $work/$variant-stat.json stat -json -liberty $stdcell_lib -liberty $sram_lib
    " || fail "cannot count the cells of $variant"
done

# Elaborate as the flow's front end does and keep the word-level products.
# The function locals of the hand-written Booth arrays keep their names only
# before opt_clean, so no cleanup runs before the netlist is written.
echo "unit_size: elaborating the RTL for its multipliers"
yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $stdcell_lib
    read_liberty -lib $sram_lib
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top dse \
        $(ls "$work/source/rtl/"*.sv | tr '\n' ' ')
    hierarchy -check -top dse
    proc
    opt_expr
    wreduce
    write_json $work/elaborated.json
" || fail "RTL elaboration failed, see $work/elaborate.log"

# Tabulate by unit
PYTHONIOENCODING=utf-8 "$python" - "$work" "$commit" "$stdcell_lib" <<'EOF' || fail "tabulation failed"
import json
import re
import sys

work, commit, stdcell_lib = sys.argv[1:]
units = ["rf_front", "nco_mixer", "decimator", "cf_estimator", "buffer_ctrl",
         "tracker", "seed_store", "strain_fitter", "ahb_regs", "config_sync",
         "reset_sync"]

library = open(stdcell_lib).read()
cell_area = {name: float(area) for name, area in re.findall(
    r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?\barea\s*:\s*([0-9.]+)', library, re.S)}


def base(module):
    return module.lstrip("\\").split("$")[0]


def is_buffer(cell_type):
    return cell_type.startswith("sg13g2_buf_")


def load_stat(variant):
    modules = json.load(open(f"{work}/{variant}-stat.json"))["modules"]
    return {name.lstrip("\\"): {cell_type.lstrip("\\"): count
                                 for cell_type, count in data["num_cells_by_type"].items()}
            for name, data in modules.items()}


# Sum one module and everything below it
def tally(stat, module, totals):
    for cell_type, count in stat[module].items():
        if cell_type in stat:
            for _ in range(count):
                tally(stat, cell_type, totals)
        elif cell_type.startswith("sg13g2_"):
            key = "buffers" if is_buffer(cell_type) else "cells"
            totals[key] += count
            totals[key + "_area"] += count * cell_area[cell_type]
        else:
            totals["macros"] += count
    return totals


def empty():
    return dict(cells=0, cells_area=0.0, buffers=0, buffers_area=0.0, macros=0,
                instances=0, multipliers=0, product_bits=0)


# Multipliers of the elaboration: products of two signals, and the
# radix-4 Booth arrays written out by hand (eight digits, two selects each)
design = json.load(open(f"{work}/elaborated.json"))["modules"]
multipliers = {}
for name, module in design.items():
    count, bits = 0, 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "$mul":
            continue
        operands = [cell["connections"]["A"], cell["connections"]["B"]]
        if any(all(isinstance(bit, str) for bit in operand) for operand in operands):
            continue
        count += 1
        bits += len(operands[0]) * len(operands[1])
    selects = sum(1 for net in module.get("netnames", {})
                  if net.startswith("$product_rows.chosen"))
    if selects % 16:
        sys.exit(f"{name}: {selects} Booth digit selects is not a whole number of arrays")
    count += selects // 16
    bits += selects // 16 * 256
    multipliers[name] = (count, bits)


def add_multipliers(module, totals):
    if module not in design:
        sys.exit(f"{module} is in the netlist but not in the elaboration")
    count, bits = multipliers.get(module, (0, 0))
    totals["multipliers"] += count
    totals["product_bits"] += bits
    for child in design[module].get("cells", {}).values():
        if child["type"] in design:
            add_multipliers(child["type"], totals)


hierarchy = load_stat("units")
if "dse" not in hierarchy:
    sys.exit("no dse module in the hierarchical netlist")
rows = {unit: empty() for unit in units}
top = empty()
for cell_type, count in hierarchy["dse"].items():
    if cell_type in hierarchy:
        unit = base(cell_type)
        if unit not in rows:
            sys.exit(f"unexpected unit {unit} at the top level")
        rows[unit]["instances"] += count
        for _ in range(count):
            tally(hierarchy, cell_type, rows[unit])
            add_multipliers(cell_type, rows[unit])
    elif cell_type.startswith("sg13g2_"):
        key = "buffers" if is_buffer(cell_type) else "cells"
        top[key] += count
        top[key + "_area"] += count * cell_area[cell_type]
missing = [unit for unit in units if rows[unit]["instances"] == 0]
if missing:
    sys.exit("units missing from the hierarchical netlist: " + ", ".join(missing))
top["instances"] = 1
rows["dse (top level)"] = top

total = empty()
for row in rows.values():
    for key in total:
        total[key] += row[key]
flat = tally(load_stat("flat"), "dse", empty())
reference = tally(load_stat("multiplier"), "multiplier", empty())
reference_flops = sum(count for cell_type, count in load_stat("multiplier")["multiplier"].items()
                      if "dfr" in cell_type)

# Print the table as reStructuredText
def number(value):
    return f"{value:,.0f}"


header = ("Unit", "Instances", "Cells", "Area (µm²)", "Multipliers", "16 × 16 equivalents")
lines = [header]
for unit, row in rows.items():
    lines.append((unit, str(row["instances"]), number(row["cells"]), number(row["cells_area"]),
                  str(row["multipliers"]), f"{row['product_bits'] / 256:.1f}"))
lines.append(("Total", "", number(total["cells"]), number(total["cells_area"]),
              str(total["multipliers"]), f"{total['product_bits'] / 256:.1f}"))
widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def format_line(line):
    return "  ".join(field.ljust(width) if i == 0 else field.rjust(width)
                     for i, (field, width) in enumerate(zip(line, widths))).rstrip()


print()
print(f"Units of the RTL at {commit}, cells without ABC's buffers, area at the slow corner")
print()
print(rule)
print(format_line(lines[0]))
print(rule)
for line in lines[1:]:
    print(format_line(line))
print(rule)
print()

difference = total["cells"] - flat["cells"]
print(f"Hierarchical: {total['cells']:,} cells, {total['cells_area']:,.0f} um2, "
      f"{total['buffers']:,} ABC buffers, {total['macros']} SRAMs")
print(f"Flat:         {flat['cells']:,} cells, {flat['cells_area']:,.0f} um2, "
      f"{flat['buffers']:,} ABC buffers ({flat['cells'] + flat['buffers']:,} with them), "
      f"{flat['macros']} SRAMs")
print(f"Difference:   {difference:+,} cells ({100 * difference / flat['cells']:+.1f}%), "
      f"{total['cells_area'] - flat['cells_area']:+,.0f} um2 "
      f"({100 * (total['cells_area'] - flat['cells_area']) / flat['cells_area']:+.1f}%)")
print(f"Reference signed 16x16 product: {reference['cells'] - reference_flops:,} cells besides "
      f"its {reference_flops} flip-flops, {reference['buffers']} ABC buffers")

# Hold the sum of the units to the flat synthesis
if abs(difference) > 0.05 * flat["cells"]:
    sys.exit("the units differ from the flat synthesis by more than 5%")
EOF

echo "unit_size: PASS in $((SECONDS - start)) s"
