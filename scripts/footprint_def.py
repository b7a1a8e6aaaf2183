"""Writes the footprint of a released abstract as a DEF: the die and every pin, nothing placed or routed."""

import re
import sys

lef_path, design, out_path = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(lef_path).read()
dbu = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())


def units(value):
    return int(round(float(value) * dbu))


pins = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    use = re.search(r"USE (\w+)", body).group(1)
    shapes = []
    layer = None
    for line in body.splitlines():
        if m := re.match(r"\s*LAYER (\S+) ;", line):
            layer = m.group(1)
        elif m := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            shapes.append((layer, *(units(v) for v in m.groups())))
    if not shapes:
        sys.exit(f"footprint: pin {name} has no shape in {lef_path}")
    pins.append((name, direction, use, shapes))

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
         f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( 0 0 ) ( {units(width)} {units(height)} ) ;",
         f"PINS {len(pins)} ;"]
for name, direction, use, shapes in pins:
    special = " + SPECIAL" if use in ("POWER", "GROUND") else ""
    entry = f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}"
    for layer, x1, y1, x2, y2 in shapes:
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        entry += f"\n      + PORT\n        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )\n        + PLACED ( {x} {y} ) N"
    lines.append(entry + " ;")
lines += ["END PINS", "END DESIGN"]
open(out_path, "w").write("\n".join(lines) + "\n")
print(f"footprint: {len(pins)} pins, die {width} x {height} um, from {lef_path}")
