"""Distance from every placed logic cell of a layout to the nearest spare module, and the spread
of each module's cells about its centre."""

import argparse
import glob
import gzip
import math
import re
import sys


def cell_sizes(lef_dir):
    sizes = {}
    for name in glob.glob(f"{lef_dir}/*.lef"):
        macro = None
        core = False
        for line in open(name):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                core = words[1] == "CORE" and words[2] in (";", "TIEHIGH", "TIELOW")
            elif words[:1] == ["SIZE"] and macro and core:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    text = gzip.open(def_file, "rt").read() if def_file.endswith(".gz") else open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
    for match in pattern.finditer(section):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            yield name.replace("\\", ""), master, float(place.group(2)) / units, float(place.group(3)) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--drop-region", default="", help="leaves out the modules of one region (the bad case)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    region_of = {}
    module_of = {}
    for line in open(args.spares):
        words = line.split()
        if words and words[0] == "module":
            region_of[words[1]] = words[2]
        elif words and words[0] == "cell":
            module_of[words[2]] = words[1]
    if not region_of:
        sys.exit(f"spare_reach: no module in {args.spares}")

    members = {}
    logic = []
    for name, master, x, y in components(args.def_file):
        if master not in sizes:
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        if name in module_of:
            members.setdefault(module_of[name], []).append(centre)
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            logic.append((name, centre))
    missing = sorted(set(region_of) - set(members))
    if missing:
        sys.exit(f"spare_reach: modules without placed cells in the layout: {' '.join(missing)}")

    centres = {}
    spread = {}
    for module, points in members.items():
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        centres[module] = (cx, cy)
        spread[module] = max(math.hypot(p[0] - cx, p[1] - cy) for p in points)
    used = {module: centre for module, centre in centres.items() if region_of[module] != args.drop_region}

    # a coarse grid of the modules keeps the search short
    step = 10.0
    grid = {}
    for module, (cx, cy) in used.items():
        grid.setdefault((int(cx // step), int(cy // step)), []).append(module)
    worst = []
    for name, (x, y) in logic:
        best = None
        ring = 0
        while best is None or ring * step < best[0] + step:
            for gx in range(int(x // step) - ring, int(x // step) + ring + 1):
                for gy in range(int(y // step) - ring, int(y // step) + ring + 1):
                    if max(abs(gx - int(x // step)), abs(gy - int(y // step))) != ring:
                        continue
                    for module in grid.get((gx, gy), []):
                        distance = math.hypot(x - used[module][0], y - used[module][1])
                        if best is None or distance < best[0]:
                            best = (distance, module)
            ring += 1
            if ring > 100:
                break
        worst.append((best[0], name, best[1], x, y))
    worst.sort(reverse=True)

    by_region = {}
    for module, region in region_of.items():
        by_region.setdefault(region, []).append(module)
    failed = [entry for entry in worst if entry[0] > args.limit]
    spare_cells = sum(len(points) for points in members.values())
    with open(args.report, "w") as out:
        out.write(f"spare modules: {len(used)} of {len(region_of)} measured, {spare_cells} cells, "
                  f"{100.0 * spare_cells / (len(logic) + spare_cells):.2f}% of {len(logic) + spare_cells} placed logic cells\n")
        if args.drop_region:
            out.write(f"left out: the modules of region {args.drop_region}\n")
        for region in sorted(by_region):
            out.write(f"  {region:10s} {len(by_region[region]):3d} modules\n")
        out.write(f"farthest module cell from its centre: {max(spread.values()):.1f} um "
                  f"({max(spread, key=spread.get)})\n")
        out.write(f"farthest logic cell from a module: {worst[0][0]:.1f} um (limit {args.limit:.1f})\n")
        for distance, name, module, x, y in worst[:10]:
            out.write(f"  {distance:6.1f} um  {name} at ({x:.1f}, {y:.1f}) from {module}\n")
        out.write(f"cells beyond the limit: {len(failed)}\n")
    print(open(args.report).read(), end="")
    if failed:
        print(f"FAIL spare reach: {len(failed)} logic cells lie farther than {args.limit} um from a module")
        sys.exit(1)
    print(f"PASS spare reach: every logic cell lies within {args.limit} um of a module")


main()
