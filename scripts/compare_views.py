#!/usr/bin/env python3
"""Compares two folders of hand-off views file by file and fails on a difference that the list of
expected differences does not give."""

import argparse
import ast
import csv
import fnmatch
import hashlib
import operator
import os
import re
import sys
from collections import Counter

KINDS = ("clone path", "stamps", "commit and digests", "comments", "values", "content",
         "only before", "only after")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"compare views: FAIL, {message}")
    sys.exit(1)


def list_files(folder):
    files = {}
    for root, _, names in os.walk(folder, followlinks=True):
        for name in names:
            path = os.path.join(root, name)
            files[os.path.relpath(path, folder)] = path
    return files


def same_bytes(first, second):
    if os.path.getsize(first) != os.path.getsize(second):
        return False
    with open(first, "rb") as one, open(second, "rb") as other:
        while True:
            block = one.read(1 << 22)
            if block != other.read(1 << 22):
                return False
            if not block:
                return True


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# layouts
# BGNLIB and BGNSTR carry the modification and access dates of the stream-out run, twelve 2-byte
# words after the record header, and nothing else.
GDS_DATED = {0x01, 0x05}


def gds_date_spans(data, path):
    spans = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data) or data[offset] == data[offset + 1] == 0:
            if any(data[offset:]):
                raise Unreadable(f"{path} holds no GDS record at byte {offset}")
            break
        length = (data[offset] << 8) | data[offset + 1]
        if length < 4 or length % 2 or offset + length > len(data):
            raise Unreadable(f"{path} holds no GDS record at byte {offset}")
        if data[offset + 2] in GDS_DATED and data[offset + 3] == 0x02:
            spans.append((offset + 4, offset + length))
        offset += length
    if not spans:
        raise Unreadable(f"{path} has no library header")
    return spans


def compare_gds(first, second):
    with open(first, "rb") as source:
        before = source.read()
    with open(second, "rb") as source:
        after = source.read()
    if len(before) != len(after):
        return None, f"{len(before)} against {len(after)} bytes"
    spans = gds_date_spans(before, first)
    start = 0
    one, other = memoryview(before), memoryview(after)
    for low, high in spans + [(len(before), len(before))]:
        if one[start:low] != other[start:low]:
            offset = next(index for index in range(start, low) if before[index] != after[index])
            return None, f"first difference at byte {offset}, outside the date fields"
        start = high
    return ["stamps"], ""


# text
STAMPS = [
    (re.compile(r"^(\*(?:DATE|VERSION|PROGRAM|VENDOR))\b.*$", re.M), r"\1"),
    (re.compile(r"^(\s*(?:date|revision)\s*:).*$", re.M), r"\1"),
    (re.compile(r"(generated-by:).*$", re.M), r"\1"),
    (re.compile(r"\b(wall|cpu|after)\s+[0-9]+(?:\.[0-9]+)?\s*s\b"), r"\1 N s"),
    (re.compile(r"\b(peak)\s+[0-9]+(?:\.[0-9]+)?\s*([kMG]B)\b"), r"\1 N \2"),
    (re.compile(r"\b\d{4}-\d\d-\d\d[ T_]\d\d:\d\d(?::\d\d)?\b"), "DATE"),
]
CLONE = re.compile(r"(/[^\s\"':;,()\[\]]+?)/build/views")
COMMENT = re.compile(r"^[ \t]*(#.*)?\n", re.M)
SET = re.compile(r"^[ \t]*set[ \t]+(\w+)[ \t]+(-?[0-9]+(?:\.[0-9]+)?)[ \t]*\n", re.M)
EXPR = re.compile(r"\[expr\s*\{([-+*/(). 0-9]+)\}\]")
FORMAT = re.compile(r"\[format\s+(%[-0-9.]*[dfg])\s+(-?[0-9.]+)\]")
NUMBER = re.compile(r"(?<![\w.$])-?[0-9]+(?:\.[0-9]+)?(?![\w.])")
ARITHMETIC = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
              ast.Div: operator.truediv, ast.USub: operator.neg, ast.UAdd: operator.pos}


def arithmetic(node):
    if isinstance(node, ast.Expression):
        return arithmetic(node.body)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return node.value
    if isinstance(node, ast.BinOp) and type(node.op) in ARITHMETIC:
        return ARITHMETIC[type(node.op)](arithmetic(node.left), arithmetic(node.right))
    if isinstance(node, ast.UnaryOp) and type(node.op) in ARITHMETIC:
        return ARITHMETIC[type(node.op)](arithmetic(node.operand))
    raise ValueError


def evaluate(match):
    try:
        return repr(float(arithmetic(ast.parse(match.group(1), mode="eval"))))
    except (ValueError, SyntaxError, ZeroDivisionError):
        return match.group(0)


def constraint_values(text):
    values = dict(SET.findall(text))
    text = SET.sub("", text)
    for name, value in values.items():
        text = re.sub(r"\$(?:\{" + name + r"\}|" + name + r"\b)", value, text)
    text = EXPR.sub(evaluate, text)
    text = FORMAT.sub(lambda match: match.group(1) % float(match.group(2)), text)
    return NUMBER.sub(lambda match: format(float(match.group(0)), ".10g"), text)


