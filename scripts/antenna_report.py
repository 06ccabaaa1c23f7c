"""Reads the report of the strict antenna deck and fails on any marker.

usage: antenna_report.py REPORT.lyrdb

Prints one line a rule with its marker count and, where the marker carries
it, the largest cumulative ratio that the rule judges; then ANTENNA PASS or
ANTENNA FAIL. A missing or unreadable report, or a marker whose rule it does
not know, fails.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

# the cumulative ratio that each rule of the deck compares with its limit
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
PLAIN_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def ratio_name(rule):
    match = re.fullmatch(r"Ant\.([be])_(\w+)", rule)
    if match and match.group(2) in METAL_RATIOS:
        return METAL_RATIOS[match.group(2)]
    match = re.fullmatch(r"Ant\.([df])_(\w+)", rule)
    if match and match.group(2) in VIA_RATIOS:
        return VIA_RATIOS[match.group(2)]
    if rule in PLAIN_RULES:
        return ""
    return None


def main():
    if len(sys.argv) != 2:
        print("ANTENNA FAIL: usage: antenna_report.py REPORT.lyrdb")
        return 1
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: cannot read {sys.argv[1]}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"ANTENNA FAIL: {sys.argv[1]} has no categories or items")
        return 1
    rules = [category.findtext("name").strip("'") for category in categories]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        print(f"ANTENNA FAIL: {sys.argv[1]} lists no Ant.b rule, so the deck did not run in full")
        return 1
    counts = {}
    largest = {}
    unknown = []
    for item in items:
        rule = item.findtext("category").strip("'")
        name = ratio_name(rule)
        if name is None:
            unknown.append(rule)
            continue
        counts[rule] = counts.get(rule, 0) + 1
        values = item.find("values")
        for value in values if values is not None else []:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", (value.text or "").strip())
            if match and match.group(1) == name:
                largest[rule] = max(largest.get(rule, 0.0), float(match.group(2)))
    for rule in sorted(counts):
        ratio = f", largest ratio {largest[rule]:.1f}" if rule in largest else ""
        print(f"{rule}: {counts[rule]} markers{ratio}")
    if unknown:
        print(f"ANTENNA FAIL: markers of rules this script does not know: {sorted(set(unknown))}")
        return 1
    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL: {total} markers in {len(counts)} rules")
        return 1
    print(f"ANTENNA PASS: no marker in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
