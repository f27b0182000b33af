#!/usr/bin/env python3
"""Setup and hold into the clock gates of the chip's banks and into their flops, from the flat
timing reports of the func mode: at least the setup margin at the slow corner, no hold miss."""
import argparse
import re
import sys

LINE = re.compile(r"^gated (\S+) (gate|data) (setup|hold) (\d+) (-?\d+\.\d+) (\S+) (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="gated path reports, named CORNER_func_gated.txt")
    parser.add_argument("--banks", required=True, help="bank names that every report must hold")
    parser.add_argument("--setup-margin", type=float, default=0.10)
    args = parser.parse_args()
    banks = args.banks.split()
    faults = []
    for report in args.reports:
        corner = report.rsplit("/", 1)[-1].split("_")[0]
        try:
            lines = open(report).read().splitlines()
        except OSError as error:
            faults.append(f"{report}: {error.strerror}")
            continue
        seen = set()
        for number, line in enumerate(lines, 1):
            match = LINE.match(line)
            if not match:
                faults.append(f"{report}:{number}: unparsed line: {line}")
                continue
            bank, kind, check, count, slack = match.group(1), match.group(2), match.group(3), match.group(4), float(match.group(5))
            seen.add((bank, kind, check))
            floor = args.setup_margin if check == "setup" and corner == "slow" else 0.0
            verdict = "pass" if slack >= floor else "FAIL"
            print(f"{corner:5s} {bank:12s} {kind:5s} {check:5s} {count:>5s} pins {slack:+.3f} ns (at least {floor:+.2f}) "
                  f"{verdict} {match.group(6)} to {match.group(7)}")
            if slack < floor:
                faults.append(f"{corner} {bank} {kind} {check} {slack:+.3f} ns, under {floor:+.2f} ns")
        for bank in banks:
            for kind in ("gate", "data"):
                for check in ("setup", "hold"):
                    if (bank, kind, check) not in seen:
                        faults.append(f"{report}: no {check} line for the {kind} pins of {bank}")
    for fault in faults:
        print("FAIL", fault)
    print("gated paths:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
