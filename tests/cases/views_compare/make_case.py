#!/usr/bin/env python3
"""Writes the view folders of make views-compare-bad beside this script."""

import hashlib
import os
import shutil
import struct

HERE = os.path.dirname(os.path.abspath(__file__))

RELEASED = """\
# core_clk
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# partition ports
# The outside gets 5.0 ns, which leaves the partition 3.25 ns after uncertainty.
set inputs [get_ports {run part_id* cmd_* hit_* road_* cfg_* test_mode scan_en scan_in}]
set_input_delay -clock core_clk -max 5.0 $inputs
set_input_delay -clock core_clk -min 0.2 $inputs
set_max_delay 13.51 -ignore_clock_latency -from [get_ports cam_frame] -to [get_clocks core_clk]
"""

STAND_ALONE = """\
# speed grade: core_clk's period and setup uncertainty
set core_period 8.51
set core_setup_uncertainty 0.256

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# partition ports
# The outside gets 5.0 ns, which leaves the partition the period less 5.0 ns and the uncertainty.
set inputs [get_ports {run part_id* cmd_* hit_* road_* cfg_* test_mode scan_en scan_in}]
set_input_delay -clock core_clk -max 5.0 $inputs
set_input_delay -clock core_clk -min 0.2 $inputs
set_max_delay [format %.3f [expr {5.0 + $core_period}]] -ignore_clock_latency -from [get_ports cam_frame] -to [get_clocks core_clk]
"""

NETLIST = """\
module track_engine (core_clk, run);
  input core_clk;
  input run;
endmodule
"""


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(text):
    raw = text.encode()
    return raw + b"\0" * (len(raw) % 2)


def layout(date, corner):
    stamp = struct.pack(">12h", *(date * 2))
    outline = [0, 0, corner, 0, corner, corner, 0, corner, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, name("track_engine")),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, name("track_engine")),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 235)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *outline)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def write(folder, commit, sdc, gds, session, lost=None):
    shutil.rmtree(os.path.join(HERE, folder), ignore_errors=True)
    views = os.path.join(HERE, folder, "track_engine")
    os.makedirs(views)
    os.makedirs(os.path.join(HERE, folder, "work"))
    files = {"track_engine.gds": gds, "track_engine.sdc": sdc.encode(), "track_engine.v": NETLIST.encode()}
    lines = ["level track_engine", f"commit {commit} with local changes", "note track_engine build up to date"]
    for file_name, content in files.items():
        lines.append(f"file {file_name} {len(content)} {hashlib.sha256(content).hexdigest()}")
        if file_name != lost:
            with open(os.path.join(views, file_name), "wb") as out:
                out.write(content)
    with open(os.path.join(views, "manifest.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(HERE, folder, "work", "track_engine_layout.log"), "w") as out:
        out.write(f"views session: wall {session} s, cpu {session * 2:.2f} s\n")


def main():
    released = layout((2026, 12, 24, 20, 28, 7), 1311840)
    again = layout((2026, 12, 25, 0, 27, 2), 1311840)
    write("before", "bfb3bdf", RELEASED, released, 0.42)
    write("after", "76b67fd", STAND_ALONE, again, 0.53)

    # a changed constraint value, a layout changed beyond its dates, a lost view
    write("bad_value", "76b67fd", STAND_ALONE.replace("-max 5.0 $inputs", "-max 5.5 $inputs"), again, 0.53)
    write("bad_layout", "76b67fd", STAND_ALONE, layout((2026, 12, 25, 0, 27, 2), 1311900), 0.53)
    write("bad_lost", "76b67fd", STAND_ALONE, again, 0.53, lost="track_engine.v")


if __name__ == "__main__":
    main()
