#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

UNITS = ["g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_buffer", "u_extrap", "u_regs", "u_core_regs",
         "u_ahb", "u_result", "u_control", "u_broadcast", "u_hist_access"]
CLOCK_PORTS = ["core_clk", "fab_clk"]
REPAIR = [("hold buffers", r"^hold\d"), ("rebuffers", r"^rebuffer\d"), ("slew buffers", r"^load_slew\d"),
          ("scan enable buffers", r"^scan_en_buffer"), ("port buffers", r"^(input|output)\d")]
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)?\s*\)")


def fail(message):
    print(f"FAIL power_classes: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    head = plain(name).split(".")[0]
    return head if head in UNITS else "rest"


def read_netlist(path):
    masters = {}
    pins = {}
    loads = collections.defaultdict(list)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist not read: {error}")
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign", "reg"):
            continue
        name = plain(name)
        masters[name] = master
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        pins[name] = connections
        for pin, net in connections.items():
            loads[net].append((name, pin))
    if not masters:
        fail(f"no instance in {path}")
    return masters, pins, loads


def trace_clocks(masters, pins, loads):
    # walk from the clock ports through buffers, inverters and gates to the flops and SRAMs
    tree = set()
    gates = {}
    sink_gate = {}
    clock_nets = set()
    below = collections.defaultdict(list)
    stack = [(port, None, None) for port in CLOCK_PORTS]
    while stack:
        net, gate, cell = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            master = masters[name]
            if master.startswith("ICG") and pin == "CLK":
                gates[name] = {"clock": net, "gated": pins[name].get("GCLK"), "parent": gate}
                if cell:
                    below[cell].append(name)
                stack.append((pins[name].get("GCLK"), name, name))
            elif TREE_CELL.match(master) and pin == "A":
                tree.add(name)
                if cell:
                    below[cell].append(name)
                stack.append((pins[name].get("Y"), gate, name))
            elif (FLOP.match(master) and pin == "CLK") or (master.startswith("fakeram") and pin == "clk"):
                sink_gate[name] = gate
                if cell:
                    below[cell].append(name)
    return tree, gates, sink_gate, clock_nets, below


def sinks_below(cell, below, masters, cache):
    if cell in cache:
        return cache[cell]
    found = []
    for child in below.get(cell, []):
        if child in below:
            found.extend(sinks_below(child, below, masters, cache))
        elif not masters[child].startswith("ICG"):
            found.append(child)
    cache[cell] = found
    return found


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = [field.lower() for field in next(reader)]
        columns = {}
        for key in ("instance", "master", "internal", "switching", "leakage", "total"):
            hits = [index for index, field in enumerate(header) if field.startswith(key) or
                    (key == "master" and field in ("cell", "lib_cell"))]
            if not hits:
                fail(f"no {key} column in {path}: {header}")
            columns[key] = hits[0]
        scale = 1e3 if not any(field.endswith("_mw") or "(mw)" in field for field in header) else 1.0
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                values = [float(row[columns[key]]) * scale for key in ("internal", "switching", "leakage", "total")]
            except (ValueError, IndexError):
                fail(f"{path} line {number} not understood: {row}")
            rows.append((plain(row[columns["instance"]]), row[columns["master"]].split("/")[-1], *values))
    if not rows:
        fail(f"no instance in {path}")
    return rows


def read_flop_clock(path):
    part = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader)
        for number, row in enumerate(reader, start=2):
            try:
                part[plain(row[0])] = float(row[2])
            except (ValueError, IndexError):
                fail(f"{path} line {number} not understood: {row}")
    return part


