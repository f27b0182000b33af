#!/usr/bin/env python3
"""Writes a copy of the chip's RTL in which one reset's clear reaches its race late, as the layout of
release 1.6 has it, with transport delays on the nets of otb_chip.sv."""

import argparse
import os
import shutil
import sys

# net, delay in ns, and the port connections it replaces
RACES = {
    # the link reset's clear of the event builder 4.4 ns late, and the offer 5.0 ns on its way to the engines
    "offer": {
        "before": "    event_builder u_event (\n",
        "nets": [("link_core_rst_n_event", "link_core_rst_n", "", 4.4),
                 ("evt_valid_engines", "evt_valid", "", 5.0)],
        "ports": [("        .rst_n             (link_core_rst_n),\n", "        .rst_n             (link_core_rst_n_event),\n"),
                  ("        .evt_valid          (evt_valid),\n", "        .evt_valid          (evt_valid_engines),\n")],
    },
    # the same clear, with the drop pulse and all count bits but bit 0 5.0 ns late into HITS_DROPPED's adder
    "drop": {
        "before": "    // camera and PMT receivers\n",
        "nets": [("link_core_rst_n_event", "link_core_rst_n", "", 4.4),
                 ("cnt_dropped_late", "cnt_dropped", "", 5.0),
                 ("cnt_dropped_count_late", "cnt_dropped_count[15:1]", "[15:1] ", 5.0)],
        "ports": [("        .rst_n             (link_core_rst_n),\n", "        .rst_n             (link_core_rst_n_event),\n"),
                  ("        .cnt_dropped        (cnt_dropped),\n", "        .cnt_dropped        (cnt_dropped_late),\n"),
                  ("        .cnt_dropped_count  (cnt_dropped_count),\n",
                   "        .cnt_dropped_count  ({cnt_dropped_count_late, cnt_dropped_count[0]}),\n")],
    },
    # the core reset's clear of the link's pointers 9.0 ns late, past the next falling edge of out_clk
    "link": {
        "before": "    output_link u_out (\n",
        "nets": [("core_rst_n_link", "core_rst_n", "", 9.0)],
        "ports": [("        .rst_n       (core_rst_n),\n        .reg_rst_n   (reg_rst_n),\n",
                   "        .rst_n       (core_rst_n_link),\n        .reg_rst_n   (reg_rst_n),\n")],
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder holding a copy of rtl/")
    parser.add_argument("out", help="folder to write, with its own rtl/")
    parser.add_argument("--race", choices=sorted(RACES), required=True)
    args = parser.parse_args()

    race = RACES[args.race]
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(args.out, "rtl"))
    path = os.path.join(args.out, "rtl", "otb_chip.sv")
    text = open(path).read()

    # transport delays, so that a pulse shorter than the delay still arrives
    lines = []
    for net, driver, width, delay in race["nets"]:
        lines.append(f"    logic {width}{net};\n")
    for net, driver, width, delay in race["nets"]:
        lines.append(f"    always @({driver}) {net} <= #{delay} {driver};\n")
    edits = [(race["before"], "".join(lines) + "\n" + race["before"])] + race["ports"]
    for old, new in edits:
        if text.count(old) != 1:
            print(f"late-clears: FAIL, otb_chip.sv has {text.count(old)} matches of {old.strip()!r}")
            return 1
        text = text.replace(old, new)
    with open(path, "w") as file:
        file.write(text)
    print(f"late-clears: {args.race} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
