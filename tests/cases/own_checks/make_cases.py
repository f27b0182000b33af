#!/usr/bin/env python3
"""Writes the bad inputs on which each of the project's own checks must fail.

The testbench logs are small and are written beside this script. The netlist and RTL variants are
made from the current build and sources into the folder given with --out."""

import argparse
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SETTINGS = os.path.join(HERE, os.pardir, os.pardir, os.pardir, "flow", "track_engine", "settings.tcl")


def spare_prefix():
    match = re.search(r"^set\s+spare_prefix\s+(\S+)", open(SETTINGS).read(), re.M)
    if not match:
        sys.exit(f"make_cases: no spare_prefix in {SETTINGS}")
    return match.group(1)


def stop_restart_log(cam, pmt, partitions, cycles, wake):
    total = cam + pmt + sum(partitions)
    return (f"clock stops: cam_clk {cam}, pmt_clk {pmt}, partitions {' '.join(map(str, partitions))}, "
            f"total {total} in {cycles} cycles\n"
            f"FIGURE wake_cycles_max {wake}\n"
            f"run stop_restart ends at 305.6 us, {cycles + 2800} core cycles\n"
            "BENCH PASS\n")


# name: text of the stop_restart log
BENCH_CASES = {
    "bench_few_stops": stop_restart_log(3, 8, [8, 4, 8, 8], 33104, 4),
    "bench_slow_wake": stop_restart_log(8, 8, [8, 8, 8, 8], 51200, 5),
    "bench_cut_short": stop_restart_log(8, 8, [8, 8, 8, 8], 33104, 4).splitlines()[0] + "\n",
}


# name: lines appended to a copy of a level's constraints
EXCEPTION_CASES = {
    "exceptions_no_path.sdc": "\n# camera side to SPI, where no path runs\n"
                              "set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks spi_clk]\n",
    "exceptions_unparsable.sdc": "\n# outputs in func, with the false path inside the condition's line\n"
                                 "if {$mode eq \"func\"} { set_false_path -hold -to [all_outputs] }\n",
}


def gated_report(setup_at_gate, banks):
    lines = []
    rows = {
        "hit_fifo": (16, 848, "u_hit.u_fifo.write_pointer[0]$_DFFE_PN0P_", "u_hit.u_fifo.g_gated.g_entry[3].u_gate.u_cell",
                     "u_hit.u_fifo.g_gated.g_entry[3].entry_word[2]$_DFFE_PP_"),
        "hit_select": (32, 1024, "u_iter.mark_index_entry[7]$_DFF_P_", "u_iter.u_select.g_bank[4].u_used_gate.u_cell",
                       "u_iter.u_select.g_bank[4].used_bits[3]$_DFFE_PN0P_"),
        "output_fifo": (32, 512, "u_out.write_pointer[1]$_DFFE_PN0P_", "u_out.g_entry[9].u_gate.u_cell",
                        "u_out.g_entry[9].entry_word[3]$_DFFE_PP_"),
    }
    for bank in banks:
        gates, flops, start, gate, flop = rows[bank]
        setup = setup_at_gate if bank == "hit_select" else 2.0
        lines.append(f"gated {bank} gate setup {gates} {setup:.3f} {start} {gate}")
        lines.append(f"gated {bank} gate hold {gates} 0.200 {start} {gate}")
        lines.append(f"gated {bank} data setup {flops} 1.900 {start} {flop}")
        lines.append(f"gated {bank} data hold {flops} 0.150 {start} {flop}")
    return "\n".join(lines) + "\n"


# name: gated path report at the slow corner
GATED_CASES = {
    "gated_thin": gated_report(0.05, ["hit_fifo", "hit_select", "output_fifo"]),
    "gated_short": gated_report(1.05, ["hit_fifo", "hit_select"]),
}


def write_gated_cases():
    for name, text in GATED_CASES.items():
        folder = os.path.join(HERE, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "slow_func_gated.txt"), "w") as file:
            file.write(text)


def write_exception_cases():
    for name, text in EXCEPTION_CASES.items():
        with open(os.path.join(HERE, name), "w") as file:
            file.write(text)


def write_bench_cases():
    for name, text in BENCH_CASES.items():
        folder = os.path.join(HERE, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "run.test=stop_restart.log"), "w") as file:
            file.write(text)


def chain_links(text):
    """Scan inputs of the chain's flops, the spare flops' tie nets left out."""
    return [match for match in re.finditer(r"\.SCD\(([^()]+?)\)", text)
            if match.group(1).strip() != "scan_in" and not match.group(1).strip().startswith(spare_prefix())]


