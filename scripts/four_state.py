#!/usr/bin/env python3
"""Runs a reset testbench from X in four states, or from drawn start states, and fails on any unknown or
wrong output the testbench reports."""

import argparse
import os
import re
import subprocess
import sys
import time

RESULT = re.compile(r"FOUR_STATE (\S+) checked (\d+) (unknown|wrong) (\d+) first (-?\d+)")


def run(args, list_path, top, log_path, seed):
    environment = dict(os.environ)
    if seed is not None:
        environment["START_SEED"] = str(seed)
        print(f"start seed {seed}")
    try:
        status = subprocess.run(args.simulate.split() + [list_path, top, log_path], timeout=args.timeout,
                                env=environment).returncode
    except subprocess.TimeoutExpired:
        print(f"four-state {top}: the simulation ran over {args.timeout:.0f} s")
        return True

    rows = []
    done = False
    for line in open(log_path, errors="replace") if os.path.isfile(log_path) else []:
        match = RESULT.match(line)
        if match:
            rows.append((match.group(1), int(match.group(2)), int(match.group(4)), int(match.group(5))))
        elif line.startswith("FOUR_STATE DONE"):
            done = True

    failed = status != 0 or not done or not rows
    print(f"{'output':<22} {'samples':>8} {'bad':>8} {'first bad':>14}  result")
    for name, checked, bad, first in rows:
        good = checked > 0 and bad == 0
        failed |= not good
        print(f"{name:<22} {checked:>8} {bad:>8} {first if first >= 0 else '-':>14}  {'pass' if good else 'FAIL'}")
    if status != 0 or not done:
        print(f"the simulation {'exited with ' + str(status) if status else 'did not finish'}, log {log_path}")
        for line in open(log_path, errors="replace") if os.path.isfile(log_path) else []:
            if "error" in line.lower():
                print(f"  {line.rstrip()}")
                break
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("testbench")
    parser.add_argument("sources", nargs="+", help="design sources, then cell and macro models")
    parser.add_argument("--simulate", required=True, help="command taking a file list, a top and a log")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--seeds", help="comma-separated start seeds, each run once with START_SEED set")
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
    if args.seeds is None:
        failed = run(args, list_path, top, os.path.join(args.work, f"{top}.log"), None)
    else:
        seeds = [int(seed) for seed in args.seeds.split(",")]
        failed = False
        for seed in seeds:
            failed |= run(args, list_path, top, os.path.join(args.work, f"{top}_seed{seed}.log"), seed)
    print(f"four-state {top}: {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
