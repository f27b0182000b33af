#!/usr/bin/env python3
"""Applies the reset assertion ECO to the netlist of the SPI reset ECO, with the gates and wiring
that the metal-only ECO gives the routed chip, and writes the result as the reference of the
second ECO's equivalence check. The sign-off's RTL check proves it against the RTL with both
patches."""

import argparse
import re
import sys

HELD = r"\u_clkrst.link_reset_held$_DFFE_PN1P_"
TAKE = "_28536_"
REQUEST = r"\u_spi.u_reset_core.reset_out$_DFF_PN0_"
DROPPED = r"\u_event.cnt_dropped$_DFF_PN0_"
DIVIDER = r"\u_out.out_clk_div$_DFF_PN1_"
TAKEN = r"\u_event.half_taken[0]$_DFFE_PN0P_"
STATES = [r"\u_event.half_state[0][0]$_DFFE_PN0P_", r"\u_event.half_state[0][1]$_DFFE_PN0P_",
          r"\u_event.half_state[1][0]$_DFFE_PN0P_", r"\u_event.half_state[1][1]$_DFFE_PN0P_",
          r"\u_event.t0_half$_DFFE_PN0P_", r"\u_event.offer_half$_DFFE_PN0P_"]
PRESENT = "_26408_"
# the output registers' side of the read side's not-empty; the read pointer's load stays
OUTPUT_SIDE = {("_26307_", "A_N"), ("_26408_", "A"), ("_26593_", "A")}
INSTANCE = re.compile(r"^  (\S+) (\S+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
OUTPUTS = {"Y", "X", "Q", "Q_N"}


def ref(net):
    """A net as a pin's connection, with the space that ends an escaped name."""
    return net + " " if net.startswith("\\") else net


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        for found in INSTANCE.finditer(text):
            self.cells[found.group(2)] = (found.group(1), dict(PIN.findall(found.group(3))))

    def pin(self, name, pin):
        if name not in self.cells:
            sys.exit(f"eco_reset_netlist: no cell {name}")
        pins = self.cells[name][1]
        if pin not in pins:
            sys.exit(f"eco_reset_netlist: {name} has no pin {pin}")
        return pins[pin]

    def loads(self, net):
        found = [(name, pin) for name, (_, pins) in self.cells.items() for pin, other in pins.items()
                 if other == net and pin not in OUTPUTS and pin != "SCD"]
        if not found:
            sys.exit(f"eco_reset_netlist: {net} has no load")
        return found

    def rewire(self, name, pin, net):
        pattern = re.compile(r"^  \S+ " + re.escape(name) + r" +\(.*?\);\n", re.M | re.S)
        found = list(pattern.finditer(self.text))
        if len(found) != 1:
            sys.exit(f"eco_reset_netlist: {len(found)} cells named {name}")
        block = found[0].group(0)
        changed, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(self.cells[name][1][pin]) + r"\s*\)",
                                 f".{pin}({ref(net)})", block)
        if count != 1:
            sys.exit(f"eco_reset_netlist: {name}/{pin} was not rewired")
        self.text = self.text[:found[0].start()] + changed + self.text[found[0].end():]
        self.cells[name][1][pin] = net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the netlist with the SPI reset ECO")
    parser.add_argument("out", help="the netlist with both ECOs")
    args = parser.parse_args()
    text = open(args.netlist).read()
    if text.count("\nmodule ") + text.startswith("module ") != 1 or text.count("endmodule") != 1:
        sys.exit("eco_reset_netlist: the netlist must hold the flat chip alone")
    netlist = Netlist(text)

    # link_reset_held is mapped through its reset value of one, so its Q is the complement
    held_low = netlist.pin(HELD, "Q")
    request = netlist.pin(REQUEST, "Q")
    gates = []

    def gate(fix, master, inputs, output, net, only=None):
        loads = netlist.loads(net)
        if only is not None:
            loads = [(name, pin) for name, pin in loads if (name, pin) in only]
            if len(loads) != len(only):
                sys.exit(f"eco_reset_netlist: {fix}: {len(loads)} of the {len(only)} named loads are on {net}")
        out = f"eco_reset_{fix}_out"
        for name, pin in loads:
            netlist.rewire(name, pin, out)
        connections = ",\n".join(f"    .{pin}({ref(source)})" for pin, source in inputs + [(output, out)])
        gates.append(f"  wire {out};\n  {master} eco_reset_{fix} (\n{connections}\n  );\n")
        print(f"eco_reset_netlist: {fix}: {master} on {net}, {len(loads)} loads moved")
        return out

    def buffered(fix, master, net):
        copy = f"eco_reset_{fix}_side"
        gates.append(f"  wire {copy};\n  {master} eco_reset_{fix}_buffer (\n    .A({ref(net)}),\n    .X({copy})\n  );\n")
        return copy

    # the halves' states: the core reset's clear, and the link reset from link_reset_held at the next
    # edge through an AND on each D
    taken_clear = netlist.pin(TAKEN, "RESET_B")
    state_side = buffered("state", "sg13g2_buf_2", held_low)

    # and no offer while link_reset_held stands: the offered half's ready state into the take
    ready = netlist.pin(TAKE, "B")
    gate("offer", "sg13g2_mux2_1", [("A0", "1'b1"), ("A1", ready), ("S", state_side)], "X", ready, {(TAKE, "B")})
    for name in STATES:
        netlist.rewire(name, "RESET_B", taken_clear)
        data = netlist.pin(name, "D")
        fix = "state_" + re.sub(r"[^a-z0-9]+", "_", name[len("\\u_event."):-len("$_DFFE_PN0P_")]).strip("_")
        gate(fix, "sg13g2_and2_1", [("A", data), ("B", state_side)], "X", data, {(name, "D")})
    dropped = netlist.pin(DROPPED, "Q")
    gate("drop", "sg13g2_and2_1", [("A", dropped), ("B", state_side)], "X", dropped)
    present = netlist.pin(PRESENT, "A")
    gate("link", "sg13g2_mux2_1", [("A0", present), ("A1", "1'b0"), ("S", buffered("link", "sg13g2_buf_4", request))],
         "X", present, OUTPUT_SIDE)

    # the divider reset low: its Q now carries out_clk_div, its loads and D take the complement
    divider = netlist.pin(DIVIDER, "Q")
    inverted = gate("divider", "sg13g2_inv_1", [("A", divider)], "Y", divider)
    netlist.rewire(DIVIDER, "D", inverted)

    text = netlist.text.replace("endmodule", "".join(gates) + "endmodule")
    with open(args.out, "w") as file:
        file.write(text)
    print(f"eco_reset_netlist: {args.out}, {len(gates)} cells added")


if __name__ == "__main__":
    main()
