#!/usr/bin/env python3
"""Tells whether a partition's sign-off run was made on the files that the build now holds."""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the partition's sign-off run")
    parser.add_argument("--need", nargs="+", required=True, help="files the run must have read")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"partition run: {args.report} is missing")
        return 1
    try:
        report = json.load(open(args.report))
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (ValueError, KeyError) as error:
        print(f"partition run: {args.report} cannot be read ({error})")
        return 1
    if report.get("not_run"):
        print(f"partition run: {args.report} left out {', '.join(report['not_run'])}")
        return 1

    stale = [path for path in args.need if path not in inputs]
    stale += [path for path, value in inputs.items()
              if os.path.isfile(path) and digest(path) != value or not os.path.isfile(path)]
    if stale:
        print(f"partition run: {args.report} was made on other files: {' '.join(sorted(set(stale))[:4])}")
        return 1
    print(f"partition run: {args.report} ({verdict}) was made on the files of this build")
    return 0


if __name__ == "__main__":
    sys.exit(main())
