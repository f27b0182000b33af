#!/usr/bin/env python3
"""Runs the testbench and a scan shift on the routed netlists with the layout's delays, and judges
each run by its outputs, its annotation and its timing checks."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

TESTBENCH = "tb/otb_chip_tb.sv"
TOP = "otb_chip_tb"
SCAN_TOP = "gates_scan_tb"
SCOPE = "otb_chip_tb.dut"
SCAN_SCOPE = "gates_scan_tb.dut"

# checks that the judge lets pass, by instance below the chip and by kind of check
DATA_CHECKS = ("$setup", "$hold", "$setuphold")
RESET_CHECKS = ("$recovery", "$removal", "$recrem")
FIRST_STAGES = [
    (r"u_clkrst\.u_(cam|pmt)_frame_sync\.stage1", DATA_CHECKS,
     "first stage of the cam_frame or pmt_frame synchronizer"),
    (r"u_spi\.u_select_sync\.stage1", DATA_CHECKS, "first stage of the spi_cs_n synchronizer"),
    (r"u_hit\.u_frame_sync\.stage1|u_pmt\.u_window_sync\.stage1|u_hit\.u_partial_sync\.stage1", DATA_CHECKS,
     "first stage of a receiver's frame or window state synchronizer or of the partial frame level"),
    (r"u_hit\.u_cam_released_sync\.stage1|u_pmt\.u_pmt_released_sync\.stage1", DATA_CHECKS,
     "first stage of a receiver's reset copy synchronizer"),
    (r"u_(hit|pmt)\.u_fifo\.g_(read|write)_sync\[\d+\]\.u_sync\.stage1", DATA_CHECKS,
     "first stage of a Gray pointer bit's synchronizer"),
    (r"u_spi\.(u_complete_sync|u_request_sync|u_slave\.u_acknowledge_sync)\.stage1", DATA_CHECKS,
     "first stage of an SPI handshake level's synchronizer"),
    (r"u_(hit|pmt)\.u_fifo\.u_write_reset_sync\.stage1", DATA_CHECKS,
     "first stage of a FIFO's write-side reset synchronizer"),
    (r"u_clkrst\.u_(reg|spi|core|link_core|cam|link_cam|pmt|link_pmt)_sync\.stage1", RESET_CHECKS,
     "first stage of a reset synchronizer, released by rst_n at any phase"),
    (r"u_track\d\.u_reset\.stage1", RESET_CHECKS,
     "first stage of a partition's reset synchronizer, released by rst_n at any phase"),
    # The second stage's D is the first stage's output, which the same reset holds low until the
    # release, so the second stage stores 0 whichever way its recovery check goes.
    (r"u_clkrst\.u_(reg|spi|core|link_core|cam|link_cam|pmt|link_pmt)_sync\.stage2", RESET_CHECKS,
     "second stage of a reset synchronizer, whose D is still low at the release"),
    (r"u_track\d\.u_reset\.stage2", RESET_CHECKS,
     "second stage of a partition's reset synchronizer, whose D is still low at the release"),
]

# the outputs' timing, bound into the testbench, which itself stays as the sign-off command runs it
# The link is judged at out_clk's pin from the second rising edge after a release of rst_n, because
# rst_n forces out_clk high at any phase. spi_miso is judged at every rising spi_clk edge of a
# transfer that no rst_n edge has cut.
WATCH = """`timescale 1ns/1ps

module gates_sdf_watch;
  realtime judged = -1.0;
  bit link_reset = 1'b1;
  int rises = 0;
  realtime link_change = 0.0;
  realtime link_rise = -100.0;
  realtime miso_change = 0.0;
  bit transfer_cut = 1'b0;
  int x_events = 0;
  realtime first_x = -1.0;
  int link_edges = 0;
  int words = 0;
  int late = 0;
  int early = 0;
  realtime first_fault = -1.0;
  int miso_edges = 0;
  int miso_late = 0;
  realtime core_rise = 0.0;
  realtime lag = -1.0;

  always @(posedge otb_chip_tb.core_clk)
    core_rise = $realtime;

  always @(negedge otb_chip_tb.rst_n) begin
    link_reset = 1'b1;
    transfer_cut = 1'b1;
  end

  always @(posedge otb_chip_tb.rst_n) begin
    if (judged < 0.0) begin
      judged = $realtime;
      $display("WATCH judged from %0.3f ns", judged);
    end
    rises = 0;
    transfer_cut = 1'b1;
  end

  always @(posedge otb_chip_tb.out_clk) begin
    if (otb_chip_tb.rst_n === 1'b1 && link_reset) begin
      rises++;
      if (rises >= 2)
        link_reset = 1'b0;
    end
    if (!link_reset) begin
      if (lag < 0.0)
        lag = $realtime - core_rise;
      link_edges++;
      if ($realtime - link_change < {setup}) begin
        late++;
        if (first_fault < 0.0)
          first_fault = $realtime;
      end
      if (otb_chip_tb.out_valid === 1'b1)
        words++;
    end
    link_rise = $realtime;
  end

  always @(otb_chip_tb.out_data or otb_chip_tb.out_valid) begin
    link_change = $realtime;
    if (!link_reset && $realtime - link_rise < {hold}) begin
      early++;
      if (first_fault < 0.0)
        first_fault = $realtime;
    end
  end

  always @(otb_chip_tb.spi_miso)
    miso_change = $realtime;

  always @(posedge otb_chip_tb.spi_cs_n)
    transfer_cut = 1'b0;

  always @(posedge otb_chip_tb.spi_clk)
    if (judged >= 0.0 && otb_chip_tb.spi_cs_n === 1'b0 && !transfer_cut) begin
      miso_edges++;
      if ($realtime - miso_change < {miso_setup}) begin
        miso_late++;
        if (first_fault < 0.0)
          first_fault = $realtime;
      end
    end

  always @(otb_chip_tb.out_data or otb_chip_tb.out_valid or otb_chip_tb.out_clk or otb_chip_tb.spi_miso
           or otb_chip_tb.scan_out)
    if (judged >= 0.0 && $isunknown({{otb_chip_tb.out_data, otb_chip_tb.out_valid, otb_chip_tb.out_clk,
                                      otb_chip_tb.spi_miso, otb_chip_tb.scan_out}})) begin
      x_events++;
      if (first_x < 0.0)
        first_x = $realtime;
    end

{reset_watch}
  final
    $display("WATCH out_clk rises %0.3f ns after core_clk", lag);

  final
    $display("WATCH x_events %0d first_x %0.3f link_edges %0d words %0d late %0d early %0d miso_edges %0d miso_late %0d first_fault %0.3f",
             x_events, first_x, link_edges, words, late, early, miso_edges, miso_late, first_fault);
endmodule

bind otb_chip_tb gates_sdf_watch watch();
"""

# scan shift at 25 MHz with test_mode, scan_en and rst_n held high from the start, so that no clock
# multiplexer switches while its clocks run. scan_in is X inside its input window, and scan_out must
# be stable from its budget before each rising edge until the edge.
# scan_en falls 10 ns before the capture edge and rises 10 ns after it, so that exactly one rising
# edge captures and no falling edge does.
SCAN_BENCH = """`timescale 1ns/1ps
module gates_scan_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int LATENCY [CHAINS] = '{{{latencies}}};
  localparam int LONGEST = {longest};
  localparam int UNLOAD = LONGEST + 4;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  always #{half} core_clk = ~core_clk;

  function automatic logic flush_bit(input int cycle, input int length);
    if (cycle < length)
      return 1'b1;
    if (cycle < 2 * length)
      return 1'b0;
    if (cycle < 3 * length)
      return (cycle % 2) == 0;
    return 1'b1;
  endfunction

  function automatic logic load_bit(input int chain, input int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'd1103515245 + 32'(chain) * 32'd12345 + 32'd7;
    return value[11] ^ value[14];
  endfunction

  realtime out_change [CHAINS];
  int late = 0;
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  string unloaded [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_watch
    always @(scan_out[k])
      out_change[k] = $realtime;
  end

  always @(posedge core_clk)
    for (int k = 0; k < CHAINS; k++)
      if ($realtime - out_change[k] < {out_budget})
        late++;

  // one shift cycle: scan_in goes X at the earliest change after the rising edge and takes its bit
  // at the latest, and scan_out is strobed at its budget before the next rising edge
  task automatic cycle_of(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] strobed);
    #{in_early};
    scan_in = 'x;
    #({in_late} - {in_early});
    scan_in = bits;
    #({period} - {in_late} - {out_budget});
    strobed = scan_out;
    @(posedge core_clk);
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] strobed;
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
      unloaded[k] = "";
      out_change[k] = -100.0;
    end
    @(posedge core_clk);

    // flush
    // every flop holds a known bit after the longest chain has shifted once, and the checks are
    // judged from there, because the start from X gives changes at any time before
    for (int cycle = 0; cycle < 4 * LONGEST; cycle++) begin
      if (cycle == LONGEST)
        $display("WATCH judged from %0.3f ns", $realtime);
      for (int k = 0; k < CHAINS; k++)
        bits[k] = flush_bit(cycle, LENGTH[k]);
      cycle_of(bits, strobed);
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(strobed[k]))
          first_known[k] = cycle;
        if (cycle >= LATENCY[k] && cycle < LATENCY[k] + 3 * LENGTH[k]) begin
          compared[k]++;
          if (strobed[k] !== flush_bit(cycle - LATENCY[k], LENGTH[k])) begin
            if (mismatches[k] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, strobed[k],
                       flush_bit(cycle - LATENCY[k], LENGTH[k]));
            mismatches[k]++;
          end
        end
      end
    end
    for (int k = 0; k < CHAINS; k++)
      $display("SCAN chain %0d latency %0d first_known %0d compared %0d mismatches %0d", k, LATENCY[k],
               first_known[k], compared[k], mismatches[k]);

    // load, capture and unload
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        bits[k] = load_bit(k, cycle);
      cycle_of(bits, strobed);
    end
    #({period} - 10.0);
    scan_en = 1'b0;
    @(posedge core_clk);
    #10.0;
    scan_en = 1'b1;
    #({period} - 10.0 - {out_budget});
    strobed = scan_out;
    for (int k = 0; k < CHAINS; k++)
      unloaded[k] = {{unloaded[k], $isunknown(strobed[k]) ? "x" : (strobed[k] ? "1" : "0")}};
    @(posedge core_clk);
    for (int cycle = 0; cycle < UNLOAD; cycle++) begin
      cycle_of('0, strobed);
      for (int k = 0; k < CHAINS; k++)
        unloaded[k] = {{unloaded[k], $isunknown(strobed[k]) ? "x" : (strobed[k] ? "1" : "0")}};
    end
    for (int k = 0; k < CHAINS; k++)
      $display("UNLOAD chain %0d %s", k, unloaded[k]);
    $display("SCAN late %0d", late);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""


def scan_bench(top, chains, lengths, latencies, args):
    connections = []
    index = {bit: k for k, (bit, _) in enumerate(chains)}
    outdex = {bit: k for k, (_, bit) in enumerate(chains)}
    ports = {}
    for bit in top.inputs + top.outputs:
        ports.setdefault(bit.split("[")[0], []).append(bit)
    for name, bits in ports.items():
        if name == "core_clk":
            value = "core_clk"
        elif name == "scan_en":
            value = "scan_en"
        elif name == "scan_in":
            value = "{" + ", ".join(f"scan_in[{index[bit]}]" for bit in bits) + "}"
        elif name == "scan_out":
            value = "{" + ", ".join(f"scan_out[{outdex[bit]}]" for bit in bits) + "}"
        elif bits[0] in top.outputs:
            value = ""
        else:
            value = "{" + ", ".join(scan_shift.tie(bit, scan_shift.HELD) for bit in bits) + "}"
        connections.append(f"    .{name}({value})")
    return SCAN_BENCH.format(chains=len(chains), lengths=", ".join(str(length) for length in lengths),
                             latencies=", ".join(str(latency) for latency in latencies),
                             longest=max(lengths), top=top.name, connections=",\n".join(connections),
                             half=scan_shift.PERIOD_NS / 2, period=scan_shift.PERIOD_NS,
                             in_early=args.scan_in_early_ns, in_late=args.scan_in_late_ns,
                             out_budget=args.scan_out_ns)


def read_scan(path):
    results = {}
    unloaded = {}
    late = None
    done = False
    if os.path.isfile(path):
        for line in open(path, errors="replace"):
            match = re.match(r"SCAN chain (\d+) latency (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            match = re.match(r"UNLOAD chain (\d+) (\S*)", line)
            if match:
                unloaded[int(match.group(1))] = match.group(2)
            match = re.match(r"SCAN late (\d+)", line)
            if match:
                late = int(match.group(1))
            if line.startswith("SCAN DONE"):
                done = True
    return results, unloaded, late, done


def scan(args):
    modules = {}
    partitions = {}
    missing = [path for path in args.netlists + args.models if not os.path.isfile(path)]
    entries = sdf_entries(args, SCAN_SCOPE)
    missing += [entry.split("=", 1)[1] for entry in entries if not os.path.isfile(entry.split("=", 1)[1])]
    if missing:
        print(f"{args.label}: FAIL, missing {' '.join(missing)}")
        return 1
    try:
        for netlist in args.netlists:
            scan_shift.read_netlist(netlist, modules)
        top = modules["otb_chip"]
        for name, module in modules.items():
            module.spare_prefix = scan_shift.spare_prefix(name)
        for name, module in modules.items():
            if name != "otb_chip":
                partitions[name] = scan_shift.trace(module, *scan_shift.chains_of(module, modules)[0], partitions)
        chains = scan_shift.chains_of(top, modules)
        lengths = []
        latencies = []
        for scan_input, scan_output in chains:
            edges = scan_shift.trace(top, scan_input, scan_output, partitions)
            lengths.append(len(edges))
            latencies.append(scan_shift.shift_latency(edges))
    except scan_shift.Fault as fault:
        print(f"{args.label}: FAIL, {fault}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.join(args.work, "gates_scan_tb.sv")
    with open(bench_path, "w") as file:
        file.write(scan_bench(top, chains, lengths, latencies, args))
    sources = [bench_path] + args.netlists + args.models
    log_path, report_path, status, elapsed = run_simulation(args, sources, SCAN_TOP, [], "scan", sdf=entries)
    print(f"{args.label}: scan shift simulated in {elapsed:.0f} s")
    reference_path = os.path.join(args.work, "scan_reference.log")
    if not args.reference_log:
        reference_path, _, reference_status, reference_elapsed = run_simulation(
            args, sources, SCAN_TOP, [], "scan_reference", kind="netlist")
        print(f"{args.label}: zero-delay reference simulated in {reference_elapsed:.0f} s, exit {reference_status}")
    else:
        reference_path = args.reference_log

    rows = []
    listing = []
    good = True
    if status is None or status != 0:
        rows.append(("simulation exit", "timeout" if status is None else status, "0", False))
        good = False
    results, unloaded, late, done = read_scan(log_path)
    reference_results, reference, _, reference_done = read_scan(reference_path)
    rows.append(("run finished", done, "True", done))
    rows.append(("zero-delay reference finished", reference_done, "True", reference_done))
    good &= done and reference_done
    for k, length in enumerate(lengths):
        latency, first_known, compared, mismatches = results.get(k, [None, None, 0, None])
        passed = (latency == latencies[k] and results.get(k) == reference_results.get(k)
                  and compared == 3 * length and mismatches == 0)
        rows.append((f"flush chain {k} ({length} flops)", f"{compared}/{mismatches}", "as zero delay, 0", passed))
        good &= passed
        ours = unloaded.get(k, "")
        theirs = reference.get(k, "")
        differ = sum(1 for a, b in zip(ours, theirs) if a != b) + abs(len(ours) - len(theirs))
        unknown = theirs.count("x")
        passed = bool(theirs) and len(ours) == len(theirs) and differ == 0
        rows.append((f"pattern chain {k} bits differing", differ, f"0 of {len(theirs)}", passed))
        if unknown:
            listing.append(f"  pattern chain {k}: {unknown} bits X in both runs")
        good &= passed
    rows.append(("scan_out changes inside its budget", "-" if late is None else late, "0", late == 0))
    good &= late == 0
    annotated, count = judge_annotation(log_path + ".annotation", entries, args.netlists[0], rows)
    good &= annotated
    judged_from = None
    if os.path.isfile(log_path):
        for line in open(log_path, errors="replace"):
            match = re.match(r"WATCH judged from ([\d.]+) ns", line)
            if match:
                judged_from = float(match.group(1))
    good &= judge_checks(report_path, count, judged_from, rows, listing, excuse=False)
    return 0 if report(args.label, log_path, rows, listing, good) else 1


def run_simulation(args, sources, top, plusargs, log_name, kind="sdf", sdf=None):
    os.makedirs(args.work, exist_ok=True)
    list_path = os.path.join(args.work, log_name + ".f")
    with open(list_path, "w") as file:
        for path in sources:
            file.write(os.path.abspath(path) + "\n")
        for plusarg in plusargs:
            file.write(plusarg + "\n")
    log_path = os.path.join(args.work, log_name + ".log")
    report_path = os.path.join(args.work, log_name + "_timing.tsv")
    environment = dict(os.environ)
    if kind == "sdf":
        environment["SDF_ANNOTATE"] = " ".join(sdf)
        environment["SDF_DELAYS"] = args.delays
        environment["TIMING_REPORT"] = report_path
        if getattr(args, "activity", None):
            environment["ACTIVITY"] = args.activity
            environment["ACTIVITY_SCOPE"] = args.activity_scope
            environment["ACTIVITY_FROM"] = "0"
    command = (args.simulate if kind == "sdf" else args.reference).split()
    started = time.time()
    try:
        status = subprocess.run(command + [list_path, top, log_path], env=environment,
                                timeout=args.timeout).returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        status = None
        timed_out = True
    elapsed = time.time() - started
    with open(os.path.join(args.work, log_name + ".time"), "w") as file:
        file.write("timeout\n" if timed_out else f"exit {status} after {elapsed:.0f} s\n")
    return log_path, report_path, status, elapsed


def sdf_entries(args, scope):
    entries = []
    for entry in args.sdf:
        path, file = entry.split("=", 1)
        entries.append(f"{scope}{'.' + path if path else ''}={file}")
    return entries


def expectations(entries, netlist):
    """Counts, for each annotated file, the entries that cannot land: wires into a bond pad, which has
    no timing model, and wires ending at a port of the chip, which the testbench sees at once."""
    bond_pads = set()
    for line in open(netlist):
        match = re.match(r"\s*bondpad_70x70\s+\\?(\S+)", line)
        if match:
            bond_pads.add(match.group(1))
    expected = {}
    for entry in entries:
        scope, path = entry.split("=", 1)
        counts = {"bond_pad_wires": 0, "port_wires": 0, "srams": 0, "cells": 0}
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "(INTERCONNECT":
                target = fields[2]
                if "/" not in target:
                    counts["port_wires"] += 1
                elif target.split("/")[0].replace("\\", "") in bond_pads:
                    counts["bond_pad_wires"] += 1
            elif fields[0] == "(CELLTYPE":
                counts["cells"] += 1
                if fields[1].startswith('"RM_IHPSG13'):
                    counts["srams"] += 1
        expected[scope] = counts
    return expected


def read_annotation(path):
    lines = []
    violations = None
    errors = []
    if not os.path.isfile(path):
        return lines, violations, ["no annotation summary"]
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        values = dict(field.split("=", 1) for field in fields[1:] if "=" in field)
        if fields[0] == "annotation":
            lines.append(values)
        elif fields[0] == "violations":
            violations = values
        elif fields[0] == "error":
            errors.append(line.strip())
    return lines, violations, errors


def judge_annotation(path, entries, netlist, rows):
    lines, violations, errors = read_annotation(path)
    expected = expectations(entries, netlist)
    good = True
    for error in errors:
        rows.append(("simulator error", error[:80], "none", False))
        good = False
    found = {line.get("scope"): line for line in lines}
    partition_instances = 0
    for scope in expected:
        line = found.get(scope)
        if line and scope != SCOPE and scope != SCAN_SCOPE:
            partition_instances += int(line.get("instances", "0") or 0)
    for scope, counts in expected.items():
        line = found.get(scope)
        name = scope.split(".")[-1] if scope not in (SCOPE, SCAN_SCOPE) else "chip"
        if line is None:
            rows.append((f"annotation {name}", "missing", "present", False))
            good = False
            continue
        if any(value == "unparsed" for value in line.values()):
            rows.append((f"annotation {name}", "unparsed", "parsed", False))
            good = False
            continue
        number = {key: int(value) for key, value in line.items() if value.isdigit()}
        unresolved_allowed = counts["bond_pad_wires"]
        ignored = number["wires"] - number["wires_applied"] - number["wires_unresolved"]
        top_level = scope in (SCOPE, SCAN_SCOPE)
        none_allowed = partition_instances if top_level else 0
        checks = [
            ("cells matched", f"{number['cells_matched']}/{number['cells']}", f"{counts['cells']}",
             number["cells_matched"] == number["cells"] == counts["cells"] and number["cells_missing"] == 0
             and number["type_mismatch"] == 0),
            ("paths applied", f"{number['paths_applied']}/{number['paths']}", "all",
             number["paths_applied"] == number["paths"]),
            ("checks applied", f"{number['checks_applied']}/{number['checks']}", "all",
             number["checks_applied"] == number["checks"]),
            ("wires unresolved", number["wires_unresolved"], f"{unresolved_allowed} into bond pads",
             number["wires_unresolved"] == unresolved_allowed),
            ("wires to chip ports", ignored, f"{counts['port_wires'] if top_level else 0}",
             ignored == (counts["port_wires"] if top_level else 0)),
            ("clamped, skipped, errors", f"{number['negative_clamped']} {number['skipped']} {number['parse_errors']}",
             "0 0 0", number["negative_clamped"] == 0 and number["skipped"] == 0 and number["parse_errors"] == 0),
            ("instances partial", number["instances_partial"], f"<= {counts['srams']} SRAMs",
             number["instances_partial"] <= counts["srams"]),
            ("negative checks unshifted", number["infeasible"], f"<= {counts['srams']} SRAMs",
             number["infeasible"] <= counts["srams"]),
            ("instances from other files", number["instances_none"], f"{none_allowed}",
             number["instances_none"] == none_allowed),
        ]
        for label, value, limit, passed in checks:
            rows.append((f"{name}: {label}", value, limit, passed))
            good &= passed
    if violations is None:
        rows.append(("violation count", "missing", "present", False))
        return False, None
    if violations.get("notifiers") != "rest" or violations.get("unit") != "ps":
        rows.append(("timing-check report", f"{violations.get('notifiers')} {violations.get('unit')}",
                     "rest ps", False))
        good = False
    return good, int(violations["count"]) if violations.get("count", "").isdigit() else None


def stage_of(instance):
    name = instance
    for scope in (SCOPE + ".", SCAN_SCOPE + "."):
        if name.startswith(scope):
            name = name[len(scope):]
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def judge_checks(path, count, judged_from, rows, listing, excuse=True, windows=()):
    """Sorts the violations into those before the first release of rst_n, those on the listed first
    stages and every other, which fails the run."""
    if not os.path.isfile(path):
        rows.append(("timing-check report", "missing", "present", False))
        return False
    header = None
    before = 0
    excused = {}
    in_reset = {}
    faults = []
    unparsed = 0
    total = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        total += 1
        if len(fields) != 8 or not fields[0].lstrip("-").isdigit():
            unparsed += 1
            continue
        time_ps = int(fields[0])
        instance, cell, check = fields[1], fields[2], fields[3]
        stage = stage_of(instance)
        if judged_from is not None and time_ps < judged_from * 1000.0:
            before += 1
            continue
        for pattern, kinds, reason in FIRST_STAGES if excuse else []:
            if re.fullmatch(pattern, stage) and check in kinds:
                excused.setdefault((stage, check), [0, reason])[0] += 1
                break
        else:
            if any(first * 1000.0 <= time_ps <= last * 1000.0 for first, last in windows):
                in_reset.setdefault((stage, check), 0)
                in_reset[(stage, check)] += 1
            else:
                faults.append((time_ps, stage, cell, check, fields[6], fields[7]))
    good = True
    rows.append(("report rows", total, f"= {count}", count is not None and total == count))
    good &= count is not None and total == count
    rows.append(("unparsed report rows", unparsed, "0", unparsed == 0))
    good &= unparsed == 0
    rows.append(("judged from", "-" if judged_from is None else f"{judged_from:.3f} ns", "rst_n release",
                 judged_from is not None))
    good &= judged_from is not None
    rows.append(("violations before it", before, "not judged", True))
    rows.append(("violations on first stages", sum(value[0] for value in excused.values()), "listed", True))
    if excuse:
        rows.append(("violations inside a reset", sum(in_reset.values()), "listed", True))
    rows.append(("other violations", len(faults), "0", not faults))
    good &= not faults
    for (stage, check), (number, reason) in sorted(excused.items()):
        listing.append(f"  listed  {stage} {check} {number}  ({reason})")
    for (stage, check), number in sorted(in_reset.items()):
        listing.append(f"  reset   {stage} {check} {number}")
    for time_ps, stage, cell, check, limit, short in faults[:20]:
        listing.append(f"  FAULT   {time_ps / 1000.0:.3f} ns {stage} ({cell}) {check} limit {limit} ps short by {short} ps")
    if len(faults) > 20:
        listing.append(f"  ... {len(faults) - 20} more")
    return good


def judge_bench(args, log_path, report_path, status, entries, label):
    rows = []
    listing = []
    good = True
    if status is None:
        rows.append(("simulation", "timed out", f"{args.timeout:.0f} s", False))
        good = False
    elif status != 0:
        rows.append(("simulation exit", status, "0", False))
        good = False
    verdict = None
    end = None
    judged_from = None
    watch = None
    bench_faults = []
    if os.path.isfile(log_path):
        for line in open(log_path, errors="replace"):
            if line.startswith("BENCH PASS"):
                verdict = "pass"
            elif line.startswith("BENCH FAIL ("):
                verdict = "fail"
            elif line.startswith("BENCH FAIL at"):
                bench_faults.append(line.strip())
            match = re.match(r"run (\S+) ends at ([\d.]+) us, (\d+) core cycles", line)
            if match:
                end = (float(match.group(2)), int(match.group(3)))
            match = re.match(r"WATCH judged from ([\d.]+) ns", line)
            if match:
                judged_from = float(match.group(1))
            match = re.match(r"WATCH x_events (\d+) first_x (\S+) link_edges (\d+) words (\d+) late (\d+) early (\d+) "
                             r"miso_edges (\d+) miso_late (\d+) first_fault (\S+)", line)
            if match:
                watch = match.groups()
    rows.append(("testbench", verdict or "no verdict", "BENCH PASS", verdict == "pass"))
    good &= verdict == "pass"
    rows.append(("core cycles", end[1] if end else "-", "", end is not None))
    good &= end is not None
    if watch is None:
        rows.append(("output watch", "missing", "present", False))
        good = False
    else:
        x_events, first_x, link_edges, words, late, early, miso_edges, miso_late, first_fault = watch
        for label_, value, limit, passed in [
                ("X on outputs after rst_n", int(x_events), "0", int(x_events) == 0),
                ("out_clk edges judged", int(link_edges), "> 0", int(link_edges) > 0),
                ("link words at the pin", int(words), "", True),
                ("link words late (6.0 ns)", int(late), "0", int(late) == 0),
                ("link words early (1.0 ns)", int(early), "0", int(early) == 0),
                ("spi_clk edges judged", int(miso_edges), "> 0", int(miso_edges) > 0),
                ("spi_miso late (5.0 ns)", int(miso_late), "0", int(miso_late) == 0)]:
            rows.append((label_, value, limit, passed))
            good &= passed
        if float(first_x) >= 0:
            listing.append(f"  first X on an output at {float(first_x):.3f} ns")
        if float(first_fault) >= 0:
            listing.append(f"  first output window fault at {float(first_fault):.3f} ns")
    annotated, count = judge_annotation(log_path + ".annotation", entries, args.netlists[0], rows)
    good &= annotated
    windows = reset_windows(log_path, args.reset_margin_ns) if os.path.isfile(log_path) else []
    rows.append(("reset windows", len(windows), "", True))
    good &= judge_checks(report_path, count, judged_from, rows, listing, windows=windows)
    for fault in bench_faults[:5]:
        listing.append(f"  {fault}")
    return report(label, log_path, rows, listing, good)


def reset_flops(chip_netlist, partition_netlist):
    """Second stages of the reset synchronizers, whose output falls as soon as their reset asserts."""
    found = []
    for line in open(chip_netlist):
        match = re.match(r"\s*sg13g2_\w+\s+\\(u_clkrst\.u_\w+_sync\.stage2\S*)\s", line)
        if match:
            found.append(f"otb_chip_tb.dut.\\{match.group(1)} ")
    for line in open(partition_netlist):
        match = re.match(r"\s*sg13g2_\w+\s+\\(u_reset\.stage2\S*)\s", line)
        if match:
            found += [f"otb_chip_tb.dut.u_track{index}.\\{match.group(1)} " for index in range(4)]
    return found


def reset_watch(flops):
    lines = []
    for index, flop in enumerate(flops):
        lines.append(f"  always @({flop}.Q)\n"
                     f"    $display(\"WATCH reset %0d %b at %0.3f ns\", {index}, {flop}.Q, $realtime);\n")
    return "\n".join(lines)


def reset_windows(log_path, margin_ns):
    """Times from each assertion of a domain's reset until the margin after its release."""
    level = {}
    start = {}
    windows = []
    for line in open(log_path, errors="replace"):
        match = re.match(r"WATCH reset (\d+) (\S) at ([\d.]+) ns", line)
        if not match:
            continue
        index, value, time_ns = int(match.group(1)), match.group(2), float(match.group(3))
        if value != "1" and index not in start:
            start[index] = time_ns
        elif value == "1" and index in start:
            windows.append((start.pop(index), time_ns + margin_ns))
    windows += [(time_ns, float("inf")) for time_ns in start.values()]
    return windows


def report(label, log_path, rows, listing, good):
    print(f"{label}: {log_path}")
    for name, value, limit, passed in rows:
        print(f"  {name:<40} {value!s:>14} {limit:>18}  {'pass' if passed else 'FAIL'}")
    for line in listing:
        print(line)
    print(f"{label}: {'PASS' if good else 'FAIL'}")
    return good


def bench(args):
    if not args.work:
        print(f"{args.label}: FAIL, no --work folder")
        return 1
    if not os.path.isfile(TESTBENCH):
        print(f"{args.label}: FAIL, {TESTBENCH} is missing")
        return 1
    missing = [path for path in args.netlists + args.models if not os.path.isfile(path)]
    entries = sdf_entries(args, SCOPE)
    missing += [entry.split("=", 1)[1] for entry in entries if not os.path.isfile(entry.split("=", 1)[1])]
    if missing:
        print(f"{args.label}: FAIL, missing {' '.join(missing)}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    watch_path = os.path.join(args.work, "gates_sdf_watch.sv")
    with open(watch_path, "w") as file:
        file.write(WATCH.format(setup=args.out_setup_ns, hold=args.out_hold_ns, miso_setup=args.miso_setup_ns,
                                reset_watch=reset_watch(reset_flops(*args.netlists[:2]))))
    plusargs = [f"+test={args.test}"] + [f"+{plusarg}" for plusarg in args.plusarg]
    if args.link_lag_from:
        lag = None
        if os.path.isfile(args.link_lag_from):
            for line in open(args.link_lag_from, errors="replace"):
                match = re.match(r"WATCH out_clk rises ([\d.]+) ns after core_clk", line)
                if match:
                    lag = float(match.group(1))
        if lag is None:
            print(f"{args.label}: FAIL, no out_clk delay in {args.link_lag_from}")
            return 1
        plusargs.append(f"+link_lag_ns={lag + args.link_lag_periods * args.core_period_ns:.3f}")
    log_path, report_path, status, elapsed = run_simulation(
        args, [TESTBENCH, watch_path] + args.netlists + args.models, TOP, plusargs, args.test, sdf=entries)
    print(f"{args.label}: {args.test} simulated in {elapsed:.0f} s")
    return 0 if judge_bench(args, log_path, report_path, status, entries, args.label) else 1


def judge(args):
    entries = sdf_entries(args, SCOPE)
    log_path = args.log
    report_path = args.timing or log_path[:-len(".log")] + "_timing.tsv"
    return 0 if judge_bench(args, log_path, report_path, 0, entries, args.label) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("netlists", nargs="+", help="the chip's netlist, then the partition's")
        command.add_argument("--models", nargs="*", default=[])
        command.add_argument("--sdf", action="append", default=[], metavar="PATH=FILE",
                             help="a file for the chip (empty PATH) or for an instance below it")
        command.add_argument("--delays", choices=("min", "typ", "max"), default="max")
        command.add_argument("--simulate", default="tools/simulate.sh sdf")
        command.add_argument("--reference", default="tools/simulate.sh netlist")
        command.add_argument("--work", help="folder of the run; a judge of a finished run needs none")
        command.add_argument("--label", default="gates-sdf")
        command.add_argument("--timeout", type=float, default=3600.0)
        command.add_argument("--out-setup-ns", type=float, default=6.0)
        command.add_argument("--out-hold-ns", type=float, default=1.0)
        command.add_argument("--miso-setup-ns", type=float, default=5.0)
        command.add_argument("--reset-margin-ns", type=float, default=40.0,
                             help="time after a reset's release in which violations are listed, two PMT cycles")

    command = commands.add_parser("bench", help="run one testbench run with delays and judge it")
    common(command)
    command.add_argument("--test", required=True)
    command.add_argument("--plusarg", action="append", default=[])
    command.add_argument("--link-lag-from", help="earlier run whose log gives out_clk's delay behind core_clk")
    command.add_argument("--link-lag-periods", type=int, default=0,
                         help="whole core_clk periods in that delay, which the log cannot tell")
    command.add_argument("--core-period-ns", type=float, default=8.51)
    command.add_argument("--activity", help="activity file of the whole run")
    command.add_argument("--activity-scope", default=SCOPE)
    command.set_defaults(run=bench)

    command = commands.add_parser("judge", help="judge a finished testbench run")
    common(command)
    command.add_argument("--log", required=True)
    command.add_argument("--timing")
    command.set_defaults(run=judge)

    command = commands.add_parser("scan", help="flush every chain, then shift a pattern in, capture and shift out")
    common(command)
    command.add_argument("--reference-log", help="zero-delay run of the same pattern, instead of running it")
    command.add_argument("--scan-in-early-ns", type=float, default=1.0)
    command.add_argument("--scan-in-late-ns", type=float, default=10.0)
    command.add_argument("--scan-out-ns", type=float, default=4.0)
    command.set_defaults(run=scan)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
