#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a gate netlist in simulation."""

import argparse
import os
import re
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate4sd\d)_\d+$")
CLOCK_INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK = "core_clk"
PERIOD_NS = 40.0

# shift holds the test pins and rst_n high, and the other inputs at their idle levels
HELD = {"rst_n": 1, "test_mode": 1, "scan_en": 1, "spi_cs_n": 1}
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow")


class Fault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.edges = {}
        self.spare_prefix = None

    def net(self, name):
        return self.aliases.get(name, name)

    def spare(self, instance):
        return self.spare_prefix is not None and instance.startswith(self.spare_prefix)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def port_bits(declaration):
    match = re.match(r"(?:input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)", declaration, re.S)
    if not match:
        raise Fault(f"unparsed port line: {declaration[:80]}")
    names = [clean(name) for name in match.group(4).split(",")]
    if not match.group(1):
        return names
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise Fault(f"netlist {path} is missing")
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(clean(body.group(1)))
        for statement in body.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                bits = port_bits(statement)
                (module.inputs if word == "input" else module.outputs).extend(bits)
                continue
            if word in ("wire", "supply0", "supply1", "tri"):
                continue
            if word == "assign":
                match = re.match(r"assign (\\\S+ |\S+) ?= ?(\\\S+ |\S+)$", statement)
                if not match:
                    raise Fault(f"unparsed assignment in {module.name}: {statement[:80]}")
                module.aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if not match:
                raise Fault(f"unparsed statement in {module.name}: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s?\(\s?((?:\\\S+ )|[^()]*?)\s?\)", match.group(3)):
                pins[pin.group(1)] = clean(pin.group(2))
            module.instances[clean(match.group(2))] = (match.group(1), pins)
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((instance, pin))
            for pin in ("X", "Y", "GCLK", "p2c"):
                if pin in pins:
                    module.drivers[module.net(pins[pin])] = (instance, pin)
        modules[module.name] = module


def spare_prefix(module):
    """The spare cell prefix of a level, from its layout settings."""
    path = os.path.join(FLOW, module, "settings.tcl")
    if not os.path.isfile(path):
        raise Fault(f"no layout settings {os.path.normpath(path)} for the spare cells of {module}")
    match = re.search(r"^set\s+spare_prefix\s+(\S+)", open(path).read(), re.M)
    if not match:
        raise Fault(f"no spare_prefix in {os.path.normpath(path)}")
    return match.group(1)


def flops_of(module, modules):
    """Flops of the function and spare flops, partitions included."""
    count = spares = 0
    for name, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            if module.spare(name):
                spares += 1
            else:
                count += 1
        elif cell in modules:
            inner = flops_of(modules[cell], modules)
            count += inner[0]
            spares += inner[1]
    return count, spares


def plain_flops(module, modules, path=""):
    found = []
    for name, (cell, _) in module.instances.items():
        if PLAIN_FLOP.match(cell):
            found.append(path + name)
        elif cell in modules:
            found += plain_flops(modules[cell], modules, path + name + "/")
    return found


def held_high(module):
    """Nets that a pin held high in shift mode drives through its pad, buffers and inverter pairs."""
    if not hasattr(module, "held_high"):
        queue = [(module.net(port), False) for port, value in HELD.items() if value == 1]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for instance, pin in module.loads.get(net, []):
                cell, pins = module.instances[instance]
                if cell == "sg13g2_IOPadIn" and pin == "pad" and "p2c" in pins:
                    queue.append((module.net(pins["p2c"]), inverted))
                elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                    queue.append((module.net(pins["X"]), inverted))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    queue.append((module.net(pins["Y"]), not inverted))
        module.held_high = {net for net, inverted in seen if not inverted}
    return module.held_high


