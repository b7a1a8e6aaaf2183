#!/usr/bin/env python3
"""Copies a routed DEF with the wiring of the irq net taken out, for the route gate's bad case."""

import sys

source, target = sys.argv[1], sys.argv[2]
in_nets = False
in_irq = False
cut = False
with open(source) as before, open(target, "w") as after:
    for line in before:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets and words[:2] == ["-", "irq"]:
            in_irq = True
        if in_irq:
            end = line.rstrip().endswith(";")
            if "+ ROUTED" in line:
                kept = line[:line.index("+ ROUTED")].rstrip()
                if kept:
                    after.write(kept + "\n")
                cut = True
            elif not cut:
                after.write(line)
            if end:
                if cut:
                    after.write("      ;\n")
                in_irq = False
            continue
        after.write(line)
if not cut:
    sys.exit("route_gate_unrouted: the irq net has no wiring to take out")
