import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

COUNTED = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis")
REFUSED = ("set_disable_timing", "set_clock_groups", "set_data_check")
COMMAND_WORD = re.compile(r"\b(%s)\b" % "|".join(COUNTED + REFUSED))
OPTIONS = {
    "-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-start", "-end", "-comment",
    "-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through", "-to", "-rise_to", "-fall_to",
}

KINDS = {
    "clears": ("clear", "clears"),
    "data_inputs": ("data input", "data inputs"),
    "scan_inputs": ("scan input", "scan inputs"),
    "scan_enables": ("scan enable", "scan enables"),
    "clock_gate_enables": ("clock gate enable", "clock gate enables"),
    "partition_pins": ("partition pin", "partition pins"),
    "memory_pins": ("memory pin", "memory pins"),
    "ports": ("output port", "output ports"),
    "unchecked": ("pin without a check", "pins without a check"),
}
REGISTER_PINS = {"RESET_B": "clears", "D": "data_inputs", "SCD": "scan_inputs", "SCE": "scan_enables"}
FUNCTIONAL = {"clears", "data_inputs", "partition_pins", "memory_pins", "ports"}


class Failure(Exception):
    pass


def words_outside_brackets(code):
    words, depth, current = [], 0, ""
    for char in code:
        depth += {"[": 1, "]": -1}.get(char, 0)
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise Failure("unbalanced brackets")
    if current:
        words.append(current)
    return words


