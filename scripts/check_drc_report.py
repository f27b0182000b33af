#!/usr/bin/env python3
"""Holds a KLayout report database of a project deck to no marker.

The check fails on any marker, and also on a report that is missing, cut short or of another top
cell, on a rule that the report does not hold (so the deck stopped before it), on a rule it does
not expect, and on a marker whose place it cannot read.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
SHAPE = re.compile(r"^(edge-pair|edge|polygon|box|path): (.*)$")


def read_report(path, rules):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is no report database")
    top = root.findtext("top-cell")
    names = [category.findtext("name") for category in root.findall("categories/category")]
    unknown = sorted(set(names) - set(rules))
    if unknown:
        raise ValueError(f"{path}: unexpected rules {', '.join(unknown)}")
    missing = sorted(set(rules) - set(names))
    if missing:
        raise ValueError(f"{path} lacks the rules {', '.join(missing)}, so the deck stopped early")

    items = []
    for number, item in enumerate(root.findall("items/item"), 1):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            raise ValueError(f"{path}: item {number} names no known rule ({rule})")
        points = []
        for value in item.iter("value"):
            match = SHAPE.match((value.text or "").strip())
            if not match:
                raise ValueError(f"{path}: item {number} ({rule}): unparsed value {value.text}")
            points += [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
        if not points:
            raise ValueError(f"{path}: item {number} ({rule}) has no place")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        items.append((rule, item.findtext("cell"), (min(xs), min(ys), max(xs), max(ys))))
    return top, items


def places(items):
    # Items of one rule and cell whose boxes overlap are one place: the two sides of a space
    # between two wide lines are two items.
    groups = []
    for rule, cell, box in items:
        for group in groups:
            if group[0] == rule and group[1] == cell and not (
                    box[2] < group[2][0] or group[2][2] < box[0] or box[3] < group[2][1] or group[2][3] < box[1]):
                group[2] = (min(box[0], group[2][0]), min(box[1], group[2][1]),
                            max(box[2], group[2][2]), max(box[3], group[2][3]))
                group[3] += 1
                break
        else:
            groups.append([rule, cell, box, 1])
    return groups


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database that the deck wrote")
    parser.add_argument("--rules", nargs="+", required=True, help="every rule that the deck reports")
    parser.add_argument("--top", help="top cell that the report must name")
    parser.add_argument("--name", default="drc", help="name that each line of the verdict starts with")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"{args.name}: FAIL, report {args.report} is missing")
        return 1
    try:
        top, items = read_report(args.report, args.rules)
    except (ValueError, ElementTree.ParseError) as error:
        print(f"{args.name}: FAIL, {error}")
        return 1
    if args.top and top != args.top:
        print(f"{args.name}: FAIL, report is of {top}, not {args.top}")
        return 1

    groups = places(items)
    print(f"{args.name}: {args.report}, top {top}, rules {', '.join(args.rules)}: "
          f"{len(items)} items at {plural(len(groups), 'place')}")
    for rule, cell, box, count in groups:
        print(f"{args.name}:   {rule} in {cell} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
              f"box {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um, {plural(count, 'item')}")
    if items:
        print(f"{args.name}: FAIL, {plural(len(groups), 'place')} break the rules" if len(groups) > 1 else
              f"{args.name}: FAIL, 1 place breaks the rules")
        return 1
    print(f"{args.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
