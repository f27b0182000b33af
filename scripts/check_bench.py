#!/usr/bin/env python3
"""Reads the stop-restart figures from the testbench logs and holds them to their limits."""

import argparse
import glob
import os
import re
import sys

LEAST_STOPS = 40
LEAST_STOPS_EACH = 5
MOST_CYCLES = 50000
MOST_WAKE = 4

STOPS = re.compile(r"clock stops: cam_clk (\d+), pmt_clk (\d+), partitions (\d+) (\d+) (\d+) (\d+), "
                   r"total (\d+) in (\d+) cycles")
WAKE = re.compile(r"FIGURE wake_cycles_max (\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", help="folder of the testbench run logs")
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.logs, "run.test=stop_restart*.log")))
    if not paths:
        print(f"bench: FAIL, no stop_restart log in {args.logs}")
        return 1

    failed = False
    for path in paths:
        stops = wake = None
        verdict = None
        for line in open(path, errors="replace"):
            if STOPS.search(line):
                stops = [int(value) for value in STOPS.search(line).groups()]
            elif WAKE.search(line):
                wake = int(WAKE.search(line).group(1))
            elif line.startswith("BENCH PASS"):
                verdict = "pass"
            elif line.startswith("BENCH FAIL"):
                verdict = "fail"
        print(os.path.basename(path))
        if stops is None or wake is None or verdict is None:
            missing = [name for name, value in (("clock stops", stops), ("wake figure", wake),
                                                ("verdict", verdict)) if value is None]
            print(f"  FAIL, the log has no {', '.join(missing)}")
            failed = True
            continue

        cam, pmt, *partitions, total, cycles = stops
        rows = [
            ("cam_clk stops", cam, f">= {LEAST_STOPS_EACH}", cam >= LEAST_STOPS_EACH),
            ("pmt_clk stops", pmt, f">= {LEAST_STOPS_EACH}", pmt >= LEAST_STOPS_EACH),
        ]
        for index, count in enumerate(partitions):
            rows.append((f"partition {index} stops", count, f">= {LEAST_STOPS_EACH}", count >= LEAST_STOPS_EACH))
        rows += [
            ("all stops", total, f">= {LEAST_STOPS}", total >= LEAST_STOPS and total == cam + pmt + sum(partitions)),
            ("core cycles", cycles, f"<= {MOST_CYCLES}", 0 < cycles <= MOST_CYCLES),
            ("WAKE_MAX", wake, f"1 to {MOST_WAKE}", 1 <= wake <= MOST_WAKE),
            ("run", verdict, "pass", verdict == "pass"),
        ]
        for name, value, limit, good in rows:
            print(f"  {name:<20} {value!s:>7} {limit:>9}  {'pass' if good else 'FAIL'}")
            failed |= not good

    print(f"bench stop-restart: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