def read_toggles(path, wanted):
    # nets of the top scope of the design, whose escaped names the SAIF writes with backslashes
    toggles = {}
    pattern = re.compile(r"^\s*\((\S+)\s+\(T0 \d+\).*\(TC (\d+)\)\)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if name in wanted:
                    toggles[name] = int(match.group(2))
    return toggles


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                        for index, (item, width) in enumerate(zip(row, widths))))


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power by class, unit and flavour, and the clock gates' open shares")
    parser.add_argument("--instances", required=True, help="instances.tsv of sign-off or of the estimate")
    parser.add_argument("--netlist", required=True, help="the netlist of the same layout")
    parser.add_argument("--flop-clock", help="flop_clock.tsv of an estimate run of the same layout")
    parser.add_argument("--saif", help="activity of the workload run, for the gates' open shares")
    parser.add_argument("--gates", help="where to write the table of clock gates")
    args = parser.parse_args()

    masters, pins, loads = read_netlist(args.netlist)
    tree, gates, sink_gate, clock_nets, below = trace_clocks(masters, pins, loads)
    rows = read_instances(args.instances)
    flop_clock = read_flop_clock(args.flop_clock) if args.flop_clock else None

    missing = [name for name, *_ in rows if name not in masters]
    if missing:
        fail(f"{len(missing)} instances of {args.instances} are not in {args.netlist}, such as {missing[0]}")

    # clock buffers go to the unit that holds most of the registers below them
    cache = {}
    tree_unit = {}
    for cell in tree:
        counts = collections.Counter(unit_of(sink) for sink in sinks_below(cell, below, masters, cache))
        unit, count = counts.most_common(1)[0] if counts else ("rest", 0)
        tree_unit[cell] = unit if 2 * count > sum(counts.values()) else "rest"

    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    flavours = collections.defaultdict(float)
    rest = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    clock_net_switching = 0.0
    total = [0.0, 0.0, 0.0]
    for name, master, internal, switching, leakage, _ in rows:
        unit = unit_of(name)
        if master.startswith("fakeram"):
            kind = "SRAMs"
        elif master.startswith("ICG"):
            kind = "clock gates"
            clock_net_switching += switching
        elif name in tree:
            kind = "clock buffers"
            unit = tree_unit[name]
            clock_net_switching += switching
        elif FLOP.match(master):
            kind = "flops"
        else:
            kind = "combinational"
        if kind == "flops" and flop_clock is not None:
            if name not in flop_clock:
                fail(f"flop {name} has no clock-pin part in {args.flop_clock}")
            clock_part = min(flop_clock[name], internal)
            classes["flops, clock pin"][0] += clock_part
            classes["flops, data"][0] += internal - clock_part
            classes["flops, data"][1] += switching
            classes["flops, data"][2] += leakage
        else:
            for index, value in enumerate((internal, switching, leakage)):
                classes[kind][index] += value
        if kind == "combinational":
            if unit == "rest":
                group = next((label for label, pattern in REPAIR if re.match(pattern, name)), "other")
                for index, value in enumerate((internal, switching, leakage)):
                    rest[group][index] += value
            for index, value in enumerate((internal, switching, leakage)):
                classes[f"combinational, {unit}"][index] += value
        units[unit][kind] += internal + switching + leakage
        flavour = "SRAM" if master.startswith("fakeram") else master.rsplit("_", 1)[-1]
        flavours[flavour] += leakage
        for index, value in enumerate((internal, switching, leakage)):
            total[index] += value

    order = ["clock buffers", "clock gates", "flops, clock pin", "flops, data", "flops", "combinational", "SRAMs"]
    class_rows = []
    for kind in order:
        if kind in classes:
            internal, switching, leakage = classes[kind]
            class_rows.append([kind, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    class_rows.append(["total", mw(total[0]), mw(total[1]), mw(total[2]), mw(sum(total))])
    table("power by class (mW)", ["class", "internal", "switching", "leakage", "total"], class_rows)
    print(f"clock nets' switching (driven by clock buffers and gates): {mw(clock_net_switching)} mW")
    if flop_clock is None:
        print("flops are not split: no --flop-clock table")
    else:
        print(f"flops' clock-pin part: internal power with every pin but CLK held still ({args.flop_clock})")

    unit_rows = []
    for unit in UNITS + ["rest"]:
        internal, switching, leakage = classes.get(f"combinational, {unit}", [0.0, 0.0, 0.0])
        unit_rows.append([unit, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    table("combinational logic by unit (mW)", ["unit", "internal", "switching", "leakage", "total"], unit_rows)
    rest_rows = []
    for label in [label for label, _ in REPAIR] + ["other"]:
        internal, switching, leakage = rest.get(label, [0.0, 0.0, 0.0])
        rest_rows.append([label, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    table("combinational logic of rest, by the name that the flow gave (mW)",
          ["cells", "internal", "switching", "leakage", "total"], rest_rows)

    kinds = ["combinational", "flops", "clock gates", "clock buffers", "SRAMs"]
    unit_rows = []
    for unit in UNITS + ["rest"]:
        figures = units.get(unit, {})
        unit_rows.append([unit] + [mw(figures.get(kind, 0.0)) for kind in kinds] + [mw(sum(figures.values()))])
    unit_rows.append(["total"] + [mw(sum(units[unit].get(kind, 0.0) for unit in units)) for kind in kinds] +
                     [mw(sum(total))])
    table("power of each unit, all classes (mW)", ["unit"] + kinds + ["total"], unit_rows)
    print("clock buffers count to the unit that holds more than half of the registers below them, else to rest")

    table("leakage by flavour (mW)", ["flavour", "leakage"],
          [[flavour, mw(flavours[flavour])] for flavour in ("L", "SL", "R", "SRAM") if flavour in flavours])

    flops = [name for name in masters if FLOP.match(masters[name])]
    clocked = [name for name in flops if name in sink_gate]
    if len(clocked) != len(flops):
        fail(f"{len(flops) - len(clocked)} flops not reached from {', '.join(CLOCK_PORTS)}")
    direct = collections.Counter(sink_gate[name] for name in flops if sink_gate[name])
    gated = sum(direct.values())
    print(f"\nclock gates: {len(gates)}, flops: {len(flops)}, behind a gate: {gated} "
          f"({100.0 * gated / len(flops):.1f}%), clock tree cells: {len(tree)}")

    if args.saif:
        wanted = {gate["clock"] for gate in gates.values()} | {gate["gated"] for gate in gates.values()}
        toggles = read_toggles(args.saif, wanted)
        lines = []
        shares = []
        for name in sorted(gates):
            gate = gates[name]
            if gate["clock"] not in toggles or gate["gated"] not in toggles:
                fail(f"no activity for the nets of gate {name} in {args.saif}")
            clock = toggles[gate["clock"]]
            share = toggles[gate["gated"]] / clock if clock else 0.0
            shares.append((share, direct.get(name, 0)))
            lines.append(f"{name}\t{masters[name]}\t{unit_of(name)}\t{direct.get(name, 0)}\t"
                         f"{clock // 2}\t{toggles[gate['gated']] // 2}\t{share:.4f}")
        if args.gates:
            with open(args.gates, "w") as handle:
                handle.write("gate\tmaster\tunit\tflops\tclk_pulses\tgclk_pulses\topen_share\n")
                handle.write("\n".join(lines) + "\n")
        bins = collections.Counter(min(int(share * 10), 9) for share, _ in shares)
        flops_in = collections.Counter()
        for share, count in shares:
            flops_in[min(int(share * 10), 9)] += count
        table("clock gates by open share in the workload",
              ["open share", "gates", "flops behind"],
              [[f"{10 * index}-{10 * index + 10}%", bins[index], flops_in[index]] for index in range(10)])
        rarely = [share for share, _ in shares if share < 0.1]
        print(f"gates open under 10% of the time: {len(rarely)}, with {sum(c for s, c in shares if s < 0.1)} flops")


if __name__ == "__main__":
    main()
