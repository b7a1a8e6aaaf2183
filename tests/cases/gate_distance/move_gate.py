#!/usr/bin/env python3
"""Writes a copy of a DEF with one bank gate moved 100 um east, or west where east leaves the die.

The gate distance check must fail on the copy. The gate is the first clock gate named
clockgate$_ of a lane's detector, which the merge places among its registers.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
pattern = re.compile(r"^(\s*-\s+g_lane\\\[\d\\\]\.u_lane\.u_sova\.clockgate\$_\d+\s+ICG\S*\s.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        x = int(match.group(2))
        shift = 100 * units
        moved = x + shift if x < 150 * units else x - shift
        lines[index] = f"{match.group(1)}{moved}{match.group(3)}"
        print(f"move_gate: {line.split()[1]} from x = {x / units:.2f} to {moved / units:.2f} um")
        break
else:
    sys.exit("move_gate: no lane detector gate in the DEF")
open(target, "w").writelines(lines)
