"""Counts the die's DRC windows that sign-off runs with different seeds judged, alone and together.

Each run folder holds the clipped GDS of every window it judged. A window is known by the box of
its shapes, without the layers whose shapes reach across the die (rails, straps, outline), which
the clip keeps whole.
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
        box = kdb.DBox()
        for layer in layout.layer_indexes():
            part = layout.top_cell().dbbox_per_layer(layer)
            if not part.empty() and part.width() < 60 and part.height() < 60:
                box += part
        if box.empty():
            sys.exit(f"{path}: no shape to place the window by")
        boxes.add((round(box.center().x), round(box.center().y)))
    seen[run] = boxes
    print(f"{run}: {len(boxes)} windows")
union = set().union(*seen.values())
print(f"together: {len(union)} different windows")
