#!/usr/bin/env python3
"""Writes a constraint file for hand-off with the speed grade's values in place of the grade table."""

import argparse
import re
import sys

SOURCE = re.compile(r"^source sdc/grade\.tcl[ \t]*$", re.M)
ROW = re.compile(r'^\s*("[^"]*"|\S+)\s+\{([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\}\s*$')


def read_grades(path):
    grades = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            name = match.group(1).strip('"')
            grades[name] = match.group(2, 3, 4)
    return grades


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--grade", default="")
    parser.add_argument("--table", default="sdc/grade.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.sdc).read()
    sources = SOURCE.findall(text)
    if sources:
        grades = read_grades(args.table)
        if args.grade not in grades:
            sys.exit(f"handoff sdc: no grade '{args.grade}' in {args.table}")
        period, core_uncertainty, out_uncertainty = grades[args.grade]
        values = (f"set core_period {period}\n"
                  f"set core_setup_uncertainty {core_uncertainty}\n"
                  f"set out_setup_uncertainty {out_uncertainty}")
        text = SOURCE.sub(values, text, count=1)
        if len(sources) > 1:
            sys.exit(f"handoff sdc: {args.sdc} reads the grade table {len(sources)} times")
    if "sdc/grade.tcl" in text:
        sys.exit(f"handoff sdc: {args.sdc} still names sdc/grade.tcl")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
