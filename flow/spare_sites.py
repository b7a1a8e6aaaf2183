"""Chooses the centres of the spare modules: a greedy cover of the placed logic, with the widest
reach that still gives the planned number of modules."""

import sys

import numpy


def read_boxes(lines, kind):
    return [tuple(float(v) for v in line.split()[1:5]) for line in lines if line.split()[0] == kind]


def cover(bins, weights, candidates, reach, seeds):
    near = ((bins[:, None, 0] - candidates[None, :, 0]) ** 2 + (bins[:, None, 1] - candidates[None, :, 1]) ** 2) <= reach ** 2
    open_bins = numpy.ones(len(bins), dtype=bool)
    chosen = []
    for index in seeds:
        chosen.append(index)
        open_bins &= ~near[:, index]
    while open_bins.any():
        gain = (near[open_bins] * weights[open_bins, None]).sum(axis=0)
        best = int(numpy.argmax(gain))
        if gain[best] == 0:
            raise SystemExit(f"spare_sites: {weights[open_bins].sum()} cells have no candidate within {reach} um")
        chosen.append(best)
        open_bins &= ~near[:, best]
    return chosen


def main():
    layout_file, count, pitch, slack, out_file = sys.argv[1], int(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    lines = [line for line in open(layout_file) if line.strip()]
    core = read_boxes(lines, "core")[0]
    macros = read_boxes(lines, "macro")
    cells = numpy.array([[float(v) for v in line.split()[1:3]] for line in lines if line.split()[0] == "cell"])

    # Cells that the first placement leaves over a macro or a channel are legalized out of it later,
    # beside it, so they are left out of the cover.
    inside = numpy.zeros(len(cells), dtype=bool)
    for x1, y1, x2, y2 in macros:
        inside |= (cells[:, 0] > x1) & (cells[:, 0] < x2) & (cells[:, 1] > y1) & (cells[:, 1] < y2)
    cells = cells[~inside]

    # cells counted in bins of one micron, whose centre lies within 0.71 um of each cell in it
    keys, weights = numpy.unique(numpy.floor(cells).astype(int), axis=0, return_counts=True)
    bins = keys + 0.5

    # candidate centres on a grid, off the macros and their channels' edges
    xs = numpy.arange(core[0] + pitch / 2, core[2], pitch)
    ys = numpy.arange(core[1] + pitch / 2, core[3], pitch)
    grid = numpy.array([[x, y] for y in ys for x in xs])
    free = numpy.ones(len(grid), dtype=bool)
    for x1, y1, x2, y2 in macros:
        free &= ~((grid[:, 0] > x1 - 2.0) & (grid[:, 0] < x2 + 2.0) & (grid[:, 1] > y1 - 1.0) & (grid[:, 1] < y2 + 1.0))
    free &= (grid[:, 0] > core[0] + 3.0) & (grid[:, 0] < core[2] - 3.0) & (grid[:, 1] > core[1] + 1.5) & (grid[:, 1] < core[3] - 1.5)
    candidates = grid[free]

    # named blocks get a module at their centre whatever the cover says, at the nearest candidate
    labels = {}
    seeds = []
    for line in lines:
        words = line.split()
        if words[0] == "seed":
            point = numpy.array([float(words[2]), float(words[3])])
            index = int(numpy.argmin(((candidates - point) ** 2).sum(axis=1)))
            if index not in labels:
                seeds.append(index)
                labels[index] = words[1]

    # The widest reach whose cover needs at least the planned count, in steps of half a micron. It starts
    # from the 30 um measure less the bins' rounding and the slack for moves after this placement.
    reach = 30.0 - 0.71 - slack
    chosen = cover(bins, weights, candidates, reach, seeds)
    while len(chosen) < count and reach > 5.0:
        reach -= 0.5
        chosen = cover(bins, weights, candidates, reach, seeds)
    with open(out_file, "w") as out:
        out.write(f"reach {reach:.1f}\n")
        for index in chosen:
            out.write(f"site {candidates[index][0]:.3f} {candidates[index][1]:.3f} {labels.get(index, '-')}\n")
    print(f"spare_sites: {len(chosen)} modules cover {len(cells)} cells within {reach:.1f} um")


main()
