#!/usr/bin/env python3
"""Runs the testbench's stop_restart run in the simulator and prints its figures."""

import argparse
import os
import re
import subprocess
import sys
import time

TESTBENCH = "tb/otb_chip_tb.sv"
TOP = "otb_chip_tb"
LEAST_STOPS = 40
LEAST_STOPS_EACH = 5
MOST_CYCLES = 50000
MOST_WAKE = 4

# The tally is bound into the testbench, so the testbench itself stays as the sign-off command runs it.
# A watch on every integrated clock gate counts the restarts of the gated clock itself, in the RTL
# and in the netlists alike, because the partitions are the only users of that cell.
TALLY = """`timescale 1ns/1ps

module stop_restart_gate_watch (input logic CLK, input logic GCLK);
  int restarts = 0;
  int missed = 0;
  int longest = 0;
  always @(posedge CLK) begin
    #0.5;
    if (GCLK === 1'b1) begin
      if (missed > 0)
        restarts++;
      missed = 0;
    end else begin
      missed++;
      if (missed > longest)
        longest = missed;
    end
  end
  final
    $display("GATE %m restarts %0d longest %0d", restarts, longest);
endmodule

bind sg13g2_slgcp_1 stop_restart_gate_watch gate_watch(.CLK(CLK), .GCLK(GCLK));

module stop_restart_tally;
  final begin
    int received;
    int hits_sent;
    int hits_stored;
    received = 0;
    hits_sent = 0;
    hits_stored = 0;
    for (int j = 0; j < otb_chip_tb.sent_count; j++) begin
      hits_sent += otb_chip_tb.sent_hits[j];
      if (otb_chip_tb.sent_received[j]) begin
        received++;
        hits_stored += otb_chip_tb.received_hits[j];
      end
    end
    $display("TALLY triggers %0d records %0d matched %0d tracks %0d hits_sent %0d hits_stored %0d errors %0d",
             otb_chip_tb.sent_count, otb_chip_tb.events_received, received, otb_chip_tb.tracks_received,
             hits_sent, hits_stored, otb_chip_tb.error_count);
  end
endmodule

bind otb_chip_tb stop_restart_tally tally();
"""

STOPS = re.compile(r"clock stops: cam_clk (\d+), pmt_clk (\d+), partitions (\d+) (\d+) (\d+) (\d+), "
                   r"total (\d+) in (\d+) cycles")
WAKE = re.compile(r"FIGURE wake_cycles_max (\d+)")
END = re.compile(r"run stop_restart ends at ([\d.]+) us, (\d+) core cycles")
GATE = re.compile(r"GATE \S*u_track(\d)\S* restarts (\d+) longest (\d+)")
TALLY_LINE = re.compile(r"TALLY triggers (\d+) records (\d+) matched (\d+) tracks (\d+) hits_sent (\d+) "
                        r"hits_stored (\d+) errors (\d+)")

# testbench messages by the fault they stand for
LOST = ("no event record for trigger",)
DUPLICATED = ("belongs to no trigger in flight", "more than eight track records")
CORRUPTED = ("mismatch for trigger", "starts no record", "out_valid fell inside a record", "out_clk period",
             "words and", " EVENTS", " TRACKS", " HITS_DROPPED", " HITS_TRUNCATED", " PARTIAL_HITS",
             " UNPAIRED")


def simulate(args):
    os.makedirs(args.work, exist_ok=True)
    tally_path = os.path.join(args.work, "stop_restart_tally.sv")
    with open(tally_path, "w") as file:
        file.write(TALLY)
    missing = [path for path in [TESTBENCH] + args.sources if not os.path.isfile(path)]
    if missing:
        print(f"stop-restart: FAIL, missing {' '.join(missing)}")
        return None
    list_path = os.path.join(args.work, "stop_restart.f")
    with open(list_path, "w") as file:
        for path in [TESTBENCH, tally_path] + args.sources:
            file.write(os.path.abspath(path) + "\n")
        file.write("+test=stop_restart\n")
        if os.environ.get("SIM_PERIOD_NS"):
            file.write(f"+period_ns={os.environ['SIM_PERIOD_NS']}\n")
        if args.watchdog_us:
            file.write(f"+watchdog_us={args.watchdog_us}\n")
    log_path = os.path.join(args.work, "stop_restart.log")
    started = time.time()
    try:
        status = subprocess.run(args.simulate.split() + [list_path, TOP, log_path], timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"stop-restart: FAIL, the simulation ran over {args.timeout:.0f} s")
        return None
    with open(os.path.join(args.work, "stop_restart.time"), "w") as file:
        file.write(f"exit {status} after {time.time() - started:.0f} s\n")
    return log_path


