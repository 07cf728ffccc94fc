"""Judge the markers of the strict antenna deck (scripts/antenna_strict.sh).

Each marker is a gate with the ratios of its net as properties. A metal
marker (Ant.b, cumulative metal area over gate area) whose ratio is at most
1.1 times the rule's limit (220 against 200) may stand and is listed; a
larger one fails, and so does every marker of the other rules (vias, poly,
contacts, diode size and wells). A marker whose ratio can't be read fails.
Prints one PASS or FAIL line per judgement and exits 1 on any failure.

Usage: python3 antenna_judge.py REPORT.lyrdb TECH.json
"""
import json
import re
import sys
import xml.etree.ElementTree as ET

STAND = 1.1
# The cumulative ratio that each Ant.b marker is judged on
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
LAYER_ORDER = list(METAL_RATIO)


def main():
    report, tech = sys.argv[1], sys.argv[2]
    try:
        limit = float(json.load(open(tech))["drc_rules"]["Ant_b"])
        root = ET.parse(report).getroot()
    except (OSError, KeyError, ValueError, ET.ParseError) as error:
        print(f"FAIL  antenna: can't read the report or the rule ({error})")
        return 1
    items = root.find("items")
    if items is None:
        print("FAIL  antenna: the report has no items section")
        return 1
    failures = 0
    # Ant.b ratios per gate and metal; markers of the other rules
    gates = {}
    others = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((v[len("polygon: "):] for v in values if v.startswith("polygon: ")), None)
        properties = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
        if polygon is None:
            print(f"FAIL  antenna: a {category} marker has no polygon ({values[:1]})")
            failures += 1
            continue
        metal = re.match(r"Ant\.b_(\w+)$", category)
        if not metal:
            others.append((category, polygon))
            continue
        key = METAL_RATIO.get(metal.group(1))
        if key is None or key not in properties:
            print(f"FAIL  antenna: can't read the ratio of the {category} marker at {polygon}")
            failures += 1
            continue
        gates.setdefault(polygon, {})[metal.group(1)] = properties[key]
    for category, polygon in others:
        print(f"FAIL  antenna: {category} marker at {polygon}")
        failures += 1
    standing = 0
    # The largest cumulative ratio, and the lowest metal that reaches the limit
    for polygon, ratios in sorted(gates.items(), key=lambda entry: -max(entry[1].values())):
        ratio = max(ratios.values())
        first = min(ratios, key=LAYER_ORDER.index)
        if ratio > STAND * limit:
            print(f"FAIL  antenna: gate at {polygon}: ratio {ratio:.1f}, at the limit from {first} on, over {STAND * limit:.0f} (limit {limit:.0f})")
            failures += 1
        else:
            print(f"PASS  antenna: gate at {polygon}: ratio {ratio:.1f} from {first} on stands (limit {limit:.0f}, up to {STAND * limit:.0f})")
            standing += 1
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  antenna: {failures} failing markers or gates, {standing} gates between {limit:.0f} and {STAND * limit:.0f}, "
          f"{len(items)} markers in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
