#!/usr/bin/env python3
"""Runs the chip testbench with the survivor probes bound in and prints what they saw."""

import argparse
import json
import os
import subprocess
import sys

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="cell and SRAM models of the sign-off command's bench build")
    parser.add_argument("--probes", default="tests/probes/otb_chip_probes.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    if not os.path.isfile(args.models):
        print(f"probes: FAIL, no models file {args.models} (run the chip's bench item first)")
        return 1
    design = json.load(open("design.json"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.work, exist_ok=True)

    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *WARNINGS, "-j", args.jobs,
             "--Mdir", os.path.join(args.work, "obj"), "--top-module", bench["top"], "-o", "bench", args.models,
             *design["files"], *bench["files"], args.probes]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"probes: FAIL, the build stopped (see {log.name})")
            return 1

    failed = False
    for plusargs in bench["plusargs"]:
        command = [os.path.join(args.work, "obj", "bench"), *plusargs.split(), f"+period_ns={period}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines()
        probes = [line for line in lines if line.startswith("PROBE ")]
        passed = any(line.startswith("BENCH PASS") for line in lines)
        print(f"{plusargs}: {'pass' if passed else 'FAIL'}")
        for line in probes:
            print(f"  {line[6:]}")
        if not passed or len(probes) < 2:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
