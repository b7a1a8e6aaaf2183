#!/usr/bin/env python3
"""Writes a copy of a layout DEF for the bad cases of the area report: either with every row removed,
or with one guide region widened east by a number of micrometres, so that it overlaps its neighbour."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--drop-rows", action="store_true")
parser.add_argument("--widen-region", nargs=2, metavar=("NAME", "UM"))
args = parser.parse_args()

text = open(args.source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

if args.drop_rows:
    text, count = re.subn(r"^ROW [^\n]*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"cut_def: no rows in {args.source}")
    print(f"cut_def: {count} rows removed")

if args.widen_region:
    name, widening = args.widen_region
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \))", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"cut_def: no region {name} in {args.source}")
    east = int(match.group(2)) + round(float(widening) * units)
    text = text[:match.start()] + match.group(1) + str(east) + match.group(3) + text[match.end():]
    print(f"cut_def: region {name} widened east to {east / units:.3f} um")

open(args.output, "w").write(text)
