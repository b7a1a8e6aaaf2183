#!/usr/bin/env python3
"""Maps a functional change onto the free spare cells of a placed base, as connection edits only."""

import argparse
import glob
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

# liberty

LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|(?<![\w])function\s*:\s*"([^"]*)"'
    r'|\bclock\s*:\s*"?(true)')

SEQUENTIAL = [
    (re.compile(r"^SDF[HL]x"), "flop"),
    (re.compile(r"^DFFASRHQN"), "flop"),
    (re.compile(r"^DFF[HL]QN?x"), "flop"),
    (re.compile(r"^ICGx"), "gate"),
    (re.compile(r"^(DHL|DLL)x"), "latch"),
]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            name, group, group_name, direction, function, clock = match.groups()
            if name:
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(), "buses": set()})
                pin = None
            elif group and cell is not None:
                pin = group_name
                cell["pins"].setdefault(pin, "internal")
                if group == "bus":
                    cell["buses"].add(pin)
            elif direction and pin is not None:
                cell["pins"][pin] = direction
            elif function is not None and pin is not None:
                cell["functions"][pin] = function
            elif clock and pin is not None:
                cell["clocks"].add(pin)
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function: {text}")
    return tree


def tree_python(tree):
    kind = tree[0]
    if kind == "var":
        return "v_" + tree[1]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(~{tree_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(tree[1])} {operator} {tree_python(tree[2])})"


def tree_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                tree_variables(child, found)
    return found


def prime_cubes(table, count):
    cubes = {(row, 0) for row in range(1 << count) if (table >> row) & 1}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        by_mask = defaultdict(list)
        for cube in cubes:
            by_mask[cube[1]].append(cube)
        for mask, members in by_mask.items():
            present = set(members)
            for value, _ in members:
                for bit in range(count):
                    flag = 1 << bit
                    if mask & flag or value & flag:
                        continue
                    partner = (value | flag, mask)
                    if partner in present:
                        merged.add((value, mask | flag))
                        used.add((value, mask))
                        used.add(partner)
        primes |= cubes - used
        cubes = merged
    return primes


def cover_cubes(table, count):
    """A small sum of products: the prime that covers most rows still open, until none is."""
    primes = list(prime_cubes(table, count))
    rows = {row for row in range(1 << count) if (table >> row) & 1}

    def covers(cube, row):
        value, mask = cube
        return (row & ~mask) == (value & ~mask)

    chosen = []
    left = set(rows)
    while left:
        cube = max(primes, key=lambda c: (sum(1 for r in left if covers(c, r)), bin(c[1]).count("1")))
        chosen.append(cube)
        left = {r for r in left if not covers(cube, r)}
    return chosen


def cubes_tree(cubes, names):
    if not cubes:
        return ("const", 0)
    terms = []
    for value, mask in cubes:
        literals = [("var", names[i]) if (value >> i) & 1 else ("not", ("var", names[i]))
                    for i in range(len(names)) if not (mask >> i) & 1]
        if not literals:
            return ("const", 1)
        term = literals[0]
        for literal in literals[1:]:
            term = ("and", term, literal)
        terms.append(term)
    tree = terms[0]
    for term in terms[1:]:
        tree = ("or", tree, term)
    return tree


def tree_size(tree):
    if tree[0] in ("var", "const"):
        return 0
    if tree[0] == "not":
        return tree_size(tree[1])
    return 1 + tree_size(tree[1]) + tree_size(tree[2]) + (2 if tree[0] == "xor" else 0)


def compact_tree(tree, names):
    # Liberty writes the OA and OAI cells as expanded sums of products, which would map onto many
    # gates, so the complement's sum, inverted, is taken where it is smaller.
    if len(names) > 10:
        return tree
    table = truth_table(tree, names)
    full = (1 << (1 << len(names))) - 1
    forms = [tree, cubes_tree(cover_cubes(table, len(names)), names),
             ("not", cubes_tree(cover_cubes(table ^ full, len(names)), names))]
    return min(forms, key=tree_size)


class Master:
    def __init__(self, name, liberty):
        self.kind = "comb"
        self.inputs = [pin for pin, direction in liberty["pins"].items() if direction == "input"]
        self.outputs = [pin for pin, direction in liberty["pins"].items() if direction == "output"]
        self.clocks = set(liberty["clocks"])
        self.buses = set(liberty["buses"])
        self.trees = {}
        self.compact = {}
        self.tables = {}
        self.programs = {}
        for pattern, kind in SEQUENTIAL:
            if pattern.match(name):
                self.kind = kind
        if name.startswith("fakeram"):
            self.kind = "macro"
        if self.kind == "comb":
            if not self.outputs:
                self.kind = "physical"
            for pin in self.outputs:
                if pin not in liberty["functions"]:
                    raise ValueError(f"{name}/{pin} has no function")
                tree = parse_function(liberty["functions"][pin])
                self.trees[pin] = tree
                names = tree_variables(tree)
                code = f"lambda M, {', '.join('v_' + n for n in names)}: ({tree_python(tree)}) & M" if names \
                    else f"lambda M: ({tree_python(tree)}) & M"
                self.programs[pin] = (names, eval(code))
        elif self.kind == "gate":
            self.trees["GCLK"] = ("and", ("var", "CLK"), ("or", ("var", "ENA"), ("var", "SE")))
            self.programs["GCLK"] = (["CLK", "ENA", "SE"], lambda M, c, e, s: c & (e | s) & M)
        elif self.kind == "latch":
            raise ValueError(f"{name}: latches are not modelled")

    def graph_tree(self, pin):
        if pin not in self.compact:
            tree = self.trees[pin]
            self.compact[pin] = compact_tree(tree, tree_variables(tree))
        return self.compact[pin]

    def table(self, pin):
        if pin not in self.tables:
            names = self.programs[pin][0]
            tree = self.trees[pin]
            self.tables[pin] = (names, truth_table(tree, names) if names else (1 if tree == ("const", 1) else 0))
        return self.tables[pin]

    def buffer_polarity(self):
        if self.kind != "comb" or len(self.outputs) != 1 or len(self.inputs) != 1:
            return None
        tree = self.trees[self.outputs[0]]
        if tree == ("var", self.inputs[0]):
            return 0
        if tree == ("not", ("var", self.inputs[0])):
            return 1
        return None

    def constant(self):
        if self.kind != "comb" or len(self.outputs) != 1:
            return None
        tree = self.trees[self.outputs[0]]
        return tree[1] if tree[0] == "const" else None


# verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def odb_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self):
        self.net_index = {}
        self.net_names = []
        self.net_odb = []
        self.cells = []
        self.cell_index = {}
        self.inputs = []
        self.outputs = []

    def net(self, name, odb_name=None):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.net_odb.append(odb_name if odb_name is not None else name)
        return index

    def add_cell(self, name, odb_name, master, pins):
        self.cell_index[name] = len(self.cells)
        self.cells.append({"name": name, "odb": odb_name, "master": master, "pins": pins})

    def connectivity(self, masters):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[self.net_index[port]] = ("port", port)
        for index, cell in enumerate(self.cells):
            master = masters.get(cell["master"])
            for pin, net in cell["pins"].items():
                if net is None:
                    continue
                base_pin = pin.split("[")[0]
                if master is not None and base_pin in master.outputs:
                    if net in self.driver and self.driver[net][0] == "cell":
                        raise ValueError(f"net {self.net_names[net]} has several drivers")
                    self.driver[net] = ("cell", index, pin)
                else:
                    self.loads[net].append((index, pin))
        for port in self.outputs:
            self.loads[self.net_index[port]].append(("port", port))


def read_verilog(path, masters):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    vectors = {}

    def tokens_of(statement):
        result = []
        for match in TOKEN.finditer(statement):
            escaped, plain, width, base, digits, number, other = match.groups()
            if escaped is not None:
                result.append(("name", escaped, True))
            elif plain is not None:
                result.append(("name", plain, False))
            elif base is not None:
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
                result.append(("const", (int(width), value), None))
            elif number is not None:
                result.append(("number", int(number), None))
            else:
                result.append(("punct", other, None))
        return result

    def bits(name, escaped, msb, lsb):
        step = -1 if msb >= lsb else 1
        base = odb_escape(name) if escaped else name
        return [(f"{name}[{i}]", f"{base}[{i}]") for i in range(msb, lsb + step, step)]

    def expression(tokens, position):
        """Returns the bits (name, odb name) of one connection, MSB first, and the next position."""
        result = []
        kind, value, escaped = tokens[position]
        if kind == "punct" and value == "{":
            position += 1
            while True:
                part, position = expression(tokens, position)
                result.extend(part)
                kind, value, _ = tokens[position]
                position += 1
                if value == "}":
                    return result, position
        if kind == "const":
            width, number = value
            return [(f"1'b{(number >> i) & 1}", None) for i in range(width - 1, -1, -1)], position + 1
        if kind == "punct" and value == ")":
            return [], position
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            msb = tokens[position + 1][1]
            if tokens[position + 2][1] == ":":
                lsb = tokens[position + 3][1]
                return bits(value, escaped, msb, lsb), position + 5
            return bits(value, escaped, msb, msb), position + 3
        if value in vectors:
            msb, lsb = vectors[value]
            return bits(value, escaped, msb, lsb), position
        return [(value, odb_escape(value) if escaped else value)], position

    for statement in text.split(";"):
        tokens = tokens_of(statement)
        if not tokens:
            continue
        head = tokens[0][1]
        if head in ("module", "endmodule"):
            continue
        elif head in ("input", "output", "inout", "wire"):
            position = 1
            msb = lsb = None
            if tokens[position][1] == "[":
                msb, lsb = tokens[position + 1][1], tokens[position + 3][1]
                position += 5
            names = [t for t in tokens[position:] if t[0] == "name"]
            for _, name, escaped in names:
                if msb is not None:
                    vectors[name] = (msb, lsb)
                    members = bits(name, escaped, msb, lsb)
                else:
                    members = [(name, odb_escape(name) if escaped else name)]
                for bit, odb_name in members:
                    netlist.net(bit, odb_name)
                    if head == "input":
                        netlist.inputs.append(bit)
                    elif head == "output":
                        netlist.outputs.append(bit)
        elif head == "assign":
            raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
        else:
            master = head
            _, name, escaped = tokens[1]
            pins = {}
            position = 2
            if tokens[position][1] != "(":
                raise ValueError(f"{path}: cannot read statement: {statement.strip()[:80]}")
            position += 1
            while position < len(tokens) and tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != ".":
                    raise ValueError(f"{path}: cannot read connection in {name}")
                pin = tokens[position + 1][1]
                position += 3
                connection, position = expression(tokens, position)
                position += 1
                if len(connection) == 1 and not (master in masters and pin in masters[master].buses):
                    pins[pin] = connection[0]
                else:
                    for offset, bit in enumerate(connection):
                        pins[f"{pin}[{len(connection) - 1 - offset}]"] = bit
            resolved = {}
            for pin, (net_name, odb_name) in pins.items():
                resolved[pin] = netlist.net(net_name, odb_name)
            netlist.add_cell(name, odb_escape(name) if escaped else name, master, resolved)
    for constant in ("1'b0", "1'b1"):
        if constant in netlist.net_index:
            netlist.inputs.append(constant)
    return netlist


