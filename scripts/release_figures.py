#!/usr/bin/env python3
"""Keeps the figures of a release's sign-off reports, and sets two releases side by side."""

import argparse
import csv
import json
import re
import sys

KEPT = re.compile(r"^((setup|hold)_slack_(func|shift)_\w+_ns|power_mw|ir_drop_pct|ir_drop_mv|cell_area_um2|logic_cells|"
                  r"placed_cells|router_violations|drc_violations)$")


def fail(message):
    print(f"release figures: FAIL, {message}")
    sys.exit(1)


def extract(args):
    rows = []
    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"{path} cannot be read: {error}")
        figures = report.get("figures")
        if not figures or "name" not in report:
            fail(f"{path} has no figures")
        kept = {name: value for name, value in figures.items() if KEPT.match(name)}
        if not any(name.startswith("setup_slack_") for name in kept):
            fail(f"{path} has no setup slack by mode and corner")
        for name in sorted(kept):
            rows.append([args.run, report["name"], report.get("verdict", ""), name, kept[name]])
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "design", "verdict", "figure", "value"])
        writer.writerows(rows)
    print(f"release figures: {len(rows)} figures of {len(args.reports)} reports in {args.out}")


def read(path):
    table = {}
    try:
        for row in csv.DictReader(open(path)):
            table[(row["design"], row["figure"])] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    if not table:
        fail(f"{path} holds no figure")
    return table


def compare(args):
    before, after = read(args.before), read(args.after)
    designs = sorted({design for design, _ in after})
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - Design\n     - Figure\n     - {args.before_label}\n     - {args.after_label}")
    for design in designs:
        for figure in sorted(name for d, name in after if d == design):
            old = before.get((design, figure))
            new = after[(design, figure)]
            print(f"   * - {design}\n     - {figure}\n     - {'' if old is None else f'{old:g}'}\n     - {new:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    keep = commands.add_parser("extract", help="figures of sign-off reports into a CSV")
    keep.add_argument("--run", required=True)
    keep.add_argument("--out", required=True)
    keep.add_argument("reports", nargs="+")
    side = commands.add_parser("compare", help="two CSVs as a table")
    side.add_argument("before")
    side.add_argument("after")
    side.add_argument("--before-label", default="before")
    side.add_argument("--after-label", default="after")
    args = parser.parse_args()
    {"extract": extract, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
