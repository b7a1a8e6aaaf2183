"""Counts the die's DRC windows that sign-off runs with different seeds judged, alone and together.

Each run folder holds the clipped GDS of every window it judged. The clip keeps the M8 straps
(80/0) that cross a window whole, in their height, and the M1 rails (19/0) in their width, so the
straps give the window's column and the rails its row. Windows over an SRAM take their row from
their other short shapes.
"""

import sys
from pathlib import Path

import klayout.db as kdb

runs = sys.argv[1:]
if not runs:
    sys.exit("usage: drc_windows.py RUN_FOLDER...")
seen = {}
for run in runs:
    files = sorted(Path(run, "drc").glob("window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {run}/drc")
    boxes = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        # vertical supply straps give the window's column and horizontal rails its row; over an
        # SRAM, which has no rails, the shapes that are no longer than a window give the row
        top = layout.top_cell()
        columns = top.dbbox_per_layer(layout.layer(80, 0))
        rows = top.dbbox_per_layer(layout.layer(19, 0))
        if rows.empty() or rows.width() < 100:
            rows = kdb.DBox()
            for layer in layout.layer_indexes():
                part = top.dbbox_per_layer(layer)
                if not part.empty() and part.height() < 30:
                    rows += part
        if columns.empty() or rows.empty() or columns.height() < 100:
            sys.exit(f"{path}: no straps or shapes to place the window by")
        boxes.add((round((columns.left + columns.right) / 2), round((rows.bottom + rows.top) / 2)))
    seen[run] = boxes
    print(f"{run}: {len(boxes)} windows")
union = set().union(*seen.values())
common = set.intersection(*seen.values())
print(f"together: {len(union)} different windows, {len(common)} of them judged in every run")
