#!/usr/bin/env python3
"""Runs the testbench's reset sweeps (runs reset_spi and reset_link) in the simulator and prints their figures."""

import argparse
import os
import re
import subprocess
import sys
import time

TESTBENCH = "tb/otb_chip_tb.sv"
TOP = "otb_chip_tb"
RUNS = ("reset_spi", "reset_link")

WRITE = re.compile(r"rst_n over an SPI write: (\d+) of 32 edges ignored")
READ = re.compile(r"rst_n over an SPI read: (\d+) of 32 edges answered")
START = re.compile(r"SPI transfers first after rst_n: (\d+) of (\d+) as required")
FIRST = re.compile(r"first writes after rst_n: (\d+) of (\d+) read back")
LINK = re.compile(r"core reset over the output link: by word \(first cycle/second cycle\)((?: \d+:\d+/\d+)+), idle (\d+)")
END = re.compile(r"run (\S+) ends at ([\d.]+) us, (\d+) core cycles")

# lines each run must print before its verdict
NEEDED = {"reset_spi": ("write", "read", "start", "first", "end"), "reset_link": ("link", "first", "end")}


def simulate(args):
    os.makedirs(args.work, exist_ok=True)
    missing = [path for path in [TESTBENCH] + args.sources if not os.path.isfile(path)]
    if missing:
        print(f"reset-sweeps: FAIL, missing {' '.join(missing)}")
        return None
    jobs = []
    started = time.time()
    for name in RUNS:
        list_path = os.path.join(args.work, f"{name}.f")
        with open(list_path, "w") as file:
            for path in [TESTBENCH] + args.sources:
                file.write(os.path.abspath(path) + "\n")
            file.write(f"+test={name}\n")
            if os.environ.get("SIM_PERIOD_NS"):
                file.write(f"+period_ns={os.environ['SIM_PERIOD_NS']}\n")
        log_path = os.path.join(args.work, f"{name}.log")
        jobs.append((name, log_path, subprocess.Popen(args.simulate.split() + [list_path, TOP, log_path])))

    logs = []
    for name, log_path, job in jobs:
        try:
            status = job.wait(timeout=max(1.0, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            job.kill()
            print(f"reset-sweeps: the simulation of {name} ran over {args.timeout:.0f} s")
            status = "time-out"
        with open(os.path.join(args.work, f"{name}.time"), "w") as file:
            file.write(f"exit {status} after {time.time() - started:.0f} s\n")
        logs.append(log_path)
    return logs


def read_log(path):
    figures = {"messages": []}
    for line in open(path, errors="replace"):
        if WRITE.search(line):
            figures["write"] = int(WRITE.search(line).group(1))
        elif READ.search(line):
            figures["read"] = int(READ.search(line).group(1))
        elif START.search(line):
            figures["start"] = tuple(int(value) for value in START.search(line).groups())
        elif FIRST.search(line):
            figures["first"] = tuple(int(value) for value in FIRST.search(line).groups())
        elif LINK.search(line):
            words, idle = LINK.search(line).groups()
            figures["link"] = ([tuple(int(value) for value in re.split("[:/]", item)) for item in words.split()],
                               int(idle))
        elif END.search(line):
            figures["run"] = END.search(line).group(1)
            figures["end"] = int(END.search(line).group(3))
        elif line.startswith("BENCH PASS"):
            figures["verdict"] = "pass"
        elif line.startswith("BENCH FAIL ("):
            figures["verdict"] = "fail"
        if line.startswith("BENCH FAIL at"):
            figures["messages"].append(line.strip())
    return figures


def report(path, label):
    figures = read_log(path)
    name = figures.get("run", os.path.splitext(os.path.basename(path))[0])
    print(f"{label}, {name}: {path}")
    needed = NEEDED.get(name, ("end",)) + ("verdict",)
    missing = [item for item in needed if item not in figures]
    if missing:
        print(f"  FAIL, the log has no {', '.join(missing)}")
        for message in figures["messages"][:3]:
            print(f"  {message}")
        return False

    rows = [("core cycles", figures["end"], "", figures["end"] > 0)]
    if "write" in figures:
        rows.append(("SPI write edges ignored", figures["write"], "32", figures["write"] == 32))
    if "read" in figures:
        rows.append(("SPI read edges answered", figures["read"], "", True))
    if "start" in figures:
        passed, cases = figures["start"]
        rows.append(("SPI first transfers passed", passed, str(cases), cases > 0 and passed == cases))
    if "first" in figures:
        passed, writes = figures["first"]
        rows.append(("first writes read back", passed, str(writes), writes > 0 and passed == writes))
    if "link" in figures:
        words, idle = figures["link"]
        both = sum(1 for _, first, second in words if first > 0 and second > 0)
        rows.append(("link words hit in both cycles", both, "", both > 0))
        rows.append(("link resets on an idle link", idle, "", True))
        rows.append(("link resets", sum(first + second for _, first, second in words) + idle, "", True))
    rows.append(("run", figures["verdict"], "pass", figures["verdict"] == "pass"))

    good = True
    for row, value, limit, passed in rows:
        print(f"  {row:<30} {value!s:>7} {limit:>6}  {'pass' if passed else 'FAIL'}")
        good &= passed
    for message in figures["messages"][:5]:
        print(f"  {message}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*", help="design sources, then cell and macro models")
    parser.add_argument("--simulate", help="command taking a file list, a top and a log")
    parser.add_argument("--work", help="folder of the runs")
    parser.add_argument("--label", default="reset sweeps")
    parser.add_argument("--log", action="append", default=[], help="print the figures of a finished run")
    parser.add_argument("--timeout", type=float, default=10800.0)
    args = parser.parse_args()

    logs = list(args.log)
    if args.sources:
        if not args.simulate or not args.work:
            parser.error("a run needs --simulate and --work")
        simulated = simulate(args)
        if simulated is None:
            return 1
        logs += simulated
    if not logs:
        parser.error("give sources to run, or --log")

    good = True
    for path in logs:
        if not os.path.isfile(path):
            print(f"{args.label}: FAIL, no log {path}")
            good = False
            continue
        good &= report(path, args.label)
    print(f"reset-sweeps: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
