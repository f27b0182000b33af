#!/usr/bin/env python3
"""Keeps the digests of a release's netlists and layouts, and checks a build against them."""

import argparse
import csv
import hashlib
import os
import sys


def fail(message):
    print(f"release hashes: FAIL, {message}")
    sys.exit(1)


def digest(path):
    hash = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                hash.update(block)
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    return hash.hexdigest()


def write(args):
    rows = []
    for name in args.files:
        path = os.path.join(args.build, name)
        if not os.path.exists(path) or not os.path.getsize(path):
            fail(f"{path} is missing or empty")
        rows.append([args.run, name, os.path.getsize(path), digest(path)])
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "file", "bytes", "sha256"])
        writer.writerows(rows)
    print(f"release hashes: {len(rows)} files of {args.build} in {args.out}")


def check(args):
    try:
        rows = list(csv.DictReader(open(args.hashes)))
    except OSError as error:
        fail(f"{args.hashes} cannot be read: {error}")
    if not rows:
        fail(f"{args.hashes} holds no file")
    differ = 0
    for row in rows:
        if set(row) != {"run", "file", "bytes", "sha256"} or None in row.values():
            fail(f"{args.hashes}: a row cannot be read: {row}")
        path = os.path.join(args.build, row["file"])
        if not os.path.exists(path):
            fail(f"{path} is missing")
        now = digest(path)
        state = "equal" if now == row["sha256"] else "differs"
        if state == "differs":
            differ += 1
        print(f"  {row['file']:32s} {state} to {row['run']}")
    if differ:
        fail(f"{differ} of {len(rows)} files differ from {args.hashes}")
    print(f"release hashes: PASS, {len(rows)} files equal to {rows[0]['run']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    keep = commands.add_parser("write")
    keep.add_argument("--run", required=True)
    keep.add_argument("--build", required=True)
    keep.add_argument("--out", required=True)
    keep.add_argument("files", nargs="+")
    same = commands.add_parser("check")
    same.add_argument("hashes")
    same.add_argument("--build", required=True)
    args = parser.parse_args()
    write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    main()