# placement

def read_def_locations(path):
    locations = {}
    units = 1000.0
    in_components = False
    opener = gzip.open if path.endswith(".gz") else open
    pending = ""
    with opener(path, "rt") as file:
        for line in file:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                locations[words[1].replace("\\", "")] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
    return locations


# simulation

class Model:
    def __init__(self, netlist, masters, held, state_alias=None):
        self.netlist = netlist
        self.masters = masters
        self.held = held
        self.state_alias = state_alias or {}
        netlist.connectivity(masters)
        self.flops = []
        self.macros = []
        self.program = []
        unknown = set()
        comb = []
        for index, cell in enumerate(netlist.cells):
            master = masters.get(cell["master"])
            if master is None:
                if any(net is not None for net in cell["pins"].values()):
                    unknown.add(cell["master"])
                continue
            if master.kind == "flop":
                self.flops.append(index)
            elif master.kind == "macro":
                self.macros.append(index)
            elif master.kind in ("comb", "gate"):
                comb.append(index)
        if unknown:
            raise ValueError(f"no model for {', '.join(sorted(unknown))}")

        # evaluation order of the gates
        waiting = {}
        users = defaultdict(list)
        for index in comb:
            cell = netlist.cells[index]
            master = masters[cell["master"]]
            count = 0
            for pin in master.inputs:
                net = cell["pins"].get(pin)
                source = netlist.driver.get(net) if net is not None else None
                if source and source[0] == "cell" and masters[netlist.cells[source[1]]["master"]].kind in ("comb", "gate"):
                    count += 1
                    users[source[1]].append(index)
            waiting[index] = count
        ready = [index for index, count in waiting.items() if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(comb):
            stuck = [netlist.cells[i]["name"] for i, count in waiting.items() if count > 0][:5]
            raise ValueError(f"combinational loop through {', '.join(stuck)}")
        for index in order:
            cell = netlist.cells[index]
            master = masters[cell["master"]]
            for pin in master.outputs if master.kind == "comb" else ["GCLK"]:
                out = cell["pins"].get(pin)
                if out is None:
                    continue
                names, function = master.programs[pin]
                self.program.append((out, function, [cell["pins"].get(name) for name in names], index))

        self.clock_of = {}
        for index in self.flops + self.macros:
            cell = netlist.cells[index]
            master = masters[cell["master"]]
            clock_pin = "CLK" if master.kind == "flop" else next(iter(master.clocks), "clk")
            self.clock_of[index] = self.trace_clock(cell["pins"].get(clock_pin))

        # random sources by a name common to both netlists, and whether the net is their complement
        self.sources = {}
        for port in netlist.inputs:
            if port not in ("1'b0", "1'b1") and not any(pattern.match(port) for pattern in held):
                self.sources[netlist.net_index[port]] = (("port", port), 0)
        for index in self.flops:
            cell = netlist.cells[index]
            for pin in masters[cell["master"]].outputs:
                if cell["pins"].get(pin) is not None:
                    self.sources[cell["pins"][pin]] = (("state", self.state_name(index)), 0 if pin == "Q" else 1)
        for index in self.macros:
            cell = netlist.cells[index]
            for pin, net in cell["pins"].items():
                if net is not None and pin.split("[")[0] in masters[cell["master"]].outputs:
                    self.sources[net] = (("macro", f"{cell['name']}/{pin}"), 0)

    def trace_clock(self, net):
        """Clock port, inversion count and the gates' enable nets on the way from a clock pin."""
        gates = []
        inversions = 0
        seen = 0
        while net is not None and seen < 200:
            seen += 1
            source = self.netlist.driver.get(net)
            if source is None:
                return (None, inversions, gates)
            if source[0] == "port":
                return (source[1], inversions, gates)
            cell = self.netlist.cells[source[1]]
            master = self.masters[cell["master"]]
            if master.kind == "gate":
                gates.append((cell["pins"].get("ENA"), cell["pins"].get("SE"), source[1]))
                net = cell["pins"].get("CLK")
                continue
            polarity = master.buffer_polarity()
            if polarity is None:
                return (None, inversions, gates)
            inversions += polarity
            net = cell["pins"].get(master.inputs[0])
        return (None, inversions, gates)

    def state_name(self, index):
        name = self.netlist.cells[index]["name"]
        return self.state_alias.get(name, name)

    def source_key(self, net):
        return self.sources.get(net)

    def simulate(self, width, seed, extra=None):
        netlist = self.netlist
        total = width + (extra.count if extra else 0)
        mask = (1 << total) - 1

        def bits(kind, name):
            return source_bits(seed, kind, name, width, extra)

        values = [0] * len(netlist.net_names)
        for port in netlist.inputs:
            net = netlist.net_index[port]
            if port == "1'b1":
                values[net] = mask
            elif port == "1'b0" or any(pattern.match(port) for pattern in self.held):
                values[net] = 0
            else:
                values[net] = bits("port", port)
        states = {}
        for index in self.flops:
            cell = netlist.cells[index]
            master = self.masters[cell["master"]]
            state = bits("state", self.state_name(index))
            states[index] = state
            for pin in master.outputs:
                net = cell["pins"].get(pin)
                if net is not None:
                    values[net] = state if pin == "Q" else ~state & mask
        for index in self.macros:
            cell = netlist.cells[index]
            master = self.masters[cell["master"]]
            for pin, net in cell["pins"].items():
                if net is not None and pin.split("[")[0] in master.outputs:
                    values[net] = bits("macro", f"{cell['name']}/{pin}")
        for out, function, ins, _ in self.program:
            values[out] = function(mask, *[values[net] if net is not None else 0 for net in ins])
        return values, states, mask

    def enable(self, values, mask, gates):
        enable = mask
        for ena, se, _ in gates:
            enable &= (values[ena] if ena is not None else 0) | (values[se] if se is not None else 0)
        return enable

    def flop_next(self, index, values, states, mask):
        """Next state of a register: its data (scan held off) where its clock gates pass, else its state."""
        cell = self.netlist.cells[index]
        pins = cell["pins"]

        def value(pin, default=0):
            net = pins.get(pin)
            return values[net] if net is not None else default

        data = value("D")
        if "SE" in pins:
            scan_enable = value("SE")
            data = (scan_enable & value("SI")) | (~scan_enable & data)
        if "RESETN" in pins:
            data &= value("RESETN", mask)
        if "SETN" in pins:
            data |= ~value("SETN", mask)
        enable = self.enable(values, mask, self.clock_of[index][2])
        return ((enable & data) | (~enable & states[index])) & mask

    def points(self, values, states, mask, outputs_skipped):
        netlist = self.netlist
        result = {}
        for index in self.flops:
            result[("register", self.state_name(index))] = self.flop_next(index, values, states, mask)
        for index in self.macros:
            cell = netlist.cells[index]
            master = self.masters[cell["master"]]
            enable = self.enable(values, mask, self.clock_of[index][2])
            for pin, net in cell["pins"].items():
                base = pin.split("[")[0]
                if net is None or base not in master.inputs or base in master.clocks:
                    continue
                result[("macro", f"{cell['name']}/{pin}")] = values[net] & enable
        for port in netlist.outputs:
            if any(pattern.match(port) for pattern in outputs_skipped):
                continue
            result[("output", port)] = values[netlist.net_index[port]]
        return result


def source_bits(seed, kind, name, width, extra):
    value = patterns(seed, kind, name, width)
    if extra and extra.count:
        fill = random.Random(f"{seed}/extra/{kind}/{name}").getrandbits(extra.count)
        ones, assigned = extra.forced.get((kind, name), (0, 0))
        value |= ((fill & ~assigned) | ones) << width
    return value


def patterns(seed, kind, name, width):
    """Random bits for one source, the same in both netlists. Segments of the width are biased towards
    0 or 1, and in a quarter of the patterns each bus holds a small number, so that wide compares and
    address decodes also switch."""
    generator = random.Random(f"{seed}/{kind}/{name}")
    quarter = width // 4
    uniform = generator.getrandbits(width - 3 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    rare = generator.getrandbits(quarter)
    for _ in range(4):
        rare &= generator.getrandbits(quarter)
    value = uniform | (low << (width - 3 * quarter)) | (high << (width - 2 * quarter)) | (rare << (width - quarter))
    bus = BUS_BIT.match(name)
    if bus:
        stem, bit = bus.group(1), int(bus.group(2))
        shared = random.Random(f"{seed}/bus/{kind}/{stem}")
        small = shared.getrandbits(width) & shared.getrandbits(width)
        value = (value & ~small) | (generator.getrandbits(width) & small if bit < 6 else 0)
    return value


BUS_BIT = re.compile(r"^(.*)\[(\d+)\](?:\$_\w+_)?$")


class Extra:
    def __init__(self):
        self.count = 0
        self.forced = {}

    def add(self, assignment):
        for key, bit in assignment.items():
            ones, assigned = self.forced.get(key, (0, 0))
            self.forced[key] = (ones | (bit << self.count), assigned | (1 << self.count))
        self.count += 1


class Justifier:
    """Finds source values that set a net to a given value, by backtrace from the net to a free
    source and three-valued evaluation of its cone, with backtracking (as in PODEM)."""

    def __init__(self, model):
        self.model = model
        self.netlist = model.netlist
        self.position = {}
        for position, (_, _, _, index) in enumerate(model.program):
            self.position.setdefault(index, position)

    def comb_driver(self, net):
        source = self.netlist.driver.get(net)
        if not source or source[0] != "cell":
            return None
        master = self.model.masters[self.netlist.cells[source[1]]["master"]]
        if master.kind != "comb":
            return None
        return source

    def cone(self, net, limit):
        cells = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.comb_driver(current)
            if source is None:
                continue
            cells[source[1]] = source
            if len(cells) > limit:
                return None
            cell = self.netlist.cells[source[1]]
            stack.extend(net for pin, net in cell["pins"].items()
                         if net is not None and pin in self.model.masters[cell["master"]].inputs)
        return sorted(cells, key=lambda index: self.position.get(index, 0))

    def gate_value(self, cell, pin, known):
        master = self.model.masters[cell["master"]]
        names, table = master.table(pin)
        inputs = [known.get(cell["pins"].get(name), 0 if cell["pins"].get(name) is None else None) for name in names]
        return ternary(table, inputs)

    def evaluate(self, order, assignment):
        known = {}
        for net, value in assignment.items():
            known[net] = value
        for net in self.constants:
            known[net] = self.constants[net]
        for index in order:
            cell = self.netlist.cells[index]
            master = self.model.masters[cell["master"]]
            for pin in master.outputs:
                out = cell["pins"].get(pin)
                if out is not None:
                    known[out] = self.gate_value(cell, pin, known)
        return known

    def justify(self, net, want, generator, budget=400, limit=3000):
        order = self.cone(net, limit)
        if order is None:
            return None
        self.constants = {}
        for index in order:
            cell = self.netlist.cells[index]
            for pin, input_net in cell["pins"].items():
                if input_net is None or self.comb_driver(input_net) is not None:
                    continue
                if self.model.source_key(input_net) is None:
                    source = self.netlist.driver.get(input_net)
                    self.constants[input_net] = 1 if source and source[0] == "port" and source[1] == "1'b1" else 0
        assignment = {}
        decisions = []
        for _ in range(budget):
            known = self.evaluate(order, assignment)
            value = known.get(net)
            if value == want:
                result = {}
                for source_net, bit in assignment.items():
                    key, inverted = self.model.source_key(source_net)
                    result[key] = bit ^ inverted
                return result
            if value is not None:
                while decisions and decisions[-1][1]:
                    source_net, _ = decisions.pop()
                    del assignment[source_net]
                if not decisions:
                    return None
                source_net, _ = decisions.pop()
                assignment[source_net] ^= 1
                decisions.append((source_net, True))
                continue
            current, goal = net, want
            while True:
                source = self.comb_driver(current)
                if source is None:
                    break
                cell = self.netlist.cells[source[1]]
                names, table = self.model.masters[cell["master"]].table(source[2])
                inputs = [known.get(cell["pins"].get(name), 0 if cell["pins"].get(name) is None else None)
                          for name in names]
                choice = backtrace_choice(table, inputs, goal, generator)
                if choice is None:
                    break
                position, bit = choice
                current, goal = cell["pins"][names[position]], bit
            if self.comb_driver(current) is not None or current in assignment or self.model.source_key(current) is None:
                return None
            assignment[current] = goal
            decisions.append((current, False))
        return None


def ternary(table, inputs):
    known_mask = known_value = 0
    for position, value in enumerate(inputs):
        if value is not None:
            known_mask |= 1 << position
            known_value |= value << position
    seen = set()
    for row in range(1 << len(inputs)):
        if row & known_mask == known_value:
            seen.add((table >> row) & 1)
            if len(seen) == 2:
                return None
    return seen.pop()


def backtrace_choice(table, inputs, goal, generator):
    """The unknown input, and its value, that most often gives the goal over the other unknowns."""
    known_mask = known_value = 0
    for position, value in enumerate(inputs):
        if value is not None:
            known_mask |= 1 << position
            known_value |= value << position
    best = None
    for position, value in enumerate(inputs):
        if value is not None:
            continue
        for bit in (0, 1):
            total = hits = 0
            for row in range(1 << len(inputs)):
                if row & known_mask == known_value and (row >> position) & 1 == bit:
                    total += 1
                    hits += ((table >> row) & 1) == goal
            if total:
                score = (hits / total, generator.random())
                if hits and (best is None or score > best[0]):
                    best = (score, position, bit)
    return None if best is None else (best[1], best[2])


def register_pairs(old_model, new_model, ignored):
    """Registers of both netlists by name, with a second try on the name without synthesis's suffix."""
    def names(model):
        return {model.state_name(index): index for index in model.flops}

    old_names, new_names = names(old_model), names(new_model)
    pairs = {name: (old_names[name], new_names[name]) for name in old_names if name in new_names}

    def stem(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    old_rest = defaultdict(list)
    for name in old_names:
        if name not in pairs and name not in ignored:
            old_rest[stem(name)].append(name)
    new_rest = defaultdict(list)
    for name in new_names:
        if name not in pairs:
            new_rest[stem(name)].append(name)
    renamed = {}
    for key, olds in old_rest.items():
        if len(olds) == 1 and len(new_rest.get(key, [])) == 1:
            renamed[olds[0]] = new_rest[key][0]
    old_only = [name for name in old_names if name not in pairs and name not in renamed and name not in ignored]
    new_only = [name for name in new_names if name not in pairs and name not in renamed.values()]
    return pairs, renamed, old_only, new_only


def compare(old_model, new_model, width, seed, outputs_skipped, ignored=(), extra=None):
    old_values, old_states, mask = old_model.simulate(width, seed, extra)
    new_values, new_states, _ = new_model.simulate(width, seed, extra)
    old_points = old_model.points(old_values, old_states, mask, outputs_skipped)
    new_points = new_model.points(new_values, new_states, mask, outputs_skipped)
    pairs, renamed, old_only, new_only = register_pairs(old_model, new_model, set(ignored))
    if renamed:
        raise ValueError(f"registers named differently: {', '.join(list(renamed)[:5])}")
    changed = []
    for key, value in new_points.items():
        if key in old_points and old_points[key] != value:
            changed.append(key)
    missing = [key for key in new_points if key not in old_points and key[0] != "register"]
    missing += [key for key in old_points if key not in new_points and key[0] != "register"]
    return {
        "changed": sorted(changed), "old_only": sorted(old_only), "new_only": sorted(new_only),
        "missing": sorted(missing), "points": len(new_points),
        "old": (old_values, old_states, old_points), "new": (new_values, new_states, new_points), "mask": mask,
    }


# proof of the changed points by a solver: both netlists evaluated with symbols in place of pattern
# bits, each point's two functions handed to z3 as one miter

class Terms:
    """Hash-consed terms of and, or, xor and not over named variables, with constants folded."""

    def __init__(self):
        self.nodes = [("const", 0), ("const", 1)]
        self.index = {}
        self.variables = {}

    def make(self, node):
        found = self.index.get(node)
        if found is None:
            found = len(self.nodes)
            self.nodes.append(node)
            self.index[node] = found
        return found

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.make(("var", key))
        return self.variables[key]

    def negate(self, a):
        if a < 2:
            return 1 - a
        node = self.nodes[a]
        if node[0] == "not":
            return node[1]
        return self.make(("not", a))

    def both(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if self.nodes[a] == ("not", b) or self.nodes[b] == ("not", a):
            return 0
        return self.make(("and", min(a, b), max(a, b)))

    def either(self, a, b):
        return self.negate(self.both(self.negate(a), self.negate(b)))

    def differ(self, a, b):
        if a < 2:
            return self.negate(b) if a else b
        if b < 2:
            return self.negate(a) if b else a
        if a == b:
            return 0
        return self.make(("xor", min(a, b), max(a, b)))


class Symbol:
    """A term that the models' gate programs can evaluate as they evaluate pattern bits."""
    __slots__ = ("terms", "id")

    def __init__(self, terms, term):
        self.terms = terms
        self.id = term

    def lift(self, other):
        if isinstance(other, Symbol):
            return other.id
        return 1 if other else 0

    def __and__(self, other):
        return Symbol(self.terms, self.terms.both(self.id, self.lift(other)))

    def __or__(self, other):
        return Symbol(self.terms, self.terms.either(self.id, self.lift(other)))

    def __xor__(self, other):
        return Symbol(self.terms, self.terms.differ(self.id, self.lift(other)))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __invert__(self):
        return Symbol(self.terms, self.terms.negate(self.id))


def symbolic_points(model, terms, outputs_skipped):
    netlist = model.netlist
    one = Symbol(terms, 1)
    zero = Symbol(terms, 0)
    values = [zero] * len(netlist.net_names)
    for port in netlist.inputs:
        net = netlist.net_index[port]
        if port == "1'b1":
            values[net] = one
        elif port == "1'b0" or any(pattern.match(port) for pattern in model.held):
            values[net] = zero
        else:
            values[net] = Symbol(terms, terms.variable(("port", port)))
    states = {}
    for index in model.flops:
        cell = netlist.cells[index]
        state = Symbol(terms, terms.variable(("state", model.state_name(index))))
        states[index] = state
        for pin in model.masters[cell["master"]].outputs:
            net = cell["pins"].get(pin)
            if net is not None:
                values[net] = state if pin == "Q" else ~state
    for index in model.macros:
        cell = netlist.cells[index]
        for pin, net in cell["pins"].items():
            if net is not None and pin.split("[")[0] in model.masters[cell["master"]].outputs:
                values[net] = Symbol(terms, terms.variable(("macro", f"{cell['name']}/{pin}")))
    for out, function, ins, _ in model.program:
        values[out] = function(one, *[values[net] if net is not None else zero for net in ins])
    return model.points(values, states, one, outputs_skipped)


def run_solver(text, seconds, seed):
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write(text)
        path = handle.name
    command = ["z3", f"-T:{seconds}", "-smt2", path]
    if seed:
        command[1:1] = [f"sat.random_seed={seed}", f"smt.random_seed={seed}", "sat.phase=random", "smt.phase_selection=5"]
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=seconds + 30).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"error {error}"
    finally:
        os.unlink(path)


def prove_points(terms, pairs, seconds, models=1):
    """For each (key, a, b): 'proved', or 'differs' with the solver's values of the variables, or
    'undecided'. The solver's answer alone counts: a time-out or an unread answer is no proof."""
    results = {}
    for key, a, b in pairs:
        if a == b:
            results[key] = ("proved", None)
            continue
        order = []
        seen = set()
        stack = [a, b]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            order.append(node)
            kind = terms.nodes[node][0]
            if kind in ("not", "and", "xor"):
                stack.extend(terms.nodes[node][1:])
        lines = ["(set-logic QF_UF)"]
        names = {}
        variables = []
        for node in sorted(order):
            kind = terms.nodes[node][0]
            if kind == "const":
                names[node] = "true" if terms.nodes[node][1] else "false"
            elif kind == "var":
                names[node] = f"v{node}"
                variables.append(node)
                lines.append(f"(declare-const v{node} Bool)")
            else:
                args = " ".join(names[arg] for arg in terms.nodes[node][1:])
                operator = {"not": "not", "and": "and", "xor": "xor"}[kind]
                names[node] = f"t{node}"
                lines.append(f"(define-fun t{node} () Bool ({operator} {args}))")
        lines.append(f"(assert (not (= {names[a]} {names[b]})))")
        lines.append("(check-sat)")
        if variables:
            lines.append(f"(get-value ({' '.join(names[v] for v in variables)}))")
        text = "\n".join(lines) + "\n"
        answer = run_solver(text, seconds, 0)
        verdict = answer.split("\n", 1)[0].strip()
        if verdict == "unsat":
            results[key] = ("proved", None)
        elif verdict == "sat":
            # further answers from other random seeds of the solver, so that one check rules out more
            assignments = []
            for seed in range(models):
                if seed:
                    answer = run_solver(text, seconds, seed)
                    if answer.split("\n", 1)[0].strip() != "sat":
                        continue
                found = dict(re.findall(r"\((v\d+) (true|false)\)", answer))
                assignment = {terms.nodes[v][1]: 1 if found.get(f"v{v}") == "true" else 0 for v in variables}
                if assignment not in assignments:
                    assignments.append(assignment)
            results[key] = ("differs", assignments)
        else:
            results[key] = ("undecided", verdict or answer[:200])
    return results


def fanin_nets(netlist, masters, starts, depth):
    found = []
    seen = set()
    level = [net for net in starts if net is not None]
    for _ in range(depth + 1):
        following = []
        for net in level:
            if net in seen:
                continue
            seen.add(net)
            found.append(net)
            source = netlist.driver.get(net)
            if not source or source[0] != "cell":
                continue
            cell = netlist.cells[source[1]]
            master = masters[cell["master"]]
            if master.kind == "comb":
                following.extend(cell["pins"][pin] for pin in master.inputs if cell["pins"].get(pin) is not None)
        level = following
    return found


# and-inverter graph of the patch

class Graph:
    def __init__(self):
        self.nodes = [None]
        self.inputs = {}
        self.input_keys = [None]
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = len(self.nodes)
            self.nodes.append(None)
            self.input_keys.append(key)
        return 2 * self.inputs[key]

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
            self.input_keys.append(None)
        return 2 * self.table[key]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def choice(self, select, one, zero):
        return self.disjunction(self.conjunction(select, one), self.conjunction(select ^ 1, zero))

    def build(self, tree, literals):
        kind = tree[0]
        if kind == "var":
            return literals[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], literals) ^ 1
        left, right = self.build(tree[1], literals), self.build(tree[2], literals)
        return {"and": self.conjunction, "or": self.disjunction, "xor": self.exclusive}[kind](left, right)


# mapping onto the spare kinds

def truth_table(tree, order):
    """Truth table of a cell function over its inputs in the given order (bit i of the result is row i)."""
    width = 1 << len(order)
    mask = (1 << width) - 1
    columns = {}
    for position, name in enumerate(order):
        column = 0
        for row in range(width):
            if (row >> position) & 1:
                column |= 1 << row
        columns[name] = column
    code = eval(f"lambda M, {', '.join('v_' + n for n in order)}: ({tree_python(tree)}) & M")
    return code(mask, *[columns[name] for name in order])


def permuted_table(table, count, order, phases):
    """Table over the leaves of a cell whose input i is leaf order[i], inverted where phases[i] is set."""
    result = 0
    for row in range(1 << count):
        cell_row = 0
        for position in range(count):
            bit = ((row >> order[position]) & 1) ^ phases[position]
            cell_row |= bit << position
        if (table >> cell_row) & 1:
            result |= 1 << row
    return result


class Library:
    def __init__(self, masters, kinds):
        self.matches = defaultdict(list)
        self.inverter = None
        for kind in kinds:
            master = masters[kind]
            pin = master.outputs[0]
            order = master.inputs
            table = truth_table(master.trees[pin], order)
            count = len(order)
            if master.buffer_polarity() == 1:
                self.inverter = kind
                continue
            if master.buffer_polarity() == 0:
                continue
            seen = set()
            for permutation in itertools.permutations(range(count)):
                for phases in itertools.product((0, 1), repeat=count):
                    result = permuted_table(table, count, permutation, phases)
                    key = (result, permutation, phases)
                    if key in seen:
                        continue
                    seen.add(key)
                    self.matches[(count, result)].append((kind, permutation, phases))
        self.by_size = defaultdict(dict)
        for (count, result), matches in self.matches.items():
            self.by_size[count][(count, result)] = matches
        if self.inverter is None:
            raise ValueError("the spare modules hold no inverter")


def node_table(graph, node, leaves):
    count = len(leaves)
    width = 1 << count
    mask = (1 << width) - 1
    tables = {}
    for position, leaf in enumerate(leaves):
        column = 0
        for row in range(width):
            if (row >> position) & 1:
                column |= 1 << row
        tables[leaf] = column

    def value(literal):
        index = literal >> 1
        if index == 0:
            result = 0
        elif index in tables:
            result = tables[index]
        else:
            a, b = graph.nodes[index]
            result = value(a) & value(b)
            tables[index] = result
        return result ^ mask if literal & 1 else result

    return value(2 * node)


def shrink(table, leaves):
    count = len(leaves)
    position = 0
    while position < count:
        width = 1 << count
        depends = False
        for row in range(width):
            if not (row >> position) & 1:
                if ((table >> row) & 1) != ((table >> (row | (1 << position))) & 1):
                    depends = True
                    break
        if depends:
            position += 1
            continue
        reduced = 0
        out_row = 0
        for row in range(width):
            if not (row >> position) & 1:
                if (table >> row) & 1:
                    reduced |= 1 << out_row
                out_row += 1
        table = reduced
        leaves = leaves[:position] + leaves[position + 1:]
        count -= 1
    return table, leaves


def partial_table(target, leaves, mask):
    """Truth table of a signature over leaf signatures, with rows never seen as don't cares; None
    where the leaves do not decide the target."""
    count = len(leaves)
    ones = cares = 0
    for row in range(1 << count):
        selected = mask
        for position, leaf in enumerate(leaves):
            selected &= leaf if (row >> position) & 1 else ~leaf
        if not selected:
            continue
        hit = target & selected
        if hit == selected:
            ones |= 1 << row
        elif hit:
            return None
        cares |= 1 << row
    return ones, cares


class Cover:
    """Cheapest cover of the patch outputs by the spare kinds: cuts of the graph matched to the kinds,
    and resubstitution, which builds a node from up to three nets or nodes of equal signature that the
    base or the patch already holds."""

    def __init__(self, graph, library, values, mask, available, limit=4, combine=False):
        self.combine = combine
        self.graph = graph
        self.library = library
        self.values = values
        self.mask = mask
        self.available = available
        self.limit = limit
        self.best = {}
        self.cuts = {}

    def order_from(self, outputs):
        order = []
        seen = set()
        for literal in outputs:
            stack = [(literal >> 1, False)]
            while stack:
                node, done = stack.pop()
                if node == 0 or (node in seen and not done):
                    continue
                if done:
                    order.append(node)
                    continue
                seen.add(node)
                stack.append((node, True))
                fanin = self.graph.nodes[node]
                if fanin is not None:
                    stack.extend((f >> 1, False) for f in fanin)
        return order

    def enumerate_cuts(self, node):
        fanin = self.graph.nodes[node]
        if fanin is None:
            self.cuts[node] = [(node,)]
            return
        merged = {(node,)}
        left = self.cuts.get(fanin[0] >> 1, [()])
        right = self.cuts.get(fanin[1] >> 1, [()])
        for a in left:
            for b in right:
                union = tuple(sorted(set(a) | set(b)))
                if len(union) <= self.limit:
                    merged.add(union)
        self.cuts[node] = sorted(merged, key=len)[:40]

    def leaf_cost(self, leaf, phase):
        return self.best.get((leaf, phase), (float("inf"), None))[0]

    def consider(self, node, leaves, table, cares):
        count = len(leaves)
        full = (1 << (1 << count)) - 1
        for phase in (0, 1):
            wanted = table ^ full if phase else table
            options = []
            if cares == full:
                options = self.library.matches.get((count, wanted), [])
            else:
                for (_, result), matches in self.library.by_size.get(count, {}).items():
                    if (result ^ wanted) & cares == 0:
                        options.extend(matches)
            for kind, permutation, phases in options:
                inputs = [(leaves[permutation[i]], phases[i]) for i in range(count)]
                cost = 1 + sum(self.leaf_cost(*leaf) for leaf in inputs)
                if cost < self.best[(node, phase)][0]:
                    self.best[(node, phase)] = (cost, ("cell", kind, inputs))

    def resubstitute(self, node, divisors):
        mask = self.mask
        value = self.values[node]
        index = {}
        for other in divisors:
            index.setdefault(self.values[other], other)
        for phase in (0, 1):
            target = value ^ mask if phase else value
            twin = index.get(target)
            if twin is not None and twin != node:
                cost = self.leaf_cost(twin, 0)
                if cost < self.best[(node, phase)][0]:
                    self.best[(node, phase)] = (cost, ("alias", twin, 0))
            twin = index.get(target ^ mask)
            if twin is not None and twin != node:
                cost = self.leaf_cost(twin, 1)
                if cost < self.best[(node, phase)][0]:
                    self.best[(node, phase)] = (cost, ("alias", twin, 1))

        # Functions of two or three divisors rest on the patterns alone, and a difference that needs a
        # rare state slips through them, so they are tried only where asked for.
        if not self.combine:
            return
        candidates = set()
        cheap = sorted(divisors, key=lambda d: min(self.leaf_cost(d, 0), self.leaf_cost(d, 1)))
        for target in (value, value ^ mask):
            signed = [(d, self.values[d]) for d in cheap] + [(d, self.values[d] ^ mask) for d in cheap]
            above = [(d, s) for d, s in signed if target & ~s & mask == 0][:60]
            below = [(d, s) for d, s in signed if s and s & ~target & mask == 0][:24]
            for (a, sa), (b, sb) in itertools.combinations(above, 2):
                if a != b and sa & sb == target:
                    candidates.add(tuple(sorted((a, b))))
            for d, s in signed[:len(cheap)]:
                other = index.get(target ^ s)
                if other is not None and other != d:
                    candidates.add(tuple(sorted((d, other))))
            for c, sc in below:
                rest = target & ~sc & mask
                if not rest:
                    continue
                covering = [(d, s) for d, s in signed if d != c and rest & ~s & mask == 0][:40]
                for (a, sa), (b, sb) in itertools.combinations(covering, 2):
                    if a != b and sa & sb & ~target & mask == 0 and (sa & sb) | sc == target:
                        candidates.add(tuple(sorted((a, b, c))))
        for leaves in candidates:
            if node in leaves:
                continue
            found = partial_table(value, [self.values[leaf] for leaf in leaves], mask)
            if found:
                self.consider(node, list(leaves), *found)

    def run(self, outputs, divisor_inputs):
        order = self.order_from(outputs)
        divisors = list(divisor_inputs)
        for node in divisor_inputs:
            for phase in (0, 1):
                self.best[(node, phase)] = (0, ("source",)) if self.available(node, phase) else (float("inf"), None)
            for phase in (0, 1):
                if self.best[(node, 1 - phase)][0] + 1 < self.best[(node, phase)][0]:
                    self.best[(node, phase)] = (self.best[(node, 1 - phase)][0] + 1, ("invert",))
            self.cuts[node] = [(node,)]
        for node in order:
            if node in self.cuts and self.graph.nodes[node] is None:
                continue
            self.enumerate_cuts(node)
            for phase in (0, 1):
                self.best[(node, phase)] = (float("inf"), None)
            if self.graph.nodes[node] is None:
                for phase in (0, 1):
                    if self.available(node, phase):
                        self.best[(node, phase)] = (0, ("source",))
            else:
                for cut in self.cuts[node]:
                    if cut == (node,):
                        continue
                    table = node_table(self.graph, node, cut)
                    table, leaves = shrink(table, list(cut))
                    self.consider(node, leaves, table, (1 << (1 << len(leaves))) - 1)
                self.resubstitute(node, divisors)
            for phase in (0, 1):
                other = self.best[(node, 1 - phase)][0] + 1
                if other < self.best[(node, phase)][0]:
                    self.best[(node, phase)] = (other, ("invert",))
            divisors.append(node)
        return self.best


# spare modules

def read_spares(path):
    modules = {}
    cells = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            modules[words[1]] = {"region": words[2], "at": (float(words[3]), float(words[4]))}
        elif words[0] == "cell":
            cells[words[2]] = {"module": words[1], "master": words[3]}
    if not modules:
        raise ValueError(f"{path}: no spare module")
    return modules, cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# the run

class Mapper:
    def __init__(self, args, masters, started):
        self.args = args
        self.masters = masters
        self.started = started

    def say(self, text):
        print(text, flush=True)

    def run(self):
        args = self.args
        masters = self.masters
        started = time.time()
        self.held = [re.compile(fnmatch_regex(p)) for p in args.hold]
        self.skipped = [re.compile(fnmatch_regex(p)) for p in args.skip_output]

        self.modules, self.spare_cells = read_spares(args.spares)
        self.base = read_verilog(args.base, masters)
        self.new = read_verilog(args.new, masters)
        self.base_model = Model(self.base, masters, self.held)
        self.new_model = Model(self.new, masters, self.held)
        self.locations = read_def_locations(args.base_def)
        self.say(f"read in {time.time() - started:.0f} s: base {len(self.base.cells)} cells, "
                 f"new {len(self.new.cells)} cells, {len(self.modules)} spare modules")
        self.find_free()

        # Random patterns seldom reach a decode such as a write to one register, so nets near the
        # patch that stay at one value get patterns of their own, and the patch is mapped again.
        self.extra = Extra()
        self.tried = set()
        generator = random.Random(args.seed)
        for attempt in range(args.attempts):
            for round_number in range(args.rounds):
                self.plan()
                if round_number == args.rounds - 1:
                    break
                added = self.activate(generator)
                self.say(f"round {round_number + 1}: {added} patterns for nets near the patch that kept one value")
                if not added:
                    break

            # the check draws other patterns; where they part the two netlists, they join the mapping's
            self.assign(self.new_registers)
            edits = self.edits()
            self.check_seed = args.seed + 1 + attempt
            self.verify(edits)
            if not self.check_problems or attempt == args.attempts - 1:
                break
            added = self.proof_added if self.proof else self.counterexamples()
            self.say(f"attempt {attempt + 1}: {added} patterns from the check join the mapping")
        self.report(edits, time.time() - self.started)
        self.write_tcl(edits)

    def counterexamples(self, per_point=8):
        result = self.check
        old_points, new_points = result["old"][2], result["new"][2]
        positions = []
        for problem in self.check_problems:
            if problem in old_points and problem in new_points:
                difference = old_points[problem] ^ new_points[problem]
                found = 0
                while difference and found < per_point:
                    position = (difference & -difference).bit_length() - 1
                    positions.append(position)
                    difference &= difference - 1
                    found += 1
        positions = sorted(set(positions))[:64]
        keys = set()
        for model in (self.base_model, self.new_model):
            keys.update(key for key, _ in model.sources.values())
        values = {key: source_bits(self.check_seed, key[0], key[1], self.args.check_width, self.extra) for key in keys}
        for position in positions:
            self.extra.add({key: (value >> position) & 1 for key, value in values.items()})
        return len(positions)

    def find_free(self):
        base, masters = self.base, self.masters
        tie_nets = set()
        for cell in base.cells:
            if masters.get(cell["master"]) is not None and masters[cell["master"]].constant() is not None:
                tie_nets.update(net for net in cell["pins"].values() if net is not None)
        self.free = {}
        for name, spare in self.spare_cells.items():
            if name not in base.cell_index:
                raise ValueError(f"spare {name} is not in the base netlist")
            cell = base.cells[base.cell_index[name]]
            master = masters[cell["master"]]
            if master.kind == "flop":
                free = cell["pins"].get("D") in tie_nets
            elif master.constant() is not None:
                free = False
            else:
                inputs_tied = all(cell["pins"].get(pin) in tie_nets for pin in master.inputs)
                output = cell["pins"].get(master.outputs[0])
                free = inputs_tied and (output is None or not base.loads.get(output))
            if free:
                self.free[name] = spare
        self.say(f"free spares: {len(self.free)} of {len(self.spare_cells)}")

    def plan(self):
        args, masters = self.args, self.masters
        base, new = self.base, self.new
        base_model, new_model = self.base_model, self.new_model
        result = compare(base_model, new_model, args.width, args.seed, self.skipped,
                         ignored=set(self.spare_cells), extra=self.extra)
        self.result = result
        base_values, base_states, _ = result["old"]
        new_values, new_states, _ = result["new"]
        mask = result["mask"]
        if result["missing"]:
            raise ValueError(f"points in one netlist only: {result['missing'][:5]}")
        if result["old_only"]:
            raise ValueError(f"registers of the base that the new netlist lacks: {result['old_only'][:5]}")
        changed = result["changed"]
        new_registers = result["new_only"]
        self.say(f"compared {result['points']} points with {mask.bit_length()} patterns: {len(changed)} changed, "
                 f"{len(new_registers)} new registers")

        # base nets that a patch may read, by signature
        excluded = set()
        for out, _, _, index in base_model.program:
            if masters[base.cells[index]["master"]].kind == "gate":
                excluded.add(out)
        for port in base.outputs:
            excluded.add(base.net_index[port])
        base_index = {}
        for net, value in enumerate(base_values):
            if net in excluded or value == 0 or value == mask or net not in base.driver:
                continue
            base_index.setdefault(value, []).append(net)
        self.base_index = base_index
        self.base_values = base_values
        self.new_values = new_values
        self.mask = mask

        # targets: the function each changed sink must take, in new-netlist terms
        graph = Graph()
        self.graph = graph
        self.cone_cells = defaultdict(set)
        new_flop_of = {new_model.state_name(i): i for i in new_model.flops}
        base_flop_of = {base_model.state_name(i): i for i in base_model.flops}
        self.new_registers = new_registers
        self.new_register_set = set(new_registers)
        self.memo = {}
        self.target_nets = set()
        targets = []
        for key in changed + [("register", name) for name in new_registers]:
            kind, name = key
            if kind == "register":
                new_index = new_flop_of[name]
                self.target_nets.update(net for pin, net in new.cells[new_index]["pins"].items()
                                        if net is not None and pin != "CLK" and pin not in ("QN", "Q"))
                self.target_nets.update(ena for ena, _, _ in new_model.clock_of[new_index][2] if ena is not None)
                literal = self.register_target(name, new_index, base_flop_of.get(name), new_states, base_states)
                if name in self.new_register_set:
                    targets.append({"key": key, "literal": literal, "sink": ("newreg", name), "label": name})
                else:
                    targets.append({"key": key, "literal": literal, "sink": ("pin", base_flop_of[name], "D"),
                                    "label": name})
            elif kind == "output":
                port_net = new.net_index[name]
                self.target_nets.add(port_net)
                literal = self.literal(port_net, key)
                source = base.driver.get(base.net_index[name])
                if not source or source[0] != "cell":
                    raise ValueError(f"output {name} has no driving cell in the base")
                driver = base.cells[source[1]]
                polarity = masters[driver["master"]].buffer_polarity()
                if polarity is None:
                    raise ValueError(f"output {name} is driven by {driver['master']}, not a buffer")
                pin = masters[driver["master"]].inputs[0]
                targets.append({"key": key, "literal": literal ^ polarity, "sink": ("pin", source[1], pin),
                                "label": name})
            else:
                instance, pin = name.split("/", 1)
                cell = new.cells[new.cell_index[instance]]
                self.target_nets.add(cell["pins"][pin])
                literal = self.literal(cell["pins"][pin], key)
                targets.append({"key": key, "literal": literal, "sink": ("pin", base.cell_index[instance], pin),
                                "label": name})
        self.targets = targets

        # mapping
        spare_kinds = sorted({spare["master"] for spare in self.spare_cells.values()
                              if masters[spare["master"]].kind == "comb"
                              and masters[spare["master"]].constant() is None})
        library = Library(masters, spare_kinds)
        divisors = self.divisor_pool(targets, base_flop_of)
        values = self.graph_values(new_states, new_flop_of)
        best = Cover(graph, library, values, mask, self.available, combine=self.args.combine).run([t["literal"] for t in targets], divisors)
        self.gates = []
        self.gate_of = {}
        for target in targets:
            target["driver"] = self.cover(target["literal"], best, library)
        self.say(f"patch: {len(self.gates)} gates over {len(graph.inputs)} inputs")

    def activate(self, generator):
        used = set()
        for gate in self.gates:
            for driver in gate["inputs"]:
                if driver[0] == "net":
                    used.update(self.base_index.get(driver[1], []))
        for target in self.targets:
            if target["driver"][0] == "net":
                used.update(self.base_index.get(target["driver"][1], []))
            if target["sink"][0] == "pin":
                net = self.base.cells[target["sink"][1]]["pins"].get(target["sink"][2])
                if net is not None:
                    used.add(net)
        return self.justify_rare([("new", self.new_model, self.new_values, self.target_nets),
                                  ("base", self.base_model, self.base_values, used)],
                                 self.mask.bit_length(), generator)

    def justify_rare(self, sides, total, generator, depth=8, limit=200, threshold=8, tries=4):
        """Sets each net in the fan-in of the starts that kept one value in all but a few of the total
        patterns to its rare value, by justification, and adds those patterns."""
        wanted = []
        for side, model, values, starts in sides:
            for net in fanin_nets(model.netlist, self.masters, starts, depth):
                ones = bin(values[net]).count("1")
                rare = 1 if ones < total - ones else 0
                if min(ones, total - ones) < threshold and (side, net, rare) not in self.tried:
                    wanted.append((side, model, net, rare))
        added = 0
        justifiers = {}
        for side, model, net, rare in wanted[:limit]:
            self.tried.add((side, net, rare))
            justifier = justifiers.setdefault(side, Justifier(model))
            for _ in range(tries):
                assignment = justifier.justify(net, rare, generator)
                if assignment is None:
                    break
                self.extra.add(assignment)
                added += 1
        return added

    # cone walk

    def register_target(self, name, new_index, base_index, new_states, base_states):
        new_model, base_model = self.new_model, self.base_model
        new_cell = self.new.cells[new_index]
        key = ("register", name)
        mask = self.mask
        _, _, new_gates = new_model.clock_of[new_index]
        data = self.flop_data(new_cell, key)
        if any(pin in new_cell["pins"] for pin in ("RESETN", "SETN")):
            raise ValueError(f"{name}: a register with an asynchronous set or reset cannot take a spare flop")

        # the base keeps its own clock gates, so the new data must hold wherever they stop the clock
        if base_index is None:
            base_enable = mask
        else:
            base_enable = base_model.enable(self.base_values, mask, base_model.clock_of[base_index][2])
        new_enable = new_model.enable(self.new_values, mask, new_gates)
        data_value = self.flop_data_value(new_cell)
        state_value = new_states[new_index]
        wanted = (new_enable & data_value) | (~new_enable & state_value)
        if ((base_enable & data_value) | (~base_enable & state_value)) & mask == wanted & mask:
            return data
        if (~base_enable & (wanted ^ state_value)) & mask:
            raise ValueError(f"{name}: the base's clock gate stops the register where the change loads it")

        # a gated register on an ungated flop holds its state through a multiplexer
        state = self.graph.input(("state", name))
        enable = 1
        for ena, se, _ in new_gates:
            term = self.literal(ena, key) if ena is not None else 0
            if se is not None and self.new_values[se]:
                term = self.graph.disjunction(term, self.literal(se, key))
            enable = self.graph.conjunction(enable, term)
        return self.graph.choice(enable, data, state)

    def flop_data(self, cell, key):
        pins = cell["pins"]
        data = self.literal(pins["D"], key)
        if "SE" in pins and self.new_values[pins["SE"]]:
            data = self.graph.choice(self.literal(pins["SE"], key), self.literal(pins["SI"], key), data)
        return data

    def flop_data_value(self, cell):
        pins = cell["pins"]
        data = self.new_values[pins["D"]]
        if "SE" in pins:
            enable = self.new_values[pins["SE"]]
            data = (enable & self.new_values[pins["SI"]]) | (~enable & data)
        return data & self.mask

    def literal(self, net, key):
        """Literal of a new-netlist net, cut at nets that the base carries (either phase)."""
        graph = self.graph
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.new_values[current]
            found = self.base_index.get(value) or self.base_index.get(~value & self.mask)
            source = self.new.driver.get(current)
            if found:
                self.memo[current] = self.net_literal(value)
                stack.pop()
                continue
            if source is None:
                self.memo[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                if value not in (0, self.mask):
                    raise ValueError(f"input {source[1]} has no net of equal value in the base")
                self.memo[current] = 1 if value else 0
                stack.pop()
                continue
            cell = self.new.cells[source[1]]
            master = self.masters[cell["master"]]
            if master.kind == "flop":
                name = self.new_model.state_name(source[1])
                if name not in self.new_register_set:
                    raise ValueError(f"register {name} is read but its output has no equal in the base")
                state = graph.input(("state", name))
                self.memo[current] = state ^ (1 if source[2] == "QN" else 0)
                stack.pop()
                continue
            if master.kind != "comb":
                raise ValueError(f"net {self.new.net_names[current]} comes from {cell['master']} with no equal in the base")
            constant = master.constant()
            if constant is not None:
                self.memo[current] = constant
                stack.pop()
                continue
            pending = [cell["pins"][pin] for pin in master.inputs
                       if cell["pins"].get(pin) is not None and cell["pins"][pin] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            literals = {pin: self.memo[cell["pins"][pin]] if cell["pins"].get(pin) is not None else 0
                        for pin in master.inputs}
            self.memo[current] = graph.build(master.graph_tree(source[2]), literals)
            stack.pop()
        result = self.memo[net]
        self.cone_cells[key].update(self.cone_of(net))
        return result

    def net_literal(self, value):
        """Graph input of a base net, keyed by the smaller of its signature and the complement."""
        canonical = min(value, ~value & self.mask)
        return self.graph.input(("net", canonical)) ^ (1 if value != canonical else 0)

    def divisor_pool(self, targets, base_flop_of, depth=4, limit=400):
        """Base nets that resubstitution may read: the fan-in of each sink's present net and of the
        registers beside a new one (same name, other bit), a few levels deep."""
        base = self.base
        starts = []
        for target in targets:
            sink = target["sink"]
            if sink[0] == "pin":
                starts.append(base.cells[sink[1]]["pins"].get(sink[2]))
            else:
                stem = re.sub(r"\[\d+\]", "[]", sink[1])
                for name, index in base_flop_of.items():
                    if re.sub(r"\[\d+\]", "[]", name) == stem:
                        starts.append(base.cells[index]["pins"].get("D"))
        found = fanin_nets(base, self.masters, starts, depth)[:limit]

        # registers of the same block nearby often hold a decode that the change needs
        blocks = {t["label"].split(".")[0] for t in targets if t["key"][0] == "register"}
        anchor = centre([self.location(base.cells[t["sink"][1]]["name"]) for t in targets if t["sink"][0] == "pin"])
        neighbours = []
        for name, index in base_flop_of.items():
            where = self.location(base.cells[index]["name"])
            if name.split(".")[0] in blocks and where and anchor and distance(where, anchor) < self.args.reach:
                neighbours.append(base.cells[index]["pins"].get("D"))
        found += fanin_nets(base, self.masters, neighbours, 1)
        pool = set()
        for net in found:
            value = self.base_values[net]
            if self.base_index.get(value):
                pool.add(self.net_literal(value) >> 1)
        for node, key in enumerate(self.graph.input_keys):
            if key is not None:
                pool.add(node)
        return sorted(pool)

    def graph_values(self, new_states, new_flop_of):
        values = [0] * len(self.graph.nodes)
        for node, fanin in enumerate(self.graph.nodes):
            if node == 0:
                continue
            if fanin is None:
                key = self.graph.input_keys[node]
                values[node] = key[1] if key[0] == "net" else new_states[new_flop_of[key[1]]]
            else:
                a, b = fanin
                left = values[a >> 1] ^ (self.mask if a & 1 else 0)
                right = values[b >> 1] ^ (self.mask if b & 1 else 0)
                values[node] = left & right
        return values

    def cone_of(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = self.new_values[current]
            if self.base_index.get(value) or self.base_index.get(~value & self.mask):
                continue
            source = self.new.driver.get(current)
            if not source or source[0] != "cell":
                continue
            cell = self.new.cells[source[1]]
            master = self.masters[cell["master"]]
            if master.kind != "comb" or master.constant() is not None:
                continue
            found.add(source[1])
            stack.extend(cell["pins"][pin] for pin in master.inputs if cell["pins"].get(pin) is not None)
        return found

    def available(self, node, phase):
        key = self.graph.input_keys[node]
        if key[0] == "state":
            # a register offers its QN, the complement of its state
            return phase == 1
        value = key[1] if phase == 0 else ~key[1] & self.mask
        return bool(self.base_index.get(value))

    # cover

    def cover(self, literal, best, library):
        node, phase = literal >> 1, literal & 1
        if node == 0:
            return ("constant", phase)
        if (node, phase) in self.gate_of:
            return self.gate_of[(node, phase)]
        cost, choice = best[(node, phase)]
        if choice is None:
            raise ValueError("the patch cannot be built from the spare kinds")
        if choice[0] == "alias":
            driver = self.cover(2 * choice[1] + choice[2], best, library)
        elif choice[0] == "source":
            key = self.graph.input_keys[node]
            driver = ("state", key[1]) if key[0] == "state" else ("net", key[1] if phase == 0 else ~key[1] & self.mask)
        elif choice[0] == "invert":
            inner = self.cover(literal ^ 1, best, library)
            driver = self.new_gate(library.inverter, [inner])
        else:
            _, kind, inputs = choice
            drivers = [self.cover(2 * leaf + leaf_phase, best, library) for leaf, leaf_phase in inputs]
            driver = self.new_gate(kind, drivers)
        self.gate_of[(node, phase)] = driver
        return driver

    def new_gate(self, kind, drivers):
        self.gates.append({"kind": kind, "inputs": drivers, "spare": None})
        return ("gate", len(self.gates) - 1)

    # spare assignment

    def location(self, cell_name):
        return self.locations.get(cell_name)

    def driver_location(self, driver):
        if driver[0] == "gate":
            spare = self.gates[driver[1]]["spare"]
            return self.location(spare) if spare else None
        if driver[0] == "state":
            spare = self.flop_spare.get(driver[1])
            return self.location(spare) if spare else None
        if driver[0] == "net":
            net = self.pick_net(driver[1], None)
            source = self.base.driver.get(net)
            if source and source[0] == "cell":
                return self.location(self.base.cells[source[1]]["name"])
        return None

    def sink_location(self, target):
        sink = target["sink"]
        if sink[0] == "newreg":
            return self.location(self.flop_spare[sink[1]])
        return self.location(self.base.cells[sink[1]]["name"])

    def nearest(self, master_kinds, anchor, clock=None):
        best = None
        for name, spare in self.free.items():
            if spare["master"] not in master_kinds or name in self.taken:
                continue
            if clock is not None and self.spare_clock(name) != clock:
                continue
            where = self.location(name) or self.modules[spare["module"]]["at"]
            gap = distance(where, anchor) if anchor else 0.0
            if best is None or gap < best[0] or (gap == best[0] and name < best[1]):
                best = (gap, name)
        return best[1] if best else None

    def spare_clock(self, name):
        index = self.base.cell_index[name]
        port, inversions, gates = self.base_model.clock_of[index]
        return (port, inversions % 2, bool(gates))

    def assign(self, new_registers):
        self.taken = set()
        self.flop_spare = {}
        anchors = [self.location(self.base.cells[t["sink"][1]]["name"]) for t in self.targets if t["sink"][0] == "pin"]
        anchor = centre(anchors)
        flop_kinds = {s["master"] for s in self.spare_cells.values() if self.masters[s["master"]].kind == "flop"}
        new_flop_of = {self.new_model.state_name(i): i for i in self.new_model.flops}
        for name in sorted(new_registers):
            port, inversions, _ = self.new_model.clock_of[new_flop_of[name]]
            spare = self.nearest(flop_kinds, anchor, (port, inversions % 2, False))
            if spare is None:
                raise ValueError(f"no free spare flop on {port} for {name}")
            self.taken.add(spare)
            self.flop_spare[name] = spare

        # gates from the sinks back, each beside its loads and its fixed inputs
        loads = defaultdict(list)
        for target in self.targets:
            if target["driver"][0] == "gate":
                loads[target["driver"][1]].append(("sink", target))
        for index, gate in enumerate(self.gates):
            for driver in gate["inputs"]:
                if driver[0] == "gate":
                    loads[driver[1]].append(("gate", index))
        self.gate_loads = loads
        for index in reversed(range(len(self.gates))):
            gate = self.gates[index]
            points = []
            for kind, what in loads[index]:
                points.append(self.sink_location(what) if kind == "sink" else self.location(self.gates[what]["spare"]))
            points += [self.driver_location(d) for d in gate["inputs"] if d[0] != "gate"]
            spare = self.nearest({gate["kind"]}, centre(points) or anchor)
            if spare is None:
                raise ValueError(f"no free spare {gate['kind']} left")
            self.taken.add(spare)
            gate["spare"] = spare

    def pick_net(self, value, near):
        nets = self.base_index.get(value, [])
        if not nets:
            return None
        if near is None or len(nets) == 1:
            return nets[0]

        def gap(net):
            source = self.base.driver.get(net)
            where = self.location(self.base.cells[source[1]]["name"]) if source and source[0] == "cell" else None
            return distance(where, near) if where else float("inf")
        return min(nets, key=gap)

    # edits

    def edits(self):
        base = self.base
        moves = []
        created = []
        output_net = {}
        for index, gate in enumerate(self.gates):
            cell_index = base.cell_index[gate["spare"]]
            cell = base.cells[cell_index]
            master = self.masters[cell["master"]]
            pin = master.outputs[0]
            current = cell["pins"].get(pin)
            if current is not None:
                output_net[index] = base.net_names[current]
            else:
                name = f"{self.args.net_prefix}{index}"
                while name in base.net_index:
                    name += "_"
                created.append(name)
                output_net[index] = name
                moves.append((cell_index, pin, name))
        self.output_net = output_net

        def net_of(driver, near):
            if driver[0] == "gate":
                return output_net[driver[1]]
            if driver[0] == "state":
                if driver[1] in self.flop_spare:
                    flop = base.cells[base.cell_index[self.flop_spare[driver[1]]]]
                else:
                    flop = base.cells[base.cell_index[self.base_flop_name(driver[1])]]
                net = flop["pins"].get("QN")
                if net is None:
                    raise ValueError(f"flop {flop['name']} has no QN net to read")
                return base.net_names[net]
            if driver[0] == "net":
                return base.net_names[self.pick_net(driver[1], near)]
            if driver[0] == "constant":
                return self.tie_net(driver[1], near)
            raise ValueError(f"unknown driver {driver}")

        for index, gate in enumerate(self.gates):
            cell_index = base.cell_index[gate["spare"]]
            master = self.masters[base.cells[cell_index]["master"]]
            near = self.location(gate["spare"])
            gate["input_nets"] = [net_of(driver, near) for driver in gate["inputs"]]
            for pin, net in zip(master.inputs, gate["input_nets"]):
                moves.append((cell_index, pin, net))
        for target in self.targets:
            sink = target["sink"]
            if sink[0] == "newreg":
                cell_index, pin = base.cell_index[self.flop_spare[sink[1]]], "D"
            else:
                cell_index, pin = sink[1], sink[2]
            near = self.location(base.cells[cell_index]["name"])
            target["net"] = net_of(target["driver"], near)
            moves.append((cell_index, pin, target["net"]))
        return {"moves": moves, "created": created}

    def base_flop_name(self, state):
        for index in self.base_model.flops:
            if self.base_model.state_name(index) == state:
                return self.base.cells[index]["name"]
        raise ValueError(f"register {state} is not in the base")

    def tie_net(self, value, near):
        master_kind = "TIEHI" if value else "TIELO"
        best = None
        for name, spare in self.spare_cells.items():
            if spare["master"].startswith(master_kind):
                cell = self.base.cells[self.base.cell_index[name]]
                pin = self.masters[cell["master"]].outputs[0]
                net = cell["pins"].get(pin)
                where = self.location(name)
                if net is not None and where is not None:
                    gap = distance(where, near) if near else 0
                    if best is None or gap < best[0]:
                        best = (gap, self.base.net_names[net])
        if best is None:
            raise ValueError(f"no {master_kind} net to tie a constant to")
        return best[1]

    def touched(self, edits):
        base = self.base
        nets = set(edits["created"])
        for cell_index, pin, net in edits["moves"]:
            current = base.cells[cell_index]["pins"].get(pin)
            if current is not None and base.net_names[current] != net:
                nets.add(base.net_names[current])
            if current is None or base.net_names[current] != net:
                nets.add(net)
        return nets

    # check of the edited base against the new netlist

    def verify(self, edits):
        base = self.base
        patched = Netlist()
        patched.net_index = dict(base.net_index)
        patched.net_names = list(base.net_names)
        patched.net_odb = list(base.net_odb)
        patched.inputs = list(base.inputs)
        patched.outputs = list(base.outputs)
        patched.cell_index = dict(base.cell_index)
        patched.cells = [dict(cell, pins=dict(cell["pins"])) for cell in base.cells]
        for name in edits["created"]:
            patched.net(name)
        for cell_index, pin, net in edits["moves"]:
            patched.cells[cell_index]["pins"][pin] = patched.net_index[net]
        alias = {spare: name for name, spare in self.flop_spare.items()}
        patched_model = Model(patched, self.masters, self.held, alias)
        new_model = Model(self.new, self.masters, self.held)
        ignored = set(self.spare_cells) - set(alias)
        result = compare(patched_model, new_model, self.args.check_width, self.check_seed, self.skipped, ignored,
                         self.extra)

        # the check does not rest on the mapping's patterns alone: rare nets in the changed cones of
        # both sides get patterns of their own first
        sinks = [patched.net_index[net] for _, _, net in edits["moves"]]
        added = self.justify_rare([("new", new_model, result["new"][0], self.target_nets),
                                   ("patched", patched_model, result["old"][0], sinks)],
                                  result["mask"].bit_length(), random.Random(self.check_seed), depth=12)
        if added:
            result = compare(patched_model, new_model, self.args.check_width, self.check_seed, self.skipped, ignored,
                             self.extra)
        self.check = result
        problems = result["changed"] + result["missing"] + [("register", n) for n in result["old_only"] + result["new_only"]]
        self.say(f"check of the edited base against the new netlist, {result['mask'].bit_length()} patterns: "
                 f"{len(problems)} points differ")
        self.check_problems = problems
        self.proof_added = 0
        self.proof = {}
        if problems:
            return

        # Patterns cannot show a difference that needs a rare state, so the solver proves each changed
        # point. A counterexample joins the mapping's patterns; an undecided point fails the check.
        terms = Terms()
        patched_points = symbolic_points(patched_model, terms, self.skipped)
        new_points = symbolic_points(new_model, terms, self.skipped)
        pairs = [(t["key"], patched_points[t["key"]].id, new_points[t["key"]].id) for t in self.targets]
        self.proof = prove_points(terms, pairs, self.args.proof_seconds, self.args.proof_models)
        for key, (verdict, detail) in sorted(self.proof.items()):
            self.say(f"proof of {key[1]}: {verdict}")
            if verdict == "differs":
                for assignment in detail:
                    self.extra.add(assignment)
                    self.proof_added += 1
        self.check_problems = [key for key, (verdict, _) in self.proof.items() if verdict != "proved"]

    # outputs

    def report(self, edits, seconds):
        result = self.result
        base = self.base
        args = self.args
        lines = []
        lines.append(f"base       {args.base}")
        lines.append(f"base DEF   {args.base_def}")
        lines.append(f"spares     {args.spares}")
        lines.append(f"new        {args.new}")
        lines.append(f"patterns   {args.width} random (seed {args.seed}) and {self.extra.count} found by justification "
                     f"or earlier checks; check {args.check_width} random (seed {self.check_seed}) and the same others")
        lines.append("")
        lines.append(f"Changed points: {len(result['changed'])} of {result['points']}, and "
                     f"{len(result['new_only'])} new registers")
        lines.append("")
        lines.append(f"  {'point':<48} {'kind':<9} {'cone':>5}  sink")
        for target in self.targets:
            kind, name = target["key"]
            label = "new" if name in self.new_register_set else kind
            sink = target["sink"]
            if sink[0] == "newreg":
                where = f"{self.flop_spare[sink[1]]}/D"
            else:
                where = f"{base.cells[sink[1]]['name']}/{sink[2]}"
            lines.append(f"  {name:<48} {label:<9} {len(self.cone_cells[target['key']]):>5}  {where}")
        lines.append("")
        lines.append("Cone is the count of new-netlist cells between the point and the nets that the base already "
                     "carries.")
        lines.append("")

        lines.append(f"Patch: {len(self.gates)} gates, {len(self.flop_spare)} flops")
        lines.append("")
        lines.append(f"  {'gate':<6} {'kind':<20} {'spare':<18} {'module':<10} {'region':<12} {'to loads':>9}  "
                     f"{'output':<12} inputs")
        for index, gate in enumerate(self.gates):
            spare = gate["spare"]
            module = self.spare_cells[spare]["module"]
            region = self.modules[module]["region"]
            here = self.location(spare)
            gaps = []
            for kind, what in self.gate_loads[index]:
                there = self.sink_location(what) if kind == "sink" else self.location(self.gates[what]["spare"])
                if here and there:
                    gaps.append(distance(here, there))
            gap = f"{max(gaps):.1f} um" if gaps else "-"
            names = ", ".join(f"g{d[1]}" if d[0] == "gate" else net
                              for d, net in zip(gate["inputs"], gate["input_nets"]))
            lines.append(f"  g{index:<5} {gate['kind']:<20} {spare:<18} {module:<10} {region:<12} {gap:>9}  "
                         f"{self.output_net[index]:<12} {names}")
        lines.append("")
        if self.flop_spare:
            lines.append(f"  {'register':<40} {'spare flop':<18} {'clock':<9} D")
            new_flop_of = {self.new_model.state_name(i): i for i in self.new_model.flops}
            for name, spare in sorted(self.flop_spare.items()):
                port = self.new_model.clock_of[new_flop_of[name]][0]
                target = next(t for t in self.targets if t["sink"] == ("newreg", name))
                lines.append(f"  {name:<40} {spare:<18} {port:<9} {target['net']}")
            lines.append("")
        kinds = defaultdict(int)
        for gate in self.gates:
            kinds[gate["kind"]] += 1
        for name in self.flop_spare.values():
            kinds[self.spare_cells[name]["master"]] += 1
        lines.append("Spares taken by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
        lines.append("")

        lines.append("Sinks moved")
        lines.append("")
        for target in self.targets:
            sink = target["sink"]
            if sink[0] == "newreg":
                pin = f"{self.flop_spare[sink[1]]}/D"
                before = base.cells[base.cell_index[self.flop_spare[sink[1]]]]["pins"].get("D")
            else:
                pin = f"{base.cells[sink[1]]['name']}/{sink[2]}"
                before = base.cells[sink[1]]["pins"].get(sink[2])
            before = base.net_names[before] if before is not None else "-"
            lines.append(f"  {pin:<48} {before} -> {target['net']}")
        lines.append("")

        nets = sorted(self.touched(edits))
        lines.append(f"Nets touched: {len(nets)} (nets rerouted), {len(edits['created'])} of them new")
        lines.append("")
        for name in nets:
            lines.append(f"  {name}")
        lines.append("")

        lines.append("Free spares left by region")
        lines.append("")
        left = defaultdict(lambda: defaultdict(int))
        for name, spare in self.free.items():
            if name not in self.taken:
                region = self.modules[spare["module"]]["region"]
                left[region][spare["master"].split("_")[0]] += 1
        columns = sorted({kind for counts in left.values() for kind in counts})
        lines.append("  " + f"{'region':<12}" + "".join(f"{c:>9}" for c in columns))
        for region in sorted(left):
            lines.append("  " + f"{region:<12}" + "".join(f"{left[region].get(c, 0):>9}" for c in columns))
        lines.append("")

        status = "PASS" if not self.check_problems else "FAIL"
        lines.append(f"Check: {status}, the edited base against the new netlist with {self.check['mask'].bit_length()} "
                     f"patterns, {self.check['points']} points, {len(self.check_problems)} differ")
        for problem in self.check_problems[:20]:
            lines.append(f"  differs: {problem[0]} {problem[1]}")
        proved = sum(1 for verdict, _ in self.proof.values() if verdict == "proved")
        lines.append(f"Proof: {proved} of {len(self.targets)} changed points proved equal by the solver (z3)")
        for key, (verdict, _) in sorted(self.proof.items()):
            lines.append(f"  {verdict}: {key[0]} {key[1]}")
        lines.append("")
        lines.append(f"run time {seconds:.0f} s")
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
        self.say(f"nets touched: {len(nets)}; report {args.report}")

    def write_tcl(self, edits):
        base = self.base
        lines = [
            f"# connection edits of the metal-only change, by {os.path.basename(sys.argv[0])} from",
            f"# {self.args.base} and {self.args.new}",
            "set block [ord::get_db_block]",
            "",
            "# Spares and their tie nets are dont_touch in the base, which bars connection changes, so the",
            "# flag is lifted for each edit and set back after it.",
            "proc eco_connect {inst_name pin net_name} {",
            "  set block [ord::get_db_block]",
            "  set inst [$block findInst $inst_name]",
            "  set net [$block findNet $net_name]",
            "  if {$inst eq \"NULL\" || $net eq \"NULL\"} {",
            "    error \"eco_connect: no $inst_name or $net_name\"",
            "  }",
            "  set iterm [$inst findITerm $pin]",
            "  set untouch [$inst isDoNotTouch]",
            "  $inst setDoNotTouch 0",
            "  set old [$iterm getNet]",
            "  if {$old ne \"NULL\"} {",
            "    set old_untouch [$old isDoNotTouch]",
            "    $old setDoNotTouch 0",
            "    $iterm disconnect",
            "    $old setDoNotTouch $old_untouch",
            "  }",
            "  set net_untouch [$net isDoNotTouch]",
            "  $net setDoNotTouch 0",
            "  $iterm connect $net",
            "  $net setDoNotTouch $net_untouch",
            "  $inst setDoNotTouch $untouch",
            "}",
            "",
        ]
        if edits["created"]:
            lines.append("# new nets")
            for name in edits["created"]:
                lines.append(f"odb::dbNet_create $block {{{name}}}")
            lines.append("")
        lines.append("# spare inputs and outputs, then the moved sinks")
        net_odb = {name: base.net_odb[index] for name, index in base.net_index.items()}
        for cell_index, pin, net in edits["moves"]:
            cell = base.cells[cell_index]
            lines.append(f"eco_connect {{{cell['odb']}}} {pin} {{{net_odb.get(net, net)}}}")
        lines.append("")
        lines.append("# nets whose pins changed, for the routing that follows")
        touched = " ".join(f"{{{net_odb.get(net, net)}}}" for net in sorted(self.touched(edits)))
        lines.append(f"set ::eco_touched_nets [list {touched}]")
        lines.append(f"puts \"eco: {len(edits['moves'])} pins moved, {len(edits['created'])} nets created, "
                     f"[llength $::eco_touched_nets] nets touched\"")
        os.makedirs(os.path.dirname(os.path.abspath(self.args.tcl)), exist_ok=True)
        with open(self.args.tcl, "w") as file:
            file.write("\n".join(lines) + "\n")


def fnmatch_regex(pattern):
    return "^" + re.escape(pattern).replace(r"\*", ".*") + "$"


def load_masters(liberty_globs):
    paths = sorted({path for pattern in liberty_globs for path in glob.glob(pattern)})
    if not paths:
        raise ValueError(f"no Liberty file matches {' '.join(liberty_globs)}")
    started = time.time()
    masters = {}
    for name, cell in read_liberty(paths).items():
        # latches and cells without pins stay unmodelled; a netlist that uses one is refused
        if cell["pins"]:
            try:
                masters[name] = Master(name, cell)
            except ValueError:
                continue
    print(f"{len(masters)} cells from {len(paths)} Liberty files in {time.time() - started:.0f} s", flush=True)
    return masters


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append",
                        default=None, help="Liberty files (glob), at the slow corner")
    parser.add_argument("--hold", action="append", default=None, help="inputs held at 0 (glob)")
    parser.add_argument("--skip-output", action="append", default=None, help="outputs left uncompared (glob)")
    parser.add_argument("--width", type=int, default=4096, help="patterns in the mapping run")
    parser.add_argument("--check-width", type=int, default=16384, help="patterns in the final check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=4, help="mapping rounds, each with patterns for rare nets")
    parser.add_argument("--attempts", type=int, default=20, help="checks, each with new patterns")
    parser.add_argument("--proof-seconds", type=int, default=120, help="the solver's time for each changed point")
    parser.add_argument("--proof-models", type=int, default=24,
                        help="counterexamples drawn for a point that the solver finds different")
    commands = parser.add_subparsers(dest="command", required=True)

    same = commands.add_parser("compare", help="lists the points at which two netlists differ; fails on any")
    same.add_argument("old")
    same.add_argument("new")
    same.add_argument("--report")
    same.add_argument("--ignore", action="append", default=[],
                      help="registers of the old netlist that the new one lacks on purpose, such as free spares (glob)")
    same.add_argument("--rename", action="append", default=[],
                      help="OLD=NEW: a register of the old netlist that stands for one of the new, such as a taken spare")

    patch = commands.add_parser("map", help="maps the change onto free spares")
    patch.add_argument("--base", required=True, help="the base's final netlist")
    patch.add_argument("--base-def", required=True)
    patch.add_argument("--spares", required=True)
    patch.add_argument("--new", required=True, help="the changed design's synthesized netlist")
    patch.add_argument("--tcl", required=True, help="edit script to write")
    patch.add_argument("--report", required=True, help="plan report to write")
    patch.add_argument("--net-prefix", default="eco_net_")
    patch.add_argument("--combine", action="store_true",
                       help="also build a node from two or three base nets that match it on the patterns alone")
    patch.add_argument("--reach", type=float, default=40.0,
                       help="registers of a changed block within this distance (um) lend their data nets to the patch")
    args = parser.parse_args()
    args.liberty = args.liberty or [f"{lib_dir}/*SS*.lib.gz", f"{lib_dir}/asap7sc7p5t_SEQ_*_SS_*.lib",
                                    f"{lib_dir}/fakeram*.lib"]
    args.hold = args.hold or ["scan_en", "scan_in*"]
    args.skip_output = args.skip_output or ["scan_out*"]

    started = time.time()
    masters = load_masters(args.liberty)
    if args.command == "compare":
        held = [re.compile(fnmatch_regex(p)) for p in args.hold]
        skipped = [re.compile(fnmatch_regex(p)) for p in args.skip_output]
        alias = dict(item.split("=", 1) for item in args.rename)
        old = Model(read_verilog(args.old, masters), masters, held, alias)
        new = Model(read_verilog(args.new, masters), masters, held)
        ignored_patterns = [re.compile(fnmatch_regex(p)) for p in args.ignore]
        ignored = {old.state_name(i) for i in old.flops
                   if any(p.match(old.state_name(i)) for p in ignored_patterns)}
        result = compare(old, new, args.width, args.seed, skipped, ignored)
        lines = [f"compared {args.old} with {args.new}: {result['points']} points, {args.width} patterns, "
                 f"seed {args.seed}",
                 f"changed points: {len(result['changed'])}",
                 f"registers only in {args.old}: {len(result['old_only'])}",
                 f"registers only in {args.new}: {len(result['new_only'])}",
                 f"points in one netlist only: {len(result['missing'])}"]
        for kind, name in result["changed"]:
            lines.append(f"  changed {kind} {name}")
        lines += [f"  only old {name}" for name in result["old_only"]]
        lines += [f"  only new {name}" for name in result["new_only"]]
        lines += [f"  missing {kind} {name}" for kind, name in result["missing"]]
        bad = result["changed"] or result["old_only"] or result["new_only"] or result["missing"]
        lines.append(f"{'FAIL' if bad else 'PASS'} in {time.time() - started:.0f} s")
        text = "\n".join(lines)
        print(text)
        if args.report:
            with open(args.report, "w") as file:
                file.write(text + "\n")
        return 1 if bad else 0

    mapper = Mapper(args, masters, started)
    mapper.run()
    return 1 if mapper.check_problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        sys.exit(f"eco_map: {error}")
