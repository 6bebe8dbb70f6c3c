#!/usr/bin/env python3
# ----------------------------------------------------------------------
# markers.py
# Markers of the antenna deck's report
# ----------------------------------------------------------------------

import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = ["Ant.a", "Ant.c", "Ant.g"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]
SHOWN = 40

# Figure that each category judges, from the deck's cumulative sums
RATIOS = {"Ant.b_Metal1": "m1_ratio", "Ant.d_Via1": "sum_v1"}
for short, name in zip(["m2", "m3", "m4", "m5", "tm1", "tm2"], METALS[1:]):
    RATIOS[f"Ant.b_{name}"] = f"sum_m1_{short}"
for short, name in zip(["v2", "v3", "v4", "tv1", "tv2"], VIAS[1:]):
    RATIOS[f"Ant.d_{name}"] = f"sum_v1_{short}"


def fail(message):
    print(f"antenna markers: {message}")
    sys.exit(1)


def bounding_box(text):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or len(xs) != len(ys):
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    if len(sys.argv) != 2:
        fail("usage: markers.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if root.tag != "report-database":
        fail(f"{sys.argv[1]} is no report database")

    categories = [c.findtext("name", "").strip("'") for c in root.iter("category") if c.find("name") is not None]
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"the report has no category {', '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail("the report has no item list")
    counts = {}
    shown = 0
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        if shown < SHOWN:
            shown += 1
            values = [v.text or "" for v in item.iter("value")]
            boxes = [bounding_box(v) for v in values if v.startswith(("polygon", "box"))]
            figures = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
            ratio = figures.get(RATIOS.get(category, ""), "")
            where = " ".join(f"({b[0]:.2f}, {b[1]:.2f}) to ({b[2]:.2f}, {b[3]:.2f})" for b in boxes if b)
            print(f"antenna marker: {category} in {cell}, gate at {where}, ratio {ratio or 'not given'}")

    total = sum(counts.values())
    for category in sorted(counts):
        print(f"antenna markers: {category} {counts[category]}")
    print(f"antenna markers: {total} in {len(categories)} categories")
    if total:
        sys.exit(1)


main()