def links(module, net, output, partitions):
    """Flop scan inputs, partitions and the output port that a net reaches through buffers,
    inverters, pads and AND gates whose other input is held high."""
    found = []
    queue = [(module.net(net), False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.net(output) == net:
            found.append(("port", output, None, inverted))
        for instance, pin in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, pins.get("Q"), inverted))
            elif cell in partitions and pin == "scan_in":
                found.append(("partition", instance, pins.get("scan_out"), inverted))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                queue.append((module.net(pins["X"]), inverted))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                queue.append((module.net(pins["Y"]), not inverted))
            elif AND_GATE.match(cell) and pin in ("A", "B") and "X" in pins:
                other = pins.get("B" if pin == "A" else "A")
                if other is not None and module.net(other) in held_high(module):
                    queue.append((module.net(pins["X"]), inverted))
            elif cell == "sg13g2_IOPadIn" and pin == "pad" and "p2c" in pins:
                queue.append((module.net(pins["p2c"]), inverted))
            elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p" and "pad" in pins:
                queue.append((module.net(pins["pad"]), inverted))
    return found


def clock_edge(module, net):
    """Edge of the clock port that reaches a net in shift mode: 0 rising, 1 falling, None if the
    port does not reach it. A clock mux is followed on both inputs, because only one of them comes
    from the clock port when the other clocks are held."""
    net = module.net(net)
    if net in module.edges:
        return module.edges[net]
    module.edges[net] = None
    edge = None
    if net == module.net(CLOCK) and CLOCK in module.inputs:
        edge = 0
    elif net in module.drivers:
        instance, _ = module.drivers[net]
        cell, pins = module.instances[instance]
        inputs, invert = [], 0
        if CLOCK_BUFFER.match(cell):
            inputs = ["A"]
        elif CLOCK_INVERTER.match(cell):
            inputs, invert = ["A"], 1
        elif CLOCK_MUX.match(cell):
            inputs = ["A0", "A1"]
        elif CLOCK_GATE.match(cell):
            inputs = ["CLK"]
        elif cell == "sg13g2_IOPadIn":
            inputs = ["pad"]
        edges = {clock_edge(module, pins[pin]) ^ invert for pin in inputs
                 if pin in pins and clock_edge(module, pins[pin]) is not None}
        if len(edges) > 1:
            raise Fault(f"both edges of {CLOCK} reach net {net}")
        edge = edges.pop() if edges else None
    module.edges[net] = edge
    return edge


def flop_edge(module, instance, pin):
    edge = clock_edge(module, module.instances[instance][1].get(pin, ""))
    if edge is None:
        raise Fault(f"{CLOCK} does not clock {instance} in shift mode")
    return edge


def trace(module, scan_input, scan_output, partitions):
    """Follows one chain and returns the clock edge of each flop along it, 1 for falling,
    with each partition's chain in its place."""
    net = scan_input
    edges = []
    visited = set()
    while True:
        found = links(module, net, scan_output, partitions)
        if len(found) != 1:
            raise Fault(f"{len(found)} chain links leave net {net} after {len(edges)} flops")
        kind, instance, net, inverted = found[0]
        if inverted:
            raise Fault(f"the chain is inverted before {instance}")
        if kind == "port":
            return edges
        if instance in visited:
            raise Fault(f"the chain loops at {instance}")
        visited.add(instance)
        if net is None:
            raise Fault(f"{instance} drives no net")
        if kind == "flop":
            if module.spare(instance):
                raise Fault(f"spare flop {instance} is in the chain after {len(edges)} flops")
            edges.append(flop_edge(module, instance, "CLK"))
        else:
            offset = flop_edge(module, instance, CLOCK)
            edges += [edge ^ offset for edge in partitions[module.instances[instance][0]]]


def edge_changes(edges):
    return sum(1 for before, after in zip(edges, edges[1:]) if before != after)


def shift_latency(edges):
    """Cycles from a bit at scan_in to the same bit at scan_out. The testbench drives scan_in after
    the rising edge and strobes scan_out before the next one, so a flop one half cycle behind its
    predecessor takes that bit in the same cycle. Each run of falling-edge flops therefore costs
    one cycle. A chain that starts with all its falling-edge flops and ends on rising-edge ones
    thus shifts in its length less its one edge change."""
    runs = sum(1 for before, after in zip([0] + edges, edges) if after and not before)
    return len(edges) - runs


