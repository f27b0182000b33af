#!/usr/bin/env python3
"""Plants one spare cell fault at a time in a level's placed DEF and runs scripts/check_floorplan.py
on each copy, which must fail with the words of that fault."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = os.path.join(HERE, os.pardir, os.pardir, os.pardir)
sys.path.insert(0, os.path.join(TOP, "scripts"))
from check_floorplan import read_settings  # noqa: E402

FARTHEST = re.compile(r"spare reach: .* the farthest ([\d.]+) um")


def net_statement(text, name):
    found = re.search(r"^\s+- %s .*? ;\n" % re.escape(name), text, re.M | re.S)
    if not found:
        sys.exit("spare_cases: no net %s in the DEF" % name)
    return found


def spare_output(text, prefix):
    nets = text[text.index("\nNETS "):]
    function_net = next(name for name in re.findall(r"^\s+- (\S+) \(", nets, re.M) if not name.startswith(prefix))
    found = net_statement(text, function_net)
    statement = found.group(0).replace("- %s " % function_net, "- %s ( %sg00_inv_1_0 Y ) " % (function_net, prefix), 1)
    return text[:found.start()] + statement + text[found.end():]


def group_short(text, prefix):
    cell = prefix + "g01_nor3_1_1"
    text = re.sub(r"^\s+- %s .*?;\n" % cell, "", text, flags=re.M)
    return re.sub(r" \( %s \w+ \)" % cell, "", text)


def tie_overload(text, prefix):
    donor = net_statement(text, prefix + "g00_low_1")
    moved = re.findall(r"\( \S+ \w+ \)", donor.group(0))[1]
    text = text[:donor.start()] + donor.group(0).replace(" " + moved, "", 1) + text[donor.end():]
    taker = net_statement(text, prefix + "g00_low_0")
    statement = taker.group(0).replace(" + USE", " %s + USE" % moved, 1)
    return text[:taker.start()] + statement + text[taker.end():]


def without_group(text, group):
    text = re.sub(r"^\s+- %s_\w+ \w+ \+.*?;\n" % group, "", text, flags=re.M)
    return re.sub(r"^\s+- %s_low_\d+ .*? ;\n" % group, "", text, flags=re.M | re.S)


def run_check(level, def_file, netlist):
    run = subprocess.run([sys.executable, os.path.join(TOP, "scripts", "check_floorplan.py"), level, def_file, netlist],
                         capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = read_settings(os.path.join(TOP, "flow", args.level, "settings.tcl"))["spare_prefix"]
    text = open(args.def_file).read()
    os.makedirs(args.out, exist_ok=True)
    status, log = run_check(args.level, args.def_file, args.netlist)
    base = FARTHEST.search(log)
    if not base:
        print(log)
        sys.exit("spare_cases: the check prints no spare reach for %s" % args.def_file)
    base = float(base.group(1))

    # the group whose loss leaves the farthest row point, found by running the check without each
    groups = sorted(set(re.findall(r"^\s+- (%sg\d+)_" % prefix, text, re.M)))
    worst = None
    for group in groups:
        path = os.path.join(args.out, "without_%s.def" % group)
        with open(path, "w") as out:
            out.write(without_group(text, group))
        found = FARTHEST.search(run_check(args.level, path, args.netlist)[1])
        os.remove(path)
        if found and (worst is None or float(found.group(1)) > worst[1]):
            worst = (group, float(found.group(1)))

    cases = {
        "spare_output": (spare_output(text, prefix), "spare output %sg00_inv_1_0/Y drives" % prefix),
        "spare_group_short": (group_short(text, prefix), "%sg01 holds sg13g2_nor3_1 1, not 2" % prefix),
        "spare_tie_overload": (tie_overload(text, prefix), "%sg00_low_0 has 9 loads, over 8" % prefix),
    }
    if worst:
        cases["spare_out_of_reach"] = (without_group(text, worst[0]), "from the nearest spare group, over")
    failed = 0 if worst else 1
    for case, (content, words) in cases.items():
        path = os.path.join(args.out, case + ".def")
        with open(path, "w") as out:
            out.write(content)
        status, log = run_check(args.level, path, args.netlist)
        good = status == 1 and words in log
        detail = ""
        if case == "spare_out_of_reach":
            farthest = FARTHEST.search(log)
            good = good and farthest is not None and float(farthest.group(1)) > max(base, 440.0)
            detail = ", without %s, farthest %s um against %.1f um" % (worst[0], farthest.group(1) if farthest else "-", base)
        failed += not good
        print("%s %s %s: exit %d%s" % ("ok" if good else "WRONG", args.level, case, status, detail))
        if not good:
            print(log)
    if not worst:
        print("WRONG %s spare_out_of_reach: no spare group found" % args.level)
    print("%s spare cases: %d caught, %d not" % (args.level, len(cases) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
