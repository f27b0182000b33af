#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import subprocess
import sys

RELEASE_1_2 = "35ae35c"
HERE = pathlib.Path(__file__).resolve().parent
TOP = HERE.parents[2]

# release 1.2 modules, renamed so that they sit beside the new ones
OLD_MODULES = ["hit_select", "async_fifo", "output_link"]

# bad modules: the new RTL with one fault each, under the module's own name
BAD_CASES = {
    "hit_select_no_init.sv": (
        "rtl/hit_select.sv",
        ".enable      (init_pending | mark_here),",
        ".enable      (mark_here),",
    ),
    "output_link_shifted_decode.sv": (
        "rtl/output_link.sv",
        "(write_pointer[4:0] == 5'(entry))",
        "(write_pointer[5:1] == 5'(entry))",
    ),
}


def git_show(revision, path):
    return subprocess.run(["git", "-C", str(TOP), "show", f"{revision}:{path}"],
                          check=True, capture_output=True, text=True).stdout


def old_module(name):
    text = git_show(RELEASE_1_2, f"rtl/{name}.sv")
    header = f"module {name} "
    if text.count(header) != 1:
        sys.exit(f"make_cases: rtl/{name}.sv of {RELEASE_1_2} does not declare {name} once")
    return text.replace(header, f"module {name}_1_2 ", 1)


def bad_module(source, old, new):
    text = (TOP / source).read_text()
    if text.count(old) != 1:
        sys.exit(f"make_cases: '{old}' is not found exactly once in {source}")
    return text.replace(old, new)


def cases():
    files = {f"{name}_1_2.sv": old_module(name) for name in OLD_MODULES}
    for name, (source, old, new) in BAD_CASES.items():
        files[name] = bad_module(source, old, new)
    return files


def main():
    parser = argparse.ArgumentParser(description="release 1.2 modules and bad modules for the gate proofs")
    parser.add_argument("--check", action="store_true", help="compare the files in the folder instead of writing them")
    args = parser.parse_args()

    stale = []
    for name, text in cases().items():
        path = HERE / name
        if args.check:
            current = path.read_text() if path.exists() else ""
            if current != text:
                stale.append(name)
                sys.stdout.writelines(difflib.unified_diff(current.splitlines(True), text.splitlines(True),
                                                           f"{name} (committed)", f"{name} (written)", n=1))
        else:
            path.write_text(text)

    # the bad modules follow the RTL, so a change there calls for a rerun of this script
    if stale:
        sys.exit(f"make_cases: {', '.join(stale)} differ from what the script writes; rerun it")


if __name__ == "__main__":
    main()
