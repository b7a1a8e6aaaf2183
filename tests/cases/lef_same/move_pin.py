#!/usr/bin/env python3
"""Writes a copy of a LEF in which the first shape of one pin lies one M4 track (0.048 um) further east."""

import re
import sys

lef, pin, out = sys.argv[1:4]
lines = open(lef).read().split("\n")
inside = False
for number, line in enumerate(lines):
    if line.strip() == f"PIN {pin}":
        inside = True
    elif inside and line.strip().startswith("RECT"):
        values = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
        values[0] += 0.048
        values[2] += 0.048
        lines[number] = line[:line.index("RECT")] + "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;"
        break
else:
    sys.exit(f"move_pin: no shape of pin {pin} in {lef}")
open(out, "w").write("\n".join(lines))
