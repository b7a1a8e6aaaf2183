#!/usr/bin/env python3
"""Writes the base DEF of a metal-only ECO with the touched nets' entries replaced.

Usage: def_splice.py BASE_DEF PATCHED_DEF ROUTED_DEF PLAN OUT_DEF

A touched net takes its connections from the patched DEF, its new wiring from the routed scratch
DEF (its own entry and those of its parts), and its wiring on the held layers, with the patches on
the pads of the kept cuts, unchanged from the base DEF. Every other byte of the base DEF is copied.
"""

import sys

ROUTED = "      + ROUTED "
NEW = "      NEW "


def key(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path, encoding="latin-1", newline="") as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            nets[name] = []
        elif name is None:
            raise SystemExit(f"def_splice: {path}: text before the first net")
        nets[name].append(line)
    return lines, start, end, nets


def split_entry(name, lines):
    """Connection lines, with the closing semicolon taken off, and wiring statements of one net."""
    header = []
    statements = []
    for line in lines:
        if line.startswith((ROUTED, NEW)):
            body = line[len(ROUTED):] if line.startswith(ROUTED) else line[len(NEW):]
            statements.append(body.strip().rstrip(";").rstrip())
        elif statements:
            raise SystemExit(f"def_splice: net {name}: text after its wiring")
        elif "+ ROUTED" in line:
            raise SystemExit(f"def_splice: net {name}: wiring on a line of its connections")
        else:
            header.append(line)
    if not statements:
        last = header[-1].rstrip("\r\n").rstrip()
        if not last.endswith(";"):
            raise SystemExit(f"def_splice: net {name}: no closing semicolon")
        header[-1] = last[:-1].rstrip() + "\n"
    return header, statements


def entry(header, statements):
    lines = list(header)
    if not statements:
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        return lines
    for index, statement in enumerate(statements):
        start = ROUTED if index == 0 else NEW
        end = " ;\n" if index == len(statements) - 1 else "\n"
        lines.append(start + statement + end)
    return lines


