#!/usr/bin/env python3
"""Distance of each clock gate from the centre of the registers that it clocks, on a placed layout.

The clock nets are traced in the netlist from core_clk and fab_clk through buffers, inverters and
gates (as in power_classes.py), each flop counts to the nearest gate above it, and the locations
come from the DEF's COMPONENTS. A gate whose registers' centre lies more than --limit um from it
(Manhattan distance) fails the check, as does a gate without registers, a register without a
location or a DEF without components. The SRAMs' own gates are left out.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_classes import read_netlist, trace_clocks  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"FAIL gate_distance: {message}")
    sys.exit(1)


def read_def(path):
    units = None
    places = {}
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"DEF not read: {error}")
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (int(x), int(y), master)
    if not units:
        fail(f"no UNITS in {path}")
    if not places:
        fail(f"no placed components in {path}")
    return units, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, required=True, help="um from a gate to its registers' centre")
    parser.add_argument("--report", help="where to write one line for each gate")
    args = parser.parse_args()

    masters, pins, loads = read_netlist(args.netlist)
    _, gates, sink_gate, _, _ = trace_clocks(masters, pins, loads)
    if not gates:
        fail("no clock gate traced from the clock ports")
    units, places = read_def(args.def_path)

    members = {gate: [] for gate in gates}
    for sink, gate in sink_gate.items():
        if gate is not None:
            members[gate].append(sink)
    # the SRAMs' own gates are not merged, and a macro's location is its corner, not its centre
    sram_gates = [gate for gate, sinks in members.items() if any(masters[sink].startswith("fakeram") for sink in sinks)]
    for gate in sram_gates:
        del members[gate]
    print(f"gate_distance: {len(sram_gates)} SRAM gates left out")

    rows = []
    for gate, sinks in sorted(members.items()):
        if not sinks:
            fail(f"{gate} clocks no register")
        if gate not in places:
            fail(f"{gate} has no location in {args.def_path}")
        missing = [sink for sink in sinks if sink not in places]
        if missing:
            fail(f"{len(missing)} registers of {gate} have no location, such as {missing[0]}")
        cx = sum(places[sink][0] for sink in sinks) / len(sinks)
        cy = sum(places[sink][1] for sink in sinks) / len(sinks)
        gx, gy, _ = places[gate]
        distance = (abs(gx - cx) + abs(gy - cy)) / units
        rows.append((distance, gate, len(sinks)))

    rows.sort(reverse=True)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("distance_um\tregisters\tgate\n")
            for distance, gate, count in rows:
                handle.write(f"{distance:.2f}\t{count}\t{gate}\n")
    over = [row for row in rows if row[0] > args.limit]
    worst = rows[0]
    median = rows[len(rows) // 2][0]
    print(f"gate_distance: {len(rows)} gates, median {median:.1f} um, worst {worst[0]:.1f} um "
          f"({worst[1]}, {worst[2]} registers)")
    if over:
        fail(f"{len(over)} gates stand more than {args.limit:g} um from their registers' centre, "
             f"the worst {over[0][1]} at {over[0][0]:.1f} um")
    print(f"PASS gate_distance: every gate within {args.limit:g} um of its registers' centre")


if __name__ == "__main__":
    main()
