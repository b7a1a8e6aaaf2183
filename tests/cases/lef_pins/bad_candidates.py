#!/usr/bin/env python3
"""Writes an abstract that fits the smaller die, and faulty copies of it, from a released LEF."""

import re
import sys
from pathlib import Path

# 0.94 on each side leaves 88% of the area, inside the 90% limit with room to spare
SCALE = 0.94
OVER_AREA_UM2 = 37600.0
GRID = 0.001
RECT = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)$")
SIZE = re.compile(r"^(\s*SIZE\s+)([\d.]+)\s+BY\s+([\d.]+)(\s*;.*)$")


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read(path):
    lines = Path(path).read_text().split("\n")
    size = None
    rects = {}
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        match = SIZE.match(line)
        if match:
            size = (float(match.group(2)), float(match.group(3)))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            pin = "OBS"
        elif words[:1] == ["LAYER"]:
            layer = (index, words[1])
        elif RECT.match(line):
            rects.setdefault(pin, []).append((index, layer))
    if size is None or not rects:
        sys.exit(f"bad_candidates: no SIZE or no shapes in {path}")
    return lines, size, rects


def coordinates(line):
    match = RECT.match(line)
    return [float(match.group(number)) for number in range(2, 6)]


def with_coordinates(line, values):
    match = RECT.match(line)
    return match.group(1) + " ".join(fmt(value) for value in values) + match.group(6)


def span(low, high, old, new):
    # shapes on an edge follow it, others keep their size about a scaled centre
    touches_low = abs(low) < GRID
    touches_high = abs(high - old) < GRID
    if touches_low and touches_high:
        return 0.0, new
    if touches_low:
        return 0.0, snap(high - low)
    if touches_high:
        return snap(new - (high - low)), new
    centre = snap((low + high) / 2 * new / old)
    return snap(centre - (high - low) / 2), snap(centre + (high - low) / 2)


def resize(lines, size, rects, width, height):
    lines = list(lines)
    for shapes in rects.values():
        for index, _ in shapes:
            x0, y0, x1, y1 = coordinates(lines[index])
            x0, x1 = span(x0, x1, size[0], width)
            y0, y1 = span(y0, y1, size[1], height)
            lines[index] = with_coordinates(lines[index], (x0, y0, x1, y1))
    for index, line in enumerate(lines):
        match = SIZE.match(line)
        if match:
            lines[index] = f"{match.group(1)}{fmt(width)} BY {fmt(height)}{match.group(4)}"
    return lines


def only_shape(rects, pin):
    shapes = rects.get(pin, [])
    if len(shapes) != 1:
        sys.exit(f"bad_candidates: pin {pin} has {len(shapes)} shapes, one expected")
    return shapes[0]


def write(folder, name, lines, note):
    (folder / name).write_text("\n".join(lines))
    print(f"bad_candidates: {name}: {note}")


def main():
    source, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    lines, size, rects = read(source)

    width, height = snap(size[0] * SCALE), snap(size[1] * SCALE)
    compact = resize(lines, size, rects, width, height)
    write(folder, "compact.lef", compact, f"outline {fmt(width)} by {fmt(height)} um, {width * height:.1f} um2")

    swapped = list(compact)
    valid, _ = only_shape(rects, "res_valid")
    ready, _ = only_shape(rects, "res_ready")
    valid_x = coordinates(compact[valid])
    ready_x = coordinates(compact[ready])
    swapped[valid] = with_coordinates(compact[valid], (ready_x[0], valid_x[1], ready_x[2], valid_x[3]))
    swapped[ready] = with_coordinates(compact[ready], (valid_x[0], ready_x[1], valid_x[2], ready_x[3]))
    write(folder, "north_swap.lef", swapped, "res_valid and res_ready swapped on the north edge")

    # irq keeps its 0.024 by 0.084 um shape and lands in the widest gap between east pins
    moved = list(compact)
    irq, _ = only_shape(rects, "irq")
    east = sorted((coordinates(compact[index])[1], coordinates(compact[index])[3])
                  for pin, shapes in rects.items() if pin not in ("OBS", "VDD", "VSS")
                  for index, _ in shapes if abs(coordinates(compact[index])[2] - width) < GRID)
    gaps = [(following[0] - current[1], current[1], following[0]) for current, following in zip(east, east[1:])]
    _, low, high = max(gaps)
    x0, y0, x1, y1 = coordinates(compact[irq])
    centre = snap((low + high) / 2)
    moved[irq] = with_coordinates(compact[irq], (width - (x1 - x0), snap(centre - (y1 - y0) / 2),
                                                 width, snap(centre + (y1 - y0) / 2)))
    write(folder, "north_to_east.lef", moved, f"irq moved to the east edge at y = {fmt(centre)} um")

    relayered = list(compact)
    _, (layer_index, layer) = only_shape(rects, "ahb_hreadyout")
    relayered[layer_index] = compact[layer_index].replace(f"LAYER {layer}", "LAYER M7")
    write(folder, "layer.lef", relayered, f"ahb_hreadyout moved from {layer} to M7")

    wide = snap(OVER_AREA_UM2 / height)
    stretched = resize(compact, (width, height), rects, wide, height)
    write(folder, "over_area.lef", stretched, f"outline {fmt(wide)} by {fmt(height)} um, {wide * height:.1f} um2")

    # files that the check cannot read in full
    write(folder, "truncated.lef", compact[:only_shape(rects, "irq")[0] + 1], "cut off inside pin irq")
    write(folder, "no_size.lef", [line for line in compact if not SIZE.match(line)], "SIZE removed")
    pinless = []
    inside = None
    for line in compact:
        words = line.split()
        if words[:1] == ["PIN"]:
            inside = words[1]
        if inside is None:
            pinless.append(line)
        if words == ["END", inside]:
            inside = None
    write(folder, "no_pins.lef", pinless, "every PIN removed")


if __name__ == "__main__":
    main()
