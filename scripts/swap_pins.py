#!/usr/bin/env python3
"""swap_pins.py NETLIST CELL OUT [PIN PIN]: writes NETLIST with the nets on two
input pins of CELL (A1 and B by default) swapped."""

import re
import sys

netlist, cell, out = sys.argv[1:4]
first, second = sys.argv[4:6] if len(sys.argv) == 6 else ("A1", "B")
text = open(netlist).read()
match = re.search(rf"^  \w+ {re.escape(cell)} \((.*?)\n  \);", text, flags=re.M | re.S)
if not match:
    sys.exit(f"{netlist}: no cell {cell}")
body = match.group(1)
nets = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
if first not in nets or second not in nets:
    sys.exit(f"{netlist}: {cell} has no pin {first} or {second}")
if nets[first] == nets[second]:
    sys.exit(f"{netlist}: {cell} has the same net on {first} and {second}")
swapped = re.sub(rf"\.({first}|{second})\(([^()]*)\)",
                 lambda m: f".{m.group(1)}({nets[second] if m.group(1) == first else nets[first]})", body)
open(out, "w").write(text[:match.start(1)] + swapped + text[match.end(1):])
print(f"{cell}: {first} now {nets[second]}, {second} now {nets[first]}")