def chains_of(top, modules):
    inputs = sorted((bit for bit in top.inputs if re.match(r"scan_in(\[\d+\])?$", bit)), key=bit_index)
    outputs = sorted((bit for bit in top.outputs if re.match(r"scan_out(\[\d+\])?$", bit)), key=bit_index)
    if not inputs or len(inputs) != len(outputs):
        raise Fault(f"{top.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    return list(zip(inputs, outputs))


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def tie(bit, held):
    return f"1'b{held.get(bit, held.get(bit.split('[')[0], 0))}"


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int LATENCY [CHAINS] = '{{{latencies}}};
  localparam int LONGEST = {longest};

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  always #{half} core_clk = ~core_clk;

  function automatic logic pattern(input int cycle, input int length);
    if (cycle < length)
      return 1'b1;
    if (cycle < 2 * length)
      return 1'b0;
    if (cycle < 3 * length)
      return (cycle % 2) == 0;
    return 1'b1;
  endfunction

  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
    end
    // scan_in changes a quarter period after the rising edge and scan_out is strobed a quarter
    // period before the next one, clear of both edges
    for (int cycle = 0; cycle < 4 * LONGEST; cycle++) begin
      @(posedge core_clk);
      #{quarter};
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern(cycle, LENGTH[k]);
      @(negedge core_clk);
      #{quarter};
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = cycle;
        if (cycle >= LATENCY[k] && cycle < LATENCY[k] + 3 * LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== pattern(cycle - LATENCY[k], LENGTH[k])) begin
            if (mismatches[k] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       pattern(cycle - LATENCY[k], LENGTH[k]));
            mismatches[k]++;
          end
        end
      end
    end
    for (int k = 0; k < CHAINS; k++)
      $display("SCAN chain %0d latency %0d first_known %0d compared %0d mismatches %0d", k, LATENCY[k],
               first_known[k], compared[k], mismatches[k]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""


def testbench(top, chains, lengths, latencies, held):
    connections = []
    index = {bit: k for k, (bit, _) in enumerate(chains)}
    outdex = {bit: k for k, (_, bit) in enumerate(chains)}
    ports = {}
    for bit in top.inputs + top.outputs:
        ports.setdefault(bit.split("[")[0], []).append(bit)
    for name, bits in ports.items():
        if name == "core_clk":
            value = "core_clk"
        elif name == "scan_in":
            value = "{" + ", ".join(f"scan_in[{index[bit]}]" for bit in bits) + "}"
        elif name == "scan_out":
            value = "{" + ", ".join(f"scan_out[{outdex[bit]}]" for bit in bits) + "}"
        elif bits[0] in top.outputs:
            value = ""
        else:
            value = "{" + ", ".join(tie(bit, held) for bit in bits) + "}"
        connections.append(f"    .{name}({value})")
    return TESTBENCH.format(chains=len(chains), lengths=", ".join(str(length) for length in lengths),
                            latencies=", ".join(str(latency) for latency in latencies),
                            longest=max(lengths), top=top.name, connections=",\n".join(connections),
                            half=PERIOD_NS / 2, quarter=PERIOD_NS / 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then its partitions'")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command taking a file list, a top and a log")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--tie", nargs="*", default=[], metavar="PIN=VALUE",
                        help="input levels other than the usual shift levels")
    args = parser.parse_args()

    started = time.time()
    held = dict(HELD)
    for setting in args.tie:
        pin, value = setting.split("=")
        held[pin] = int(value)
    modules = {}
    partitions = {}
    try:
        for netlist in args.netlists:
            read_netlist(netlist, modules)
        if args.top not in modules:
            raise Fault(f"no module {args.top} in {args.netlists[0]}")
        top = modules[args.top]
        for name, module in modules.items():
            module.spare_prefix = spare_prefix(name)
        for name, module in modules.items():
            if name == args.top:
                continue
            bits = chains_of(module, modules)
            if len(bits) != 1:
                raise Fault(f"partition {name} has {len(bits)} chains")
            partitions[name] = trace(module, *bits[0], partitions)
            edges = partitions[name]
            print(f"partition {name}: chain of {len(edges)} flops, {sum(edges)} on the falling edge, "
                  f"{edge_changes(edges)} edge changes, {flops_of(module, modules)[1]} spare flops outside")
        chains = chains_of(top, modules)
        plain = plain_flops(top, modules)
        if plain:
            raise Fault(f"{len(plain)} flops without scan, such as {plain[0]}")
    except Fault as fault:
        print(f"scan {args.top}: FAIL, {fault}")
        return 1

    total, spares = flops_of(top, modules)
    lengths = []
    changes = []
    latencies = []
    broken = []
    for k, (scan_input, scan_output) in enumerate(chains):
        try:
            edges = trace(top, scan_input, scan_output, partitions)
            lengths.append(len(edges))
            changes.append(edge_changes(edges))
            latencies.append(shift_latency(edges))
        except Fault as fault:
            print(f"chain {k} ({scan_input} to {scan_output}): broken, {fault}")
            lengths.append(None)
            changes.append(None)
            latencies.append(None)
            broken.append(k)

    # a broken chain is still simulated, with the length that the flops left over give it, so that
    # the simulation shows the fault at the pins
    known = sum(length for length in lengths if length is not None)
    for k in broken:
        lengths[k] = max(1, (total - known) // len(broken))
        latencies[k] = lengths[k]
    print(f"scan {args.top}: {total} flops in chains, {spares} spare flops outside, "
          f"chain lengths {' '.join(str(length) for length in lengths)}, sum {sum(lengths)}")

    os.makedirs(args.work, exist_ok=True)
    tb_path = os.path.join(args.work, "scan_shift_tb.sv")
    with open(tb_path, "w") as file:
        file.write(testbench(top, chains, lengths, latencies, held))
    list_path = os.path.join(args.work, "scan_shift.f")
    with open(list_path, "w") as file:
        for source in [tb_path] + args.netlists + args.models:
            file.write(os.path.abspath(source) + "\n")
    log_path = os.path.join(args.work, "scan_shift.log")
    command = args.simulate.split() + [list_path, "scan_shift_tb", log_path]
    try:
        result = subprocess.run(command, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"scan {args.top}: FAIL, the simulation ran over {args.timeout:.0f} s")
        return 1

    results = {}
    done = False
    if os.path.isfile(log_path):
        for line in open(log_path):
            match = re.match(r"SCAN chain (\d+) latency (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+)",
                             line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith("SCAN DONE"):
                done = True
            elif line.startswith("chain "):
                print(line.rstrip())

    failed = bool(broken) or status != 0 or not done or len(results) != len(chains)
    if sum(lengths) != total:
        print(f"scan {args.top}: the chains hold {sum(lengths)} of {total} flops, spare flops apart")
        failed = True
    print(f"{'chain':>5} {'scan_in':>12} {'scan_out':>12} {'length':>7} {'changes':>8} {'latency':>8} "
          f"{'known at':>9} {'compared':>9} {'mismatches':>11}  result")
    for k, (scan_input, scan_output) in enumerate(chains):
        length = lengths[k]
        change = "-" if changes[k] is None else changes[k]
        if k not in results:
            print(f"{k:>5} {scan_input:>12} {scan_output:>12} {length:>7} {change:>8} {latencies[k]:>8} "
                  f"{'-':>9} {'-':>9} {'-':>11}  FAIL")
            failed = True
            continue
        latency, first_known, compared, mismatches = results[k]
        good = (k not in broken and latency == latencies[k] and mismatches == 0 and compared == 3 * length
                and first_known == latency)
        failed |= not good
        print(f"{k:>5} {scan_input:>12} {scan_output:>12} {length:>7} {change:>8} {latency:>8} {first_known:>9} "
              f"{compared:>9} {mismatches:>11}  {'pass' if good else 'FAIL'}")
    if status != 0:
        print(f"simulation exit {status}, log {log_path}")
    elif not done:
        print(f"simulation did not finish, log {log_path}")
    verdict = "FAIL" if failed else "PASS"
    print(f"scan {args.top}: {verdict} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
