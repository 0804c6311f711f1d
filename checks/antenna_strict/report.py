#!/usr/bin/env python3
# Read the antenna report of run.sh: every marker is a miss

import re
import sys
import xml.etree.ElementTree as ElementTree

CHECK = "antenna_strict"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: report.py REPORT.lyrdb")
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail(f"{sys.argv[1]} has no categories or no items section")
names = [category.findtext("name") for category in categories.iter("category")]
# The deck's rules are Ant.a to Ant.i; a report without them is not its report
if not any(name and name.startswith("Ant.b_") for name in names):
    fail(f"{sys.argv[1]} names no Ant.b rule among its {len(names)} categories")

POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
PROPERTY = re.compile(r"\[#(\w+)\]\s*float:\s*(\S+)")
LAYERS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
ORDER = list(LAYERS)

# Each marker is a gate; the metal rules flag a gate again at every metal
# above the first one where its cumulative ratio passes the limit
counts = {}
gates = {}
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    place = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
            points = [(float(x), float(y)) for x, y in POINT.findall(text)]
            if points and place is None:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        else:
            values.update({name: float(number) for name, number in PROPERTY.findall(text)})
    gate = gates.setdefault((category.split("_")[0], place), {"rules": [], "values": {}})
    gate["rules"].append(category)
    gate["values"].update(values)

print(f"{CHECK}: {len(names)} rules in the report")
for category in sorted(counts):
    print(f"{CHECK}: {category}: {counts[category]} markers")
lines = []
for (rule, place), gate in sorted(gates.items(), key=lambda entry: str(entry[0])):
    where = f"gate at ({place[0]:.2f}, {place[1]:.2f}) um" if place else "gate at no given place"
    metals = [category.split("_", 1)[1] for category in gate["rules"] if category.split("_", 1)[-1] in LAYERS]
    if metals:
        first = min(metals, key=ORDER.index)
        top = max(metals, key=ORDER.index)
        ratio = gate["values"].get(LAYERS[top])
        per_layer = ", ".join(f"{name} {gate['values'][name]:.0f}" for name in
                              ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
                              if gate["values"].get(name))
        ratio_text = f"{ratio:.0f}" if ratio is not None else "not given"
        lines.append(f"  {rule} {where}: cumulative ratio {ratio_text}, over the limit from {first} ({per_layer})")
    else:
        lines.append(f"  {where}: {', '.join(gate['rules'])}")
for line in lines[:60]:
    print(line)
if len(lines) > 60:
    print(f"  ... and {len(lines) - 60} more")
total = sum(counts.values())
if total:
    fail(f"{total} antenna markers in {len(counts)} rules, at {len(gates)} gates")
print(f"PASS {CHECK}: no antenna marker in {len(names)} rules")
