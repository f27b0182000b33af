#!/usr/bin/env python3
"""Runs a reset testbench from X in four states and fails on any unknown control output."""

import argparse
import os
import re
import subprocess
import sys
import time

RESULT = re.compile(r"FOUR_STATE (\S+) checked (\d+) unknown (\d+) first (-?\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("testbench")
    parser.add_argument("sources", nargs="+", help="design sources, then cell and macro models")
    parser.add_argument("--simulate", required=True, help="command taking a file list, a top and a log")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    started = time.time()
    missing = [path for path in [args.testbench] + args.sources if not os.path.isfile(path)]
    if missing:
        print(f"four-state: FAIL, missing {' '.join(missing)}")
        return 1
    top = os.path.splitext(os.path.basename(args.testbench))[0]
    os.makedirs(args.work, exist_ok=True)
    list_path = os.path.join(args.work, f"{top}.f")
    with open(list_path, "w") as file:
        for path in [args.testbench] + args.sources:
            file.write(os.path.abspath(path) + "\n")
    log_path = os.path.join(args.work, f"{top}.log")
    try:
        status = subprocess.run(args.simulate.split() + [list_path, top, log_path], timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"four-state {top}: FAIL, the simulation ran over {args.timeout:.0f} s")
        return 1

    rows = []
    done = False
    for line in open(log_path, errors="replace") if os.path.isfile(log_path) else []:
        match = RESULT.match(line)
        if match:
            rows.append((match.group(1), *[int(value) for value in match.groups()[1:]]))
        elif line.startswith("FOUR_STATE DONE"):
            done = True

    failed = status != 0 or not done or not rows
    print(f"{'output':<22} {'samples':>8} {'unknown':>8} {'first unknown':>14}  result")
    for name, checked, unknown, first in rows:
        good = checked > 0 and unknown == 0
        failed |= not good
        print(f"{name:<22} {checked:>8} {unknown:>8} {first if first >= 0 else '-':>14}  {'pass' if good else 'FAIL'}")
    if status != 0 or not done:
        print(f"the simulation {'exited with ' + str(status) if status else 'did not finish'}, log {log_path}")
        for line in open(log_path, errors="replace") if os.path.isfile(log_path) else []:
            if "error" in line.lower():
                print(f"  {line.rstrip()}")
                break
    print(f"four-state {top}: {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
