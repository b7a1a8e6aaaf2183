#!/usr/bin/env python3
"""Counts the flops behind a clock gate in two netlists and fails where a flop that the reference
gates runs ungated in the candidate."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    flops = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if master.startswith(("BUF", "INV", "HB")) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", pins.get("A", ""))
        elif master.startswith("ICG") and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name)
        elif master.startswith(("DFF", "SDF")) and "CLK" in pins:
            flops[name.lstrip("\\")] = pins["CLK"]
    if not flops:
        sys.exit(f"FAIL gated_share: no flops read from {path}")
    return drivers, flops


def gated_flops(path):
    drivers, flops = read_netlist(path)
    gated = set()
    for name, net in flops.items():
        seen = 0
        while net in drivers and seen < 64:
            kind, source = drivers[net]
            if kind == "gate":
                gated.add(name)
                break
            net = source
            seen += 1
    return set(flops), gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    reference_flops, reference_gated = gated_flops(args.reference)
    candidate_flops, candidate_gated = gated_flops(args.candidate)
    for label, flops, gated in (("reference", reference_flops, reference_gated),
                                ("candidate", candidate_flops, candidate_gated)):
        print(f"gated_share: {label} {len(gated)} of {len(flops)} flops behind a gate "
              f"({100.0 * len(gated) / len(flops):.2f}%)")

    missing = reference_flops - candidate_flops
    ungated = (reference_gated & candidate_flops) - candidate_gated
    for name in sorted(ungated)[:20]:
        print(f"FAIL gated_share: {name} is gated in the reference and ungated in the candidate")
    if missing:
        print(f"FAIL gated_share: {len(missing)} flops of the reference are missing, such as {sorted(missing)[0]}")
    if ungated or missing:
        sys.exit(1)
    print(f"PASS gated_share: every flop gated in the reference is gated in the candidate")


if __name__ == "__main__":
    main()