def cut_chain_link(netlist, out):
    """Ties the scan input of one flop low, halfway down the netlist."""
    text = open(netlist).read()
    links = chain_links(text)
    if not links:
        sys.exit(f"make_cases: no scan links in {netlist}")
    link = links[len(links) // 2]
    with open(out, "w") as file:
        file.write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
    print(f"{out}: scan input {link.group(1).strip()} tied low, {len(links)} links in the netlist")


def spare_in_chain(netlist, out):
    """Puts the first spare flop into the chain halfway down, scan input from the link's net and
    output on to the link's flop."""
    text = open(netlist).read()
    links = chain_links(text)
    spare = re.search(r"sg13g2_sdfrbpq_1 %s\S+ \((.*?)\);" % re.escape(spare_prefix()), text, re.S)
    if not links or not spare:
        sys.exit(f"make_cases: no scan links or no spare flop in {netlist}")
    link = links[len(links) // 2]
    net = link.group(1)
    pins = re.sub(r"\.SCD\([^()]+\)", lambda _: f".SCD({net})", spare.group(1)) + ",\n    .Q(spare_chain_q)"
    first, second = sorted([(link.start(), link.end(), ".SCD(spare_chain_q)"), (spare.start(1), spare.end(1), pins)])
    text = text[:first[0]] + first[2] + text[first[1]:second[0]] + second[2] + text[second[1]:]
    text = re.sub(r"^( *wire )", r"\1spare_chain_q;\n\1", text, count=1, flags=re.M)
    with open(out, "w") as file:
        file.write(text)
    print(f"{out}: {spare.group(0).split()[1]} put in the chain at {net.strip()}")


def bypass_flop(netlist, out):
    """Takes one flop out of the chain halfway down and closes the chain over it, so the chain still
    shifts but is one flop short."""
    text = open(netlist).read()
    flops = {}
    for match in re.finditer(r"sg13g2_sdfrbpq?_\d+ (\S+)\s+\((.*?)\);", text, re.S):
        pins = {pin.group(1): pin for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        flops[match.group(1)] = (match, pins)
    by_scan_input = {pins["SCD"].group(2).strip(): name for name, (_, pins) in flops.items() if "SCD" in pins}
    chained = [name for name, (_, pins) in flops.items() if "SCD" in pins and "Q" in pins
               and not name.startswith(spare_prefix()) and pins["SCD"].group(2).strip() != "scan_in"]
    for name in chained[len(chained) // 2:]:
        match, pins = flops[name]
        after = by_scan_input.get(pins["Q"].group(2).strip())
        if after is None:
            continue
        offset = match.start(2)
        edits = [(offset + pins["SCD"].start(2), offset + pins["SCD"].end(2), "1'b0")]
        follower, follower_pins = flops[after]
        edits.append((follower.start(2) + follower_pins["SCD"].start(2), follower.start(2) + follower_pins["SCD"].end(2),
                      pins["SCD"].group(2)))
        for start, end, value in sorted(edits, reverse=True):
            text = text[:start] + value + text[end:]
        with open(out, "w") as file:
            file.write(text)
        print(f"{out}: {name.lstrip(chr(92))} left out of the chain")
        return
    sys.exit(f"make_cases: no chain flop that drives the next one directly in {netlist}")


def unreset_divider(rtl, out):
    """Drops the reset of the out_clk divider, which then stays unknown."""
    if os.path.isdir(out):
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    path = os.path.join(out, "output_link.sv")
    text = open(path).read()
    pattern = re.compile(r"always_ff @\(posedge core_clk or negedge reg_rst_n\) begin\s*"
                         r"if \(!reg_rst_n\) begin\s*out_clk_div <= (1'b[01]);")
    if not pattern.search(text):
        sys.exit(f"make_cases: the divider register is not found in {path}")
    text = pattern.sub("always_ff @(posedge core_clk) begin\n        if (1'b0) begin\n            out_clk_div <= \\1;",
                       text, count=1)
    with open(path, "w") as file:
        file.write(text)
    print(f"{path}: out_clk divider without reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the netlist and RTL variants")
    parser.add_argument("--netlist", required=True, help="a routed netlist with one scan chain")
    parser.add_argument("--rtl", required=True, help="the RTL folder")
    args = parser.parse_args()

    write_bench_cases()
    write_exception_cases()
    write_gated_cases()
    os.makedirs(args.out, exist_ok=True)
    cut_chain_link(args.netlist, os.path.join(args.out, "scan_cut_link.v"))
    spare_in_chain(args.netlist, os.path.join(args.out, "scan_spare_in_chain.v"))
    bypass_flop(args.netlist, os.path.join(args.out, "scan_bypassed_flop.v"))
    unreset_divider(args.rtl, os.path.join(args.out, "rtl_unreset_divider"))


if __name__ == "__main__":
    main()
