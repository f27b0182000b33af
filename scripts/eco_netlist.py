#!/usr/bin/env python3
"""Applies the SPI reset ECO to the chip's synthesized netlist, with the cells and wiring that the
metal-only ECO gives the routed chip, and writes the result as the reference of the ECO's
equivalence check.

A second synthesis of the patched RTL builds unchanged logic anew, and the checker may then leave
points of a multiplier undecided. The reference made here differs from the frozen synthesis only
in the fix, and the sign-off's RTL check proves the routed chip against the patched RTL itself."""

import argparse
import re
import sys

COMPLETE = r"\u_spi.u_slave.complete$_DFFE_PN0P_"
COUNTER = r"\u_spi.u_slave.bit_count[%d]$_DFFE_PP0P_"
RESET_PAD = r"\u_pad_rst_n.u_pad"
SELECT_PAD = r"\u_pad_spi_cs_n.u_pad"


def instance(text, name):
    """The span and pins of the one instance of that name."""
    pattern = re.compile(r"^  (\S+) " + re.escape(name) + r" +\((.*?)\);\n", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"eco_netlist: {len(found)} instances named {name}")
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)", found[0].group(2), re.S))
    return found[0], pins


def ref(net):
    """A net as a pin's connection, with the space that ends an escaped name."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the chip's synthesized netlist")
    parser.add_argument("out", help="the netlist with the fix")
    args = parser.parse_args()
    text = open(args.netlist).read()
    if text.count("\nmodule ") + text.startswith("module ") != 1 or text.count("endmodule") != 1:
        sys.exit("eco_netlist: the netlist must hold the flat chip alone")

    complete, complete_pins = instance(text, COMPLETE)
    counter = [ref(instance(text, COUNTER % bit)[1]["Q"]) for bit in range(6)]
    reset = ref(instance(text, RESET_PAD)[1]["p2c"])
    select = ref(instance(text, SELECT_PAD)[1]["p2c"])
    for pin in ("D", "CLK"):
        if pin not in complete_pins:
            sys.exit(f"eco_netlist: the completion flag has no pin {pin}")
    complete_next = complete_pins["D"]

    # the completion flag's next state through the new AND gate
    block = complete.group(0)
    changed = re.sub(r"\.D\(\s*" + re.escape(complete_next) + r"\s*\)", ".D(eco_spi_reset_complete_out)", block)
    if changed == block:
        sys.exit("eco_netlist: the completion flag's D pin was not rewired")
    text = text[:complete.start()] + changed + text[complete.end():]

    fix = f"""  wire \\u_spi.u_slave.intact ;
  wire eco_spi_reset_low_out;
  wire eco_spi_reset_high_out;
  wire eco_spi_reset_hold_out;
  wire eco_spi_reset_clean_out;
  wire eco_spi_reset_complete_out;
  sg13g2_nor3_1 eco_spi_reset_low (
    .A({counter[0]}),
    .B({counter[1]}),
    .C({counter[2]}),
    .Y(eco_spi_reset_low_out)
  );
  sg13g2_nor3_1 eco_spi_reset_high (
    .A({counter[3]}),
    .B({counter[4]}),
    .C({counter[5]}),
    .Y(eco_spi_reset_high_out)
  );
  sg13g2_a21o_1 eco_spi_reset_hold (
    .A1(eco_spi_reset_low_out),
    .A2(eco_spi_reset_high_out),
    .B1(\\u_spi.u_slave.intact ),
    .X(eco_spi_reset_hold_out)
  );
  sg13g2_dfrbpq_1 \\u_spi.u_slave.intact$_DFFE_PN0P_  (
    .Q(\\u_spi.u_slave.intact ),
    .CLK({ref(complete_pins["CLK"])}),
    .D(eco_spi_reset_hold_out),
    .RESET_B({reset})
  );
  sg13g2_or2_1 eco_spi_reset_clean (
    .A(\\u_spi.u_slave.intact ),
    .B({select}),
    .X(eco_spi_reset_clean_out)
  );
  sg13g2_and2_1 eco_spi_reset_gate (
    .A({ref(complete_next)}),
    .B(eco_spi_reset_clean_out),
    .X(eco_spi_reset_complete_out)
  );
"""
    text = text.replace("endmodule", fix + "endmodule")
    with open(args.out, "w") as file:
        file.write(text)
    print(f"eco_netlist: {args.out}, 6 cells added, completion flag D from {complete_next} through eco_spi_reset_gate")


if __name__ == "__main__":
    main()
