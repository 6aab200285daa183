#!/usr/bin/env python3
"""Bad netlist for the lockstep simulation: bit 3 of RD_DEADLINE loads a constant 0."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lockstep_bad_edit.py GOOD_NETLIST BAD_NETLIST")
source, target = sys.argv[1:]
text = open(source).read()

# The flop is named after the register in both the flat and the hierarchical netlists
flops = list(re.finditer(r"^\s*(?:DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s+\\(?:\S*/)?u_rd_deadline/value\[3\]\$\S*\s*\((.*?)\);",
                         text, re.M | re.S))
if len(flops) != 1:
    sys.exit(f"lockstep_bad_edit: {len(flops)} RD_DEADLINE bit 3 flops found, expected 1")
flop = flops[0]
pins = flop.group(1)
data = re.search(r"\.D\(([^()]*)\)", pins)
if not data:
    sys.exit("lockstep_bad_edit: D of the flop not found")

# Reset still gives the right value (0x1000 has bit 3 clear), so only a write of a 1 shows it
tied = pins[:data.start(1)] + "1'b0" + pins[data.end(1):]
text = text[:flop.start(1)] + tied + text[flop.end(1):]
open(target, "w").write(text)
print(f"lockstep_bad_edit: D of {flop.group(0).split()[1]} now 1'b0, was {data.group(1).strip()}")
