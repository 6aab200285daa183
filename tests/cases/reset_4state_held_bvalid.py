#!/usr/bin/env python3
"""Bad netlist for the reset simulation: the AXI4-Lite bvalid flop loses its reset and holds its value."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: reset_4state_held_bvalid.py GOOD_NETLIST BAD_NETLIST")
source, target = sys.argv[1:]
text = open(source).read()

# The flop is named after the register in both the flat and the hierarchical netlists
flops = list(re.finditer(r"^\s*(?:DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s+\\(?:\S*/)?b_valid_reg\$\S*\s*\((.*?)\);",
                         text, re.M | re.S))
if len(flops) != 1:
    sys.exit(f"reset_4state_held_bvalid: {len(flops)} b_valid_reg flops found, expected 1")
flop = flops[0]
pins = flop.group(1)
data = re.search(r"\.D\(([^()]*)\)", pins)
output = re.search(r"\.QN\(([^()]*)\)", pins)
if not data or not output:
    sys.exit("reset_4state_held_bvalid: D or QN of the flop not found")

# D takes the flop's own Q, as a flop with an enable and no reset does while idle
held = pins[:data.start(1)] + "reset_4state_held_d" + pins[data.end(1):]
edit = ("  wire reset_4state_held_d;\n"
        f"  INVx1_ASAP7_75t_R reset_4state_held_inv (.A({output.group(1)}), .Y(reset_4state_held_d));\n")
text = text[:flop.start()] + "\n" + edit + text[flop.start():flop.start(1)] + held + text[flop.end(1):]
open(target, "w").write(text)
print(f"reset_4state_held_bvalid: D of {flop.group(0).split()[1]} now held, was {data.group(1).strip()}")
