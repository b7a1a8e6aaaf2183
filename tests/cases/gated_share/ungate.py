#!/usr/bin/env python3
"""Writes a copy of a netlist in which one flop takes the free core clock in place of its gated clock."""

import re
import sys

netlist, flop, out = sys.argv[1:4]
text = open(netlist).read()
start = text.find(flop + " ")
if start < 0:
    sys.exit(f"ungate: no flop {flop} in {netlist}")
end = text.find(");", start)
cell = re.sub(r"\.CLK\([^()]*\)", ".CLK(core_clk)", text[start:end], count=1)
open(out, "w").write(text[:start] + cell + text[end:])
