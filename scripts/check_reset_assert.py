#!/usr/bin/env python3
"""Judge the reset assertion run (scripts/reset_assert.tcl) against the specification's numbers.

Every path through a clear or preset arc into an endpoint that its source does not hold is timed
against its number, excepted by a row of the table with its reason, or listed as a miss. A path
with none of these, a report that is missing, cut short or holds a line that is not understood,
fails. A listed miss that no longer fails fails too, so that the list is kept true.
"""
import argparse
import fnmatch
import re
import sys
import tomllib

PATH = re.compile(
    r"^path (setup|hold) (\S+) (\w+) (\S+) via (\S*) slack (none|-?[\d.]+) arrival (-?[\d.]+)"
    r"(?: required (-?[\d.]+))?$")
LINES = {
    "run": re.compile(r"^run design (\S+) corner (\S+) mode (\S+) clocks (\S+) period ([\d.]+) async (\d+) live (\d+)"
                      r" tied (\d+) sdc_warnings (\d+)$"),
    "synchronizer": re.compile(r"^source_synchronizer (\S+) first (\S+)$"),
    "constant": re.compile(r"^source_constant (\S+)$"),
    "none": re.compile(r"^source_none (\S+)$"),
    "source": re.compile(r"^source (\S+) kind (\w+) value ([01]) asserted (\d+) held (\d+) held_next (\d+) rounds (\d+)$"),
    "next": re.compile(r"^asserts_next (\S+) (\S+)$"),
    "ends": re.compile(r"^ends (setup|hold) (\S+) held (\d+) listed (\d+)$"),
    "bad": re.compile(r"^bad_input delay ([\d.]+) cell (\S+)$"),
    "bad_masks": re.compile(r"^bad_input (no_masks)$"),
    "end": re.compile(r"^end sources (\d+)$"),
    "masks": re.compile(r"^masks setup (\S+) pins (\d+) ends (\d+)$"),
    "masked": re.compile(r"^masked_end setup (\S+) (\S+) value ([01])$"),
    "companion": re.compile(r"^companion (\S+) (\S+)$"),
}
MASKED = re.compile(r"^masked_end (setup) (\S+) (\S+) value ([01])$")


def match(patterns, name):
    if isinstance(patterns, str):
        patterns = [patterns]
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def row_applies(row, grade, check, source, kind, endpoint):
    return (match(row.get("grade", "*"), grade) and match(row.get("check", "*"), check)
            and match(row.get("source", "*"), source) and match(row.get("kind", "*"), kind)
            and match(row.get("endpoint", "*"), endpoint))


def requirement_met(row, paths, masked, source, check):
    """A row's requirement: every path of the same source and check into the named endpoints meets
    its number, and each such endpoint has a path or is held by the source's masks."""
    if "requires" not in row:
        return True
    found = [slack for (p_source, p_check, endpoint, slack) in paths
             if p_source == source and p_check == check and match(row["requires"], endpoint)]
    held = [endpoint for (m_source, m_check, endpoint, value) in masked
            if m_source == source and m_check == check and match(row["requires"], endpoint)
            and str(row.get("requires_value", value)) == value]
    return bool(found or held) and all(slack != "none" and float(slack) >= 0 for slack in found)