def manifest_digests(text, folder):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["commit"]:
            line = "commit"
        elif len(fields) == 4 and fields[0] == "file":
            path = os.path.join(folder, fields[1])
            if os.path.isfile(path) and str(os.path.getsize(path)) == fields[2] and sha256(path) == fields[3]:
                line = f"file {fields[1]}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def normalizers(relative):
    names = ["clone path", "stamps"]
    if os.path.basename(relative) == "manifest.txt":
        names.append("commit and digests")
    if relative.endswith(".sdc"):
        names += ["comments", "values"]
    return names


def normalize(text, names, clone, folder):
    if "clone path" in names and clone:
        text = text.replace(clone + "/", "<clone>/")
    if "stamps" in names:
        for pattern, replacement in STAMPS:
            text = pattern.sub(replacement, text)
    if "commit and digests" in names:
        text = manifest_digests(text, folder)
    if "comments" in names:
        text = COMMENT.sub("", text)
    if "values" in names:
        text = constraint_values(text)
    return text


def first_line_apart(before, after):
    for number, (one, other) in enumerate(zip(before.splitlines(), after.splitlines()), 1):
        if one != other:
            return f"line {number} after normalizing: {one.strip()[:60]!r} against {other.strip()[:60]!r}"
    return "one normalized file is longer"


def compare_text(relative, first, second, clones):
    texts = []
    for path in (first, second):
        with open(path, encoding="latin-1") as source:
            texts.append(source.read())
    folders = [os.path.dirname(first), os.path.dirname(second)]

    def normalized(chosen):
        return [normalize(text, chosen, clone, folder) for text, clone, folder in zip(texts, clones, folders)]

    names = normalizers(relative)
    before, after = normalized(names)
    if before != after:
        return None, first_line_apart(before, after)

    # the fewest normalizations that still make the pair equal
    needed = list(names)
    for name in names:
        trial = [other for other in needed if other != name]
        before, after = normalized(trial)
        if before == after:
            needed = trial
    return needed, ""


def clone_root(folder, files):
    roots = Counter()
    for path in files.values():
        if os.path.getsize(path) < (1 << 20):
            with open(path, encoding="latin-1") as source:
                roots.update(CLONE.findall(source.read()))
    return roots.most_common(1)[0][0] if roots else ""


def read_expected(path):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    expected = []
    for number, row in enumerate(rows, 1):
        if set(row) != {"file", "difference", "cause"} or None in row.values() or not all(row.values()):
            fail(f"{path}: row {number} cannot be read: {row}")
        kinds = set(kind.strip() for kind in row["difference"].split("+"))
        if not kinds <= set(KINDS):
            fail(f"{path}: row {number} names an unknown difference: {row['difference']}")
        expected.append((number, row["file"], kinds, row["cause"]))
    return expected


def listed(relative, kinds, expected):
    for number, pattern, allowed, _ in expected:
        if fnmatch.fnmatchcase(relative, pattern) and set(kinds) <= allowed:
            return number
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expected", default="runs/views_expected.csv")
    args = parser.parse_args()

    expected = read_expected(args.expected)
    sides = []
    for folder in (args.before, args.after):
        if not os.path.isdir(folder):
            fail(f"{folder} is not a folder")
        files = list_files(folder)
        if not files:
            fail(f"{folder} holds no file")
        sides.append({"folder": folder, "files": files, "clone": clone_root(folder, files)})
    before, after = sides[0]["files"], sides[1]["files"]

    rows = []
    for relative in sorted(set(before) | set(after)):
        sizes = [str(os.path.getsize(side[relative])) if relative in side else "-" for side in (before, after)]
        detail = ""
        if relative not in after:
            kinds = ["only before"]
        elif relative not in before:
            kinds = ["only after"]
        elif same_bytes(before[relative], after[relative]):
            kinds = []
        else:
            try:
                if relative.endswith(".gds"):
                    kinds, detail = compare_gds(before[relative], after[relative])
                else:
                    kinds, detail = compare_text(relative, before[relative], after[relative],
                                                 [side["clone"] for side in sides])
            except (Unreadable, OSError) as error:
                fail(str(error))
            kinds = kinds or ["content"]
        number = listed(relative, kinds, expected) if kinds else None
        rows.append((relative, sizes, kinds, number, detail))

    # table, one level after another
    width = max(len(row[0]) for row in rows)
    print(f"{'file':{width}s} {'bytes before':>12s} {'bytes after':>12s}  {'result':28s} listed")
    level = None
    for relative, sizes, kinds, number, detail in rows:
        if relative.split(os.sep)[0] != level:
            level = relative.split(os.sep)[0]
            print()
        result = " + ".join(kinds) if kinds else "equal"
        mark = "" if not kinds else (f"[{number}]" if number else "NOT LISTED")
        print(f"{relative:{width}s} {sizes[0]:>12s} {sizes[1]:>12s}  {result:28s} {mark}")
        if detail:
            print(f"{'':{width}s}   {detail}")

    print()
    for number, pattern, kinds, cause in expected:
        count = sum(1 for row in rows if row[3] == number)
        print(f"[{number}] {pattern}, {' + '.join(sorted(kinds))}, {count} files: {cause}")

    print()
    missing = [row[0] for row in rows if row[2] and not row[3]]
    differ = sum(1 for row in rows if row[2])
    if missing:
        fail(f"{len(missing)} of {len(rows)} files differ in a way that {args.expected} does not list: "
             + ", ".join(missing))
    print(f"compare views: PASS, {len(rows)} files, {len(rows) - differ} equal, {differ} differ as listed")


if __name__ == "__main__":
    main()