# exception commands of a constraint file, by the line they start on
def read_sdc(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    commands = {}
    lines = Path(path).read_text().split("\n")
    index = 0
    while index < len(lines):
        start = index + 1
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        index += 1
        code = re.sub(r";\s*#.*$", "", text).strip()
        if code.startswith("#") or not COMMAND_WORD.search(code):
            continue
        try:
            words = words_outside_brackets(code)
            if words[0] not in COUNTED + REFUSED or len(COMMAND_WORD.findall(code)) != 1:
                raise Failure("the command does not stand at the start of the line")
            if words[0] in REFUSED:
                raise Failure(f"{words[0]} cannot be counted")
            for word in words[1:]:
                if word.startswith("-") and word not in OPTIONS and not re.fullmatch(r"-?[0-9.]+", word):
                    raise Failure(f"option {word} is not known")
        except Failure as fault:
            raise Failure(f"{path}:{start} cannot be parsed, {fault}: {code}")
        commands[start] = (words[0], " ".join(words))
    return commands


# one report of the timer for each mode
def read_report(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    report = {"exceptions": {}, "endpoints": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "mode" and len(fields) == 3:
            report["mode"], report["sdc"] = fields[1], fields[2]
        elif fields[0] == "timed" and len(fields) == 2:
            report["timed"] = int(fields[1])
        elif fields[0] == "exception" and len(fields) == 5:
            report["exceptions"][int(fields[1])] = (fields[2], fields[3], int(fields[4]))
            report["endpoints"][int(fields[1])] = []
        elif fields[0] == "endpoint" and len(fields) == 10:
            keys = ("side", "pin", "ref", "lib_pin", "start", "start_clock", "end_clock", "slack")
            report["endpoints"][int(fields[1])].append(dict(zip(keys, fields[2:])))
        else:
            raise Failure(f"{path}:{number} cannot be read")
    if "mode" not in report or "timed" not in report:
        raise Failure(f"{path} is incomplete")
    for line, (command, kind, count) in report["exceptions"].items():
        if kind == "path" and (count == 0 or count != len(report["endpoints"][line])):
            raise Failure(f"{path}: line {line} lists {len(report['endpoints'][line])} endpoints of {count}")
    return report


def endpoint_kind(endpoint, partitions):
    ref, lib_pin = endpoint["ref"], endpoint["lib_pin"]
    if ref == "port":
        return "ports"
    if ref in partitions:
        return "partition_pins"
    if ref.startswith("RM_"):
        return "memory_pins"
    if "lgcp" in ref:
        return "clock_gate_enables"
    if re.match(r"sg13g2_s?df", ref) and lib_pin in REGISTER_PINS:
        return REGISTER_PINS[lib_pin]
    return "unchecked"


def slack_value(endpoint):
    try:
        return float(endpoint["slack"])
    except ValueError:
        return float("inf")


def join_words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def clocks_text(endpoints):
    pairs = {}
    for endpoint in endpoints:
        start = endpoint["start_clock"] or "none"
        for end in (endpoint["end_clock"] or "none").split(","):
            pairs.setdefault(start, set()).add(end)
    parts = []
    for start in sorted(pairs, key=lambda name: (name == "none", name)):
        ends = sorted(pairs[start] - {"none"}) or ["none"]
        parts.append(f"{start} to {join_words(ends)}")
    unclocked = sum(1 for endpoint in endpoints if not endpoint["end_clock"])
    text = "; ".join(parts)
    if unclocked and unclocked < len(endpoints):
        text += f" (none at {unclocked} {'endpoint' if unclocked == 1 else 'endpoints'})"
    return text


# the tightest path that starts at a register and ends at a functional input, or the tightest of all
def representative(endpoints, partitions):
    def rank(endpoint):
        functional = endpoint_kind(endpoint, partitions) in FUNCTIONAL
        return ("/" not in endpoint["start"] or not functional, slack_value(endpoint), endpoint["pin"])
    best = min(endpoints, key=rank)
    return f"``{best['start']}`` to ``{best['pin']}``"


def endpoints_text(endpoints, kinds, partitions, each):
    counts = {}
    for endpoint in endpoints:
        kind = endpoint_kind(endpoint, partitions)
        counts[kind] = counts.get(kind, 0) + 1
    parts = []
    for kind in KINDS:
        if kind in counts:
            noun = KINDS[kind][counts[kind] != 1]
            described = f" ({kinds[kind]})" if kind in kinds else ""
            parts.append(f"{counts[kind]:,} {noun}{described}")
    each = " on each line" if each else ""
    if len(parts) == 1:
        return f"{parts[0]}{each}", set(counts)
    return f"{len(endpoints):,}{each}: {join_words(parts)}", set(counts)


def load_reasons(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    entries = tomllib.loads(Path(path).read_text()).get("exception", [])
    for entry in entries:
        unknown = set(entry.get("kinds", {})) - set(KINDS)
        if unknown or "reason" not in entry or "sdc" not in entry or "lines" not in entry:
            raise Failure(f"{path}: entry for {entry.get('sdc')} {entry.get('lines')} is incomplete or names unknown kinds")
        entry["used"] = False
        entry["kinds_seen"] = set()
    return entries


def find_reason(entries, sdc, line, mode):
    found = [entry for entry in entries
             if entry["sdc"] == sdc and line in entry["lines"] and mode in entry.get("modes", [mode])]
    if len(found) != 1:
        raise Failure(f"{len(found)} reasons for {sdc} line {line} in mode {mode}, where one is needed")
    found[0]["used"] = True
    return found[0]


def build_rows(reports, sdc_commands, entries, partitions):
    rows = []
    for report in reports:
        mode, sdc = report["mode"], report["sdc"]
        groups = []
        for line in sorted(report["exceptions"]):
            command, kind, _ = report["exceptions"][line]
            entry = find_reason(entries, sdc, line, mode)
            pins = frozenset(endpoint["pin"] for endpoint in report["endpoints"][line])
            if groups and groups[-1]["entry"] is entry and groups[-1]["pins"] == pins:
                groups[-1]["lines"].append(line)
            else:
                groups.append({"entry": entry, "pins": pins, "lines": [line], "kind": kind})
        for group in groups:
            lines, entry = group["lines"], group["entry"]
            texts = join_words([f"``{sdc_commands[sdc][line][1]}``" for line in lines])
            row = {"where": f"{mode}, {join_words([str(line) for line in lines])}", "exception": texts,
                   "reason": entry["reason"]}
            if group["kind"] == "case":
                row.update(endpoints="not counted", clocks="none", path="none")
            else:
                endpoints = report["endpoints"][lines[0]]
                text, seen = endpoints_text(endpoints, entry.get("kinds", {}), partitions, len(lines) > 1)
                entry["kinds_seen"] |= seen
                row.update(endpoints=text, clocks=clocks_text(endpoints), path=representative(endpoints, partitions))
            rows.append(row)
    return rows


def list_table(title, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ("Mode, line", "Exception", "Endpoints", "Clocks", "Representative path", "Reason")
    keys = ("where", "exception", "endpoints", "clocks", "path", "reason")
    for cells in [header] + [tuple(row[key] for key in keys) for row in rows]:
        out.append(f"   * - {cells[0]}")
        out.extend(f"     - {cell}" for cell in cells[1:])
    return out


def compare_signoff(path, layout, totals):
    report = json.loads(Path(path).read_text())
    if layout:
        digests = [value for key, value in report.get("inputs", {}).items() if key.endswith("/" + Path(layout).name)]
        if len(digests) != 1:
            raise Failure(f"{path} names no input {Path(layout).name}")
        if hashlib.sha256(Path(layout).read_bytes()).hexdigest() != digests[0]:
            raise Failure(f"{path} judged another layout than {layout}")
    try:
        figures = report["checks"]["exceptions"]["figures"]
        theirs = {"exceptions": figures["exceptions"]["value"],
                  "excepted_endpoints": figures["excepted_endpoints"]["value"],
                  "timed_endpoints": report["figures"]["timed_endpoints"]}
    except (KeyError, TypeError):
        raise Failure(f"{path} has no exceptions item with its figures")
    differ = [f"{key} {totals[key]} here, {theirs[key]} there" for key in theirs if int(theirs[key]) != totals[key]]
    if differ:
        raise Failure(f"the counts differ from {path}: {'; '.join(differ)}")
    return theirs


BEGIN = ".. begin of the exceptions table, written by make exceptions"
END = ".. end of the exceptions table"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--signoff", help="the sign-off command's report.json, compared when present")
    parser.add_argument("--layout", help="the DEF that report.json must have judged")
    parser.add_argument("--out", required=True)
    parser.add_argument("--into", help="a record whose exceptions table is replaced")
    arguments = parser.parse_args()

    reports = [read_report(path) for path in arguments.reports]
    sdc_commands = {sdc: read_sdc(sdc) for sdc in {report["sdc"] for report in reports}}
    for report in reports:
        for line, (command, _, _) in report["exceptions"].items():
            if sdc_commands[report["sdc"]].get(line, (None,))[0] != command:
                raise Failure(f"{report['sdc']}:{line}: the timer ran {command}, which the file does not hold there")
    for sdc, commands in sdc_commands.items():
        for line in commands:
            if not any(report["sdc"] == sdc and line in report["exceptions"] for report in reports):
                raise Failure(f"{sdc}:{line} is read in no mode")

    entries = [entry for entry in load_reasons(arguments.reasons) if entry["sdc"] in sdc_commands]
    rows = build_rows(reports, sdc_commands, entries, set(arguments.partitions))
    for entry in entries:
        if not entry["used"]:
            raise Failure(f"the reason for {entry['sdc']} {entry['lines']} names no exception")
        stale = set(entry.get("kinds", {})) - entry["kinds_seen"]
        if stale:
            raise Failure(f"the reason for {entry['sdc']} {entry['lines']} describes {', '.join(sorted(stale))}, which it does not cover")

    lines_read = {(report["sdc"], line) for report in reports for line in report["exceptions"]}
    totals = {"exceptions": len(lines_read),
              "excepted_endpoints": sum(len(endpoints) for report in reports for endpoints in report["endpoints"].values()),
              "timed_endpoints": sum(report["timed"] for report in reports)}
    if arguments.signoff and Path(arguments.signoff).is_file():
        compare_signoff(arguments.signoff, arguments.layout, totals)
        compared = f"equal to the sign-off command's {arguments.signoff}"
    else:
        compared = f"not compared, for want of {arguments.signoff or 'a report.json'}"

    modes = join_words([report["mode"] for report in reports])
    block = [BEGIN, ""] + list_table(arguments.title, rows) + [
        "",
        f"In all, {totals['exceptions']} exceptions cover {totals['excepted_endpoints']:,} endpoints, counted once for each "
        f"line and mode, of {totals['timed_endpoints']:,} timed endpoints in the modes {modes}.",
        "",
        END,
    ]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    source = f".. counted on the layout of {arguments.layout or 'an unnamed DEF'}, {compared}"
    Path(arguments.out).write_text(source + "\n\n" + "\n".join(block) + "\n")
    if arguments.into:
        record = Path(arguments.into).read_text().split("\n")
        if record.count(BEGIN) != 1 or record.count(END) != 1:
            raise Failure(f"{arguments.into} has no single exceptions table to replace")
        first, last = record.index(BEGIN), record.index(END)
        Path(arguments.into).write_text("\n".join(record[:first] + block + record[last + 1:]))
    print(f"exceptions: {arguments.out}, {totals['exceptions']} exceptions, {totals['excepted_endpoints']} excepted "
          f"of {totals['timed_endpoints']} timed endpoints, {compared}")


if __name__ == "__main__":
    try:
        main()
    except Failure as fault:
        sys.exit(f"exceptions: {fault}")