def parse(statement):
    """Layer, points with '*' filled in, and what follows them (a via, RECT or None)."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    tail = None
    index = 1
    while index < len(tokens):
        if tokens[index] == "(" and tail is None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                return layer, points, "EXT"
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        else:
            if tail is None:
                tail = tokens[index]
            index += 1
    return layer, points, tail


def rect_offsets(statement):
    return [int(value) for value in statement.split("RECT")[1].replace("(", " ").replace(")", " ").split()]


def segment(layer, start, end):
    if start[0] == end[0]:
        return f"{layer} ( {start[0]} {start[1]} ) ( * {end[1]} )"
    return f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} * )"


class Top:
    """The top routing layer and the vias that land on it."""

    def __init__(self, name, width, vias):
        self.name = name
        self.half_width = width // 2
        self.vias = vias

    def wire(self, statement):
        layer, points, tail = parse(statement)
        return layer == self.name and tail is None and len(points) == 2

    def via(self, statement):
        _, points, tail = parse(statement)
        return len(points) == 1 and tail in self.vias

    def metal(self, statement):
        """The rectangle that a statement draws on the top layer, or None."""
        layer, points, tail = parse(statement)
        if self.wire(statement):
            (ax, ay), (bx, by) = points
            half = self.half_width
            return (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
        if self.via(statement):
            x, y = points[0]
            x1, y1, x2, y2 = self.vias[tail]
            return (x + x1, y + y1, x + x2, y + y2)
        if layer == self.name and tail == "RECT" and len(points) == 1:
            x, y = points[0]
            x1, y1, x2, y2 = rect_offsets(statement)
            return (x + x1, y + y1, x + x2, y + y2)
        return None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def covered(rect, others):
    """True if the rectangles in others, taken in line with rect, cover it."""
    for axis in (0, 1):
        across = 1 - axis
        spans = sorted((other[axis], other[axis + 2]) for other in others
                       if other[across] <= rect[across] and other[across + 2] >= rect[across + 2])
        reach = rect[axis]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach >= rect[axis + 2]:
            return True
    return False


def join_port(statements, top, port, patches):
    """Makes the cut of a kept port a node of the new wiring.

    The router reaches the port anywhere on its pad, while the wiring check joins wires only at
    their ends and at vias. The nearest point of the new wiring on the pad becomes a node, by
    splitting the wire there, a wire from the cut to that point is added, and wire ends left loose
    on the pad are taken off where other metal of the net covers them. No shape changes."""
    x, y, *pad = port
    pad = tuple(pad)
    own = [pad] + [patch for patch in patches if patch[0] <= pad[2] and patch[2] >= pad[0]
                   and patch[1] <= pad[3] and patch[3] >= pad[1]]
    area = (min(box[0] for box in own), min(box[1] for box in own),
            max(box[2] for box in own), max(box[3] for box in own))

    best = None
    for index, statement in enumerate(statements):
        if top.wire(statement):
            (ax, ay), (bx, by) = parse(statement)[1]
            point = (min(max(x, min(ax, bx)), max(ax, bx)), min(max(y, min(ay, by)), max(ay, by)))
            split = point not in ((ax, ay), (bx, by))
        elif top.via(statement):
            point = parse(statement)[1][0]
            split = False
        else:
            continue
        if not inside(point, area):
            continue
        distance = abs(point[0] - x) + abs(point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, index, point, split)
    if best is None:
        return False
    distance, index, point, split = best
    if point[0] != x and point[1] != y:
        return False
    if split:
        _, (start, end), _ = parse(statements[index])
        statements[index:index + 1] = [segment(top.name, start, point), segment(top.name, point, end)]
    if distance:
        statements.append(segment(top.name, (x, y), point))

    while True:
        ends = {(x, y): 1}
        for statement in statements:
            if top.wire(statement) or top.via(statement):
                for node in parse(statement)[1]:
                    ends[node] = ends.get(node, 0) + 1
        loose = None
        for index, statement in enumerate(statements):
            if not top.wire(statement):
                continue
            nodes = parse(statement)[1]
            rect = top.metal(statement)
            if not any(ends[node] == 1 for node in nodes) or not (rect[0] <= area[2] and rect[2] >= area[0]
                                                                  and rect[1] <= area[3] and rect[3] >= area[1]):
                continue
            others = own + [top.metal(other) for number, other in enumerate(statements)
                            if number != index and top.metal(other)]
            if covered(rect, others):
                loose = index
                break
        if loose is None:
            return True
        for node in parse(statements.pop(loose))[1]:
            if ends[node] > 1:
                continue
            for index, statement in enumerate(statements):
                layer, anchor, tail = parse(statement)
                if layer == top.name and tail == "RECT" and anchor == [node]:
                    x1, y1, x2, y2 = rect_offsets(statement)
                    dx, dy = node[0] - x, node[1] - y
                    statements[index] = f"{top.name} ( {x} {y} ) RECT ( {x1 + dx} {y1 + dy} {x2 + dx} {y2 + dy} )"


def held(statement, layers, vias):
    """True for wiring on a held layer or a cut up from the top routing layer."""
    layer, points, tail = parse(statement)
    if layer in layers:
        return True
    if tail in vias:
        if len(points) != 1:
            raise SystemExit(f"def_splice: a held cut inside a longer wiring statement: {statement}")
        return True
    return False


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    base_path, patched_path, routed_path, plan_path, out_path = sys.argv[1:]

    touched = []
    removed = set()
    parts = {}
    layers = set()
    vias = set()
    top_vias = {}
    ports = {}
    patches = {}
    stubs = {}
    with open(plan_path, encoding="latin-1") as plan:
        for line in plan:
            kind, *words = line.split()
            numbers = tuple(int(word) for word in words[1:] if word.lstrip("-").isdigit())
            if kind == "top_layer":
                top_name, top_width = words[0], int(words[1])
            elif kind == "touched":
                touched.append(key(words[0]))
            elif kind == "removed":
                removed.add(key(words[0]))
            elif kind == "part":
                parts.setdefault(key(words[1]), []).append(key(words[0]))
            elif kind == "port":
                ports.setdefault(key(words[0]), []).append(numbers)
            elif kind == "patch":
                patches.setdefault(key(words[0]), []).append(numbers)
            elif kind == "stub":
                stubs.setdefault(key(words[0]), []).append(numbers)
            elif kind == "held_layer":
                layers.add(words[0])
            elif kind == "held_via":
                vias.add(words[0])
            elif kind == "top_via":
                top_vias[words[0]] = numbers
            else:
                raise SystemExit(f"def_splice: unknown plan line: {line.strip()}")
    top = Top(top_name, top_width, top_vias)

    base_lines, start, end, base_nets = read_def(base_path)
    _, _, _, patched_nets = read_def(patched_path)
    _, _, _, routed_nets = read_def(routed_path)
    base_names = {key(name): name for name in base_nets}
    patched_names = {key(name): name for name in patched_nets}
    routed_names = {key(name): name for name in routed_nets}

    expected = set(touched) | {part for names in parts.values() for part in names}
    for name, lines in routed_nets.items():
        if key(name) not in expected and split_entry(name, lines)[1]:
            raise SystemExit(f"def_splice: the router wired the held net {name}")

    new_entries = {}
    unjoined = []
    for net in touched:
        if net not in patched_names:
            raise SystemExit(f"def_splice: touched net {net} is missing from the patched DEF")
        header, _ = split_entry(net, patched_nets[patched_names[net]])
        statements = []
        for part in parts.get(net, [net]):
            if part not in routed_names:
                raise SystemExit(f"def_splice: net {part} is missing from the routed DEF")
            _, routed = split_entry(part, routed_nets[routed_names[part]])
            wrong = [statement for statement in routed if held(statement, layers, vias)]
            if wrong:
                raise SystemExit(f"def_splice: net {part} was routed on a held layer: {wrong[0]}")
            statements.extend(routed)
        for port in ports.get(net, []):
            if not join_port(statements, top, port, patches.get(net, [])):
                unjoined.append(f"{net} at {port[0]} {port[1]}")
        for x, y, end_x, end_y in stubs.get(net, []):
            statements.append(segment(top.name, (x, y), (end_x, end_y)))
        if net in base_names:
            kept_patches = set(patches.get(net, []))
            for statement in split_entry(net, base_nets[base_names[net]])[1]:
                if held(statement, layers, vias) or (parse(statement)[2] == "RECT" and top.metal(statement) in kept_patches):
                    statements.append(statement)
        new_entries[net] = entry(header, statements)

    for net in removed:
        if net in base_names:
            kept = [statement for statement in split_entry(net, base_nets[base_names[net]])[1]
                    if held(statement, layers, vias)]
            if kept:
                raise SystemExit(f"def_splice: removed net {net} has wiring on a held layer: {kept[0]}")

    body = []
    count = 0
    for name, lines in base_nets.items():
        if key(name) in removed:
            continue
        body.extend(new_entries.get(key(name), lines))
        count += 1
    for name in patched_nets:
        if key(name) in new_entries and key(name) not in base_names:
            body.extend(new_entries[key(name)])
            count += 1

    nets_line = base_lines[start]
    newline = nets_line[len(nets_line.rstrip("\r\n")):]
    with open(out_path, "w", encoding="latin-1", newline="") as out:
        out.writelines(base_lines[:start])
        out.write(f"NETS {count} ;{newline}")
        out.writelines(body)
        out.writelines(base_lines[end:])

    print(f"def_splice: {len(touched)} nets written, {len(removed)} removed, "
          f"{sum(map(len, ports.values()))} ports joined, {sum(map(len, stubs.values()))} stub wires")
    for port in unjoined:
        print(f"def_splice: the new wiring does not reach the port of {port}")


if __name__ == "__main__":
    main()
