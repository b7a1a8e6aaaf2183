"""Counts the die's DRC windows that sign-off runs with different seeds judged, alone and together.

Each run folder holds the clipped GDS of every window it judged. The clip keeps the M8 straps
(80/0) that cross a window whole, in their height, and the M1 rails (19/0) in their width, so the
straps give the window's column and the rails its row. Windows over an SRAM take their row from
their other short shapes.

With --record DIR, each run's windows and its drc verdict are written to DIR/NAME.txt (with the
MD5 of the layout named by --layout, so that a record says which layout it judged), and with
--records DIR the count takes every record there as well, so that draws of the same layout add up
over build folders that are gone.
"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

import klayout.db as kdb


def run_windows(run):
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
    return boxes


def run_verdict(run):
    report = Path(run, "report.json")
    if not report.exists():
        sys.exit(f"no report.json in {run}")
    checks = json.loads(report.read_text()).get("checks", {})
    found = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
    if not found:
        sys.exit(f"{run}/report.json has no drc check")
    markers = found.get("figures", {}).get("drc_violations", {}).get("value")
    return f"{found.get('status', 'unknown')} {markers if markers is not None else 'unknown'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--record", type=Path, help="folder for one record of each run")
    parser.add_argument("--records", type=Path, help="folder of earlier records to count as well")
    parser.add_argument("--layout", type=Path, help="the judged layout's final DEF, whose MD5 each record keeps")
    parser.add_argument("--total", type=int, default=435, help="windows of the die")
    args = parser.parse_args()
    if not args.runs and not args.records:
        sys.exit("usage: drc_windows.py [--record DIR] [--records DIR] RUN_FOLDER...")

    layout = None
    if args.record and args.layout:
        if not args.layout.exists():
            sys.exit(f"no layout {args.layout}")
        layout = f"layout {hashlib.md5(args.layout.read_bytes()).hexdigest()} {args.layout.name}"
    seen = {}
    for run in args.runs:
        boxes = run_windows(run)
        seen[run] = boxes
        print(f"{run}: {len(boxes)} windows")
        if args.record:
            args.record.mkdir(parents=True, exist_ok=True)
            name = Path(run).name
            lines = [f"draw {name}", f"drc {run_verdict(run)} markers"] + ([layout] if layout else []) + [f"window {x} {y}" for x, y in sorted(boxes)]
            (args.record / f"{name}.txt").write_text("\n".join(lines) + "\n")
    if args.records:
        for path in sorted(args.records.glob("*.txt")):
            name = path.stem
            if name in {Path(run).name for run in args.runs}:
                continue
            lines = path.read_text().split("\n")
            verdict = next((" ".join(line.split()[1:]) for line in lines if line.startswith("drc ")), "unknown")
            boxes = {(int(line.split()[1]), int(line.split()[2])) for line in lines if line.startswith("window ")}
            judged = {line.split()[1] for line in lines if line.startswith("layout ")}
            if layout and judged and judged != {layout.split()[1]}:
                sys.exit(f"{path}: judged another layout ({judged.pop()})")
            if not boxes:
                sys.exit(f"{path}: no window")
            seen[name] = boxes
            print(f"{name} (record, drc {verdict}): {len(boxes)} windows")
    union = set().union(*seen.values())
    common = set.intersection(*seen.values())
    print(f"together: {len(union)} different windows of {args.total} ({100.0 * len(union) / args.total:.0f}%), "
          f"{len(common)} of them judged in every run")


main()
