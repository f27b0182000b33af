#!/usr/bin/env python3
"""Holds the antenna ratios of a strict antenna report to the allowance."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# rule name: the value that holds its cumulative ratio
RATIO_OF = {}
for metal, key in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = key
    RATIO_OF[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = key
    RATIO_OF[f"Ant.f_{via}"] = key
PLAIN_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
EXPECTED_RULES = set(RATIO_OF) | PLAIN_RULES

# Only the metal ratio without a diode has an allowance above its limit.
ALLOWED_RULE = re.compile(r"^Ant\.b_")
LIMIT = re.compile(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is no report database")
    top = root.findtext("top-cell")

    limits = {}
    for category in root.findall("categories/category"):
        name = category.findtext("name")
        if name not in EXPECTED_RULES:
            raise ValueError(f"{path}: unknown rule {name}")
        match = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    missing = EXPECTED_RULES - set(limits)
    if missing:
        raise ValueError(f"{path} lacks the rules {', '.join(sorted(missing))}, so the deck stopped early")

    items = []
    for number, item in enumerate(root.findall("items/item"), 1):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if rule not in limits:
            raise ValueError(f"{path}: item {number} names no known rule ({rule})")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                polygon = [tuple(float(part) for part in point.split(",")) for point in match.group(1).split(";")]
                continue
            match = VALUE.match(text)
            if not match:
                raise ValueError(f"{path}: item {number} ({rule}): unparsed value {text}")
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            raise ValueError(f"{path}: item {number} ({rule}) has no polygon")
        ratio = None
        if rule in RATIO_OF:
            if RATIO_OF[rule] not in values or limits[rule] is None:
                raise ValueError(f"{path}: item {number} ({rule}) gives no ratio or limit")
            ratio = values[RATIO_OF[rule]]
        items.append((rule, cell, polygon, ratio))
    return top, limits, items


def centre(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database of the strict antenna deck")
    parser.add_argument("--top", help="top cell that the report must name")
    parser.add_argument("--allowance", type=float, default=220.0,
                        help="highest metal ratio without a diode that may stand (default 220)")
    parser.add_argument("--list", type=int, default=20, help="gates listed, worst first")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"antenna: FAIL, report {args.report} is missing")
        return 1
    try:
        top, limits, items = read_report(args.report)
    except (ValueError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL, {error}")
        return 1
    if args.top and top != args.top:
        print(f"antenna: FAIL, report is of {top}, not {args.top}")
        return 1

    # One gate can break a rule on several layers: its worst ratio is kept. An item in a cell other
    # than the top holds in every placement of that cell, in the cell's own coordinates.
    gates = {}
    counts = {}
    for rule, cell, polygon, ratio in items:
        counts[rule] = counts.get(rule, 0) + 1
        key = (cell, tuple(polygon))
        worst = gates.setdefault(key, {"rules": [], "ratio": None, "allowed": True})
        worst["rules"].append(rule)
        if ratio is None or not ALLOWED_RULE.match(rule):
            worst["allowed"] = False
        if ratio is not None and (worst["ratio"] is None or ratio > worst["ratio"]):
            worst["ratio"] = ratio

    print(f"antenna: {args.report}, top {top}, {len(items)} items on {len(gates)} gates")
    for rule in sorted(counts):
        limit = "" if limits[rule] is None else f" (limit {limits[rule]:g})"
        print(f"antenna: {rule}{limit}: {counts[rule]}")

    over = []
    standing = []
    for polygon, gate in gates.items():
        if gate["allowed"] and gate["ratio"] <= args.allowance:
            standing.append((polygon, gate))
        else:
            over.append((polygon, gate))
    print(f"antenna: {len(over)} gates above the allowance of {args.allowance:g} or on a rule without one, "
          f"{len(standing)} within it")

    def ratio_of(entry):
        return entry[1]["ratio"] if entry[1]["ratio"] is not None else float("inf")

    for label, entries in (("over", over), ("standing", standing)):
        for (cell, polygon), gate in sorted(entries, key=ratio_of, reverse=True)[:args.list]:
            x, y = centre(polygon)
            ratio = "no ratio" if gate["ratio"] is None else f"{gate['ratio']:.1f}"
            print(f"antenna: {label} {ratio} in {cell} at {x:.3f} {y:.3f} ({', '.join(sorted(set(gate['rules'])))})")

    if over:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