def read_log(path):
    figures = {"messages": [], "gates": {}}
    for line in open(path, errors="replace"):
        if STOPS.search(line):
            figures["stops"] = [int(value) for value in STOPS.search(line).groups()]
        elif WAKE.search(line):
            figures["wake"] = int(WAKE.search(line).group(1))
        elif END.search(line):
            figures["end_cycles"] = int(END.search(line).group(2))
        elif GATE.search(line):
            partition, restarts, longest = (int(value) for value in GATE.search(line).groups())
            figures["gates"][partition] = (restarts, longest)
        elif TALLY_LINE.search(line):
            figures["tally"] = [int(value) for value in TALLY_LINE.search(line).groups()]
        elif line.startswith("BENCH PASS"):
            figures["verdict"] = "pass"
        elif line.startswith("BENCH FAIL ("):
            figures["verdict"] = "fail"
        if line.startswith("BENCH FAIL at"):
            figures["messages"].append(line.strip())
    return figures


def count(messages, patterns):
    return sum(1 for message in messages if any(pattern in message for pattern in patterns))


def report(path, label):
    figures = read_log(path)
    print(f"{label}: {path}")
    needed = ("stops", "wake", "end_cycles", "tally", "verdict")
    missing = [name for name in needed if name not in figures]
    if sorted(figures["gates"]) != [0, 1, 2, 3]:
        missing.append("gate watch of every partition")
    if missing:
        print(f"  FAIL, the log has no {', '.join(missing)}")
        for message in figures["messages"][:3]:
            print(f"  {message}")
        return False

    cam, pmt, *partitions, total, cycles = figures["stops"]
    triggers, records, matched, tracks, hits_sent, hits_stored, errors = figures["tally"]
    messages = figures["messages"]
    lost = triggers - matched
    duplicated = count(messages, DUPLICATED)
    corrupted = count(messages, CORRUPTED)
    other = len(messages) - count(messages, LOST + DUPLICATED + CORRUPTED)
    rows = [
        ("cam_clk stops", cam, f">= {LEAST_STOPS_EACH}", cam >= LEAST_STOPS_EACH),
        ("pmt_clk stops", pmt, f">= {LEAST_STOPS_EACH}", pmt >= LEAST_STOPS_EACH),
    ]
    for index, stops in enumerate(partitions):
        rows.append((f"partition {index} stops", stops, f">= {LEAST_STOPS_EACH}", stops >= LEAST_STOPS_EACH))
    for index, stops in enumerate(partitions):
        restarts, longest = figures["gates"][index]
        rows.append((f"partition {index} gate", restarts, f">= {stops}", restarts >= stops))
        rows.append((f"partition {index} longest stop", longest, "", longest > 0))
    rows += [
        ("all stops", total, f">= {LEAST_STOPS}", total >= LEAST_STOPS and total == cam + pmt + sum(partitions)),
        ("core cycles, stops", cycles, f"<= {MOST_CYCLES}", 0 < cycles <= MOST_CYCLES),
        ("core cycles, run", figures["end_cycles"], "", True),
        ("triggers sent", triggers, "", triggers > 0),
        ("event records", records, f"= {triggers}", records == triggers),
        ("records compared", matched, f"= {triggers}", matched == triggers),
        ("track records", tracks, "> 0", tracks > 0),
        ("hits sent", hits_sent, "", hits_sent > 0),
        ("hits stored", hits_stored, f"= {hits_sent}", hits_stored == hits_sent),
        ("lost", lost, "0", lost == 0),
        ("duplicated", duplicated, "0", duplicated == 0),
        ("corrupted", corrupted, "0", corrupted == 0),
        ("other failures", other, "0", other == 0),
        ("WAKE_MAX", figures["wake"], f"1 to {MOST_WAKE}", 1 <= figures["wake"] <= MOST_WAKE),
        ("run", figures["verdict"], "pass", figures["verdict"] == "pass" and errors == 0),
    ]
    good = True
    for name, value, limit, passed in rows:
        print(f"  {name:<26} {value!s:>7} {limit:>9}  {'pass' if passed else 'FAIL'}")
        good &= passed
    for message in messages[:5]:
        print(f"  {message}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*", help="design sources, then cell and macro models")
    parser.add_argument("--simulate", help="command taking a file list, a top and a log")
    parser.add_argument("--work", help="folder of the run")
    parser.add_argument("--label", default="stop_restart")
    parser.add_argument("--log", action="append", default=[], help="print the figures of a finished run")
    parser.add_argument("--timeout", type=float, default=7200.0)
    parser.add_argument("--watchdog-us", type=float, default=0.0)
    args = parser.parse_args()

    logs = [(path, args.label) for path in args.log]
    if args.sources:
        if not args.simulate or not args.work:
            parser.error("a run needs --simulate and --work")
        log_path = simulate(args)
        if log_path is None:
            return 1
        logs.append((log_path, args.label))
    if not logs:
        parser.error("give sources to run, or --log")

    good = True
    for path, label in logs:
        if not os.path.isfile(path):
            print(f"{label}: FAIL, no log {path}")
            good = False
            continue
        good &= report(path, label)
    print(f"stop-restart: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