def judge(report, grade, table, seen_misses, detail):
    """Return the number of failures in one report."""
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        print(f"FAIL {report}: {error}")
        return 1
    paths = []
    masked = []
    for line in lines:
        found = PATH.match(line)
        if found:
            paths.append((found.group(2), found.group(1), found.group(4), found.group(6)))
        found = MASKED.match(line)
        if found:
            masked.append((found.group(2), found.group(1), found.group(3), found.group(4)))
    failures = 0
    run = None
    ended = False
    period = None
    sources = 0
    summary = {}
    worst = {}
    fail_lines = []
    miss_lines = []
    for number, line in enumerate(lines, 1):
        found = PATH.match(line)
        if found:
            if run is None or ended:
                print(f"FAIL {report}:{number}: path outside a run")
                failures += 1
                continue
            check, source, kind, endpoint, via, slack, arrival, required = found.groups()
            name = endpoint
            verdict = None
            if kind == "port":
                for row in table.get("port", []):
                    if row_applies(row, grade, check, source, kind, endpoint):
                        if check == "hold":
                            verdict = ("timed", None)
                        else:
                            limit = float(row["periods"]) * period
                            margin = limit - float(arrival)
                            verdict = ("timed", margin) if margin >= 0 else ("fail", margin)
                        break
            if verdict is None:
                for row in table.get("except", []):
                    if row_applies(row, grade, check, source, kind, endpoint) and requirement_met(row, paths, masked, source, check):
                        verdict = ("except " + row["name"], None)
                        break
            if verdict is None:
                if slack == "none":
                    verdict = ("no number", None)
                elif float(slack) >= 0:
                    verdict = ("timed", float(slack))
                else:
                    verdict = ("fail", float(slack))
            if verdict[0] == "fail":
                listed = None
                for row in table.get("miss", []):
                    if row_applies(row, grade, check, source, kind, endpoint):
                        listed = row
                        break
                if listed:
                    seen_misses.add(listed["name"])
                    verdict = ("miss " + listed["name"], verdict[1])
                    miss_lines.append((verdict[1], f"MISS listed ({listed['name']}) {check} {source} -> {name} "
                                                   f"via {via} slack {verdict[1]:.3f}"))
                else:
                    failures += 1
                    fail_lines.append((verdict[1], f"FAIL {check} {source} -> {name} ({kind}) via {via} "
                                                   f"{'margin' if kind == 'port' else 'slack'} {verdict[1]:.3f}"))
            elif verdict[0] == "no number":
                failures += 1
                fail_lines.append((0.0, f"FAIL {check} {source} -> {name} ({kind}) via {via}: no number and no reason"))
            key = (source, check, verdict[0].split()[0] if verdict[0].startswith(("except", "miss")) else verdict[0])
            summary[(source, check, verdict[0])] = summary.get((source, check, verdict[0]), 0) + 1
            if verdict[0] == "timed" and verdict[1] is not None:
                if (source, check) not in worst or verdict[1] < worst[(source, check)][0]:
                    worst[(source, check)] = (verdict[1], name)
            continue
        kind = next((key for key, pattern in LINES.items() if pattern.match(line)), None)
        if kind is None:
            print(f"FAIL {report}:{number}: line not understood: {line[:120]}")
            failures += 1
            continue
        fields = LINES[kind].match(line).groups()
        if kind == "run":
            if run is not None:
                print(f"FAIL {report}:{number}: a second run line")
                failures += 1
            run = fields
            period = float(fields[4])
            if int(fields[8]):
                print(f"FAIL {report}: {fields[8]} warnings in the constraints")
                failures += 1
        elif kind == "source":
            sources += 1
        elif kind == "masks":
            print(f"{report}: {fields[0]} masks {fields[1]} logic inputs at setup, {fields[2]} registers held by them")
        elif kind == "companion":
            rows = [row for row in table.get("companion", [])
                    if match(row.get("source", "*"), fields[0]) and match(row.get("register", "*"), fields[1])]
            if not rows:
                print(f"FAIL {report}:{number}: companion {fields[1]} of {fields[0]} has no row in the table")
                failures += 1
            else:
                print(f"{report}: {fields[1]} holds the value of {fields[0]} at setup ({rows[0]['name']})")
        elif kind == "bad_masks":
            print(f"{report}: bad input, the run without masks")
        elif kind == "bad":
            print(f"{report}: bad input, {fields[0]} ns on {fields[1]}")
        elif kind == "end":
            ended = True
            if int(fields[0]) < 1:
                print(f"FAIL {report}: no reset source")
                failures += 1
    if run is None:
        print(f"FAIL {report}: no run line")
        return failures + 1
    if not ended:
        print(f"FAIL {report}: the report is cut short (no end line)")
        failures += 1
    if sources == 0:
        print(f"FAIL {report}: no source was followed")
        failures += 1
    design, corner, mode = run[0], run[1], run[2]
    print(f"{report}: {design} grade {grade} {corner} {mode}, period {period:.3f} ns, {sources} sources, "
          f"{run[6]} live clear or preset pins")
    for (source, check, verdict), count in sorted(summary.items()):
        extra = ""
        if verdict == "timed" and (source, check) in worst:
            extra = f", least {worst[(source, check)][0]:.3f} at {worst[(source, check)][1]}"
        print(f"  {source} {check}: {count} {verdict}{extra}")
    for _, text in sorted(miss_lines)[:detail]:
        print("  " + text)
    if len(miss_lines) > detail:
        print(f"  ... {len(miss_lines) - detail} more listed misses")
    for _, text in sorted(fail_lines)[:detail]:
        print("  " + text)
    if len(fail_lines) > detail:
        print(f"  ... {len(fail_lines) - detail} more failures")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--table", required=True, help="numbers, exceptions and listed misses")
    parser.add_argument("--grade", required=True, help="'released' or the grade's name")
    parser.add_argument("--detail", type=int, default=20, help="lines of failures shown per report")
    args = parser.parse_args()
    try:
        with open(args.table, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL table {args.table}: {error}")
        return 1
    for section in ("except", "miss", "companion"):
        for row in table.get(section, []):
            if "name" not in row or "reason" not in row:
                print(f"FAIL table: a row of {section} has no name or no reason")
                return 1
    failures = 0
    seen_misses = set()
    for report in args.reports:
        failures += judge(report, args.grade, table, seen_misses, args.detail)
    for row in table.get("miss", []):
        if match(row.get("grade", "*"), args.grade) and row["name"] not in seen_misses:
            print(f"FAIL listed miss {row['name']} no longer fails: take it off the list")
            failures += 1
    if failures:
        print(f"reset assertion: FAIL, {failures} failures")
        return 1
    listed = sorted(row["name"] for row in table.get("miss", []) if match(row.get("grade", "*"), args.grade))
    print("reset assertion: PASS" + (f", failed only as listed ({', '.join(listed)})" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
