#!/usr/bin/env python3
"""Copy a flat netlist with one XOR of the primary packetizer turned into an XNOR."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

# An XNOR differs from the XOR for every input, so the change shows wherever the gate is read
gate = re.compile(r"sky130_fd_sc_hd__xor2_(\d+) (\\u_fab/u_packetizer/\S+) +\((.*?)\);", re.S)
match = gate.search(text)
if match is None:
    sys.exit(f"{source}: no XOR gate in u_fab/u_packetizer")

strength, name, pins = match.groups()
changed = f"sky130_fd_sc_hd__xnor2_{strength} {name} ({pins.replace('.X(', '.Y(')});"
with open(target, "w") as netlist:
    netlist.write(text[:match.start()] + changed + text[match.end():])
print(f"{target}: {name} changed from xor2_{strength} to xnor2_{strength}")
