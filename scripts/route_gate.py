#!/usr/bin/env python3
"""CI gate on the routed layout: runs route_gate.tcl in OpenROAD for each mode and judges its records."""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PENDING_PREFIX = "route-gate-"

# items that the pending list may list; every other failure stops CI
PENDABLE = ["drc"] + [f"{side}-{corner}-{mode}" for side in ("setup", "hold") for corner in CORNERS for mode in MODES]


class Gate:
    def __init__(self):
        self.failures = []
        self.lines = []
        self.notes = []

    def check(self, item, ok, figure):
        self.lines.append((item, ok, figure))
        if not ok:
            self.failures.append(item)


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows, []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.replace("\t", " ").partition(" ")
        if not key.startswith(PENDING_PREFIX):
            continue
        if not reason.strip():
            problems.append(f"{path}:{number}: {key} has no reason")
        rows[key[len(PENDING_PREFIX):]] = reason.strip()
    return rows, problems


def clock_gate_libraries(out):
    """Copies of the kit's sequential libraries without the condition on the clock gates' output arcs.

    The kit gives the CLK to GCLK arcs the condition ENA or SE. With it and scan_en held high,
    the timer stopped the clock at every gate in shift mode, and 25,152 endpoints were untimed."""
    folder = out / "liberty"
    folder.mkdir(exist_ok=True)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    sources = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib"))
    changed = 0
    for source in sources:
        lines = source.read_text().splitlines(keepends=True)
        kept = [line for line in lines if line.strip() != 'when : "(ENA) + (!ENA * SE)";']
        changed += len(lines) - len(kept)
        (folder / source.name).write_text("".join(kept))
    return folder, len(sources), changed


def run_mode(args, mode, out):
    records = out / f"{mode}.records"
    records.unlink(missing_ok=True)
    env = dict(os.environ,
               GATE_MODE=mode,
               GATE_RECORDS=str(records),
               GATE_DEF=str(args.def_file),
               GATE_SPEF_SLOW=str(args.spef_slow),
               GATE_SPEF_FAST=str(args.spef_fast),
               GATE_PHYSICAL="1" if mode == "func" else "0",
               GATE_SDC=str(args.sdc_func if mode == "func" else Path(f"constraints/{mode}.sdc")),
               GATE_SEQ_DIR=str(out / "liberty"))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(args.script)]
    with open(out / f"{mode}.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, status, records


def parse_records(path):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "done":
        return None
    return [line.split(" ") for line in lines[:-1]]


def parse_drc(path):
    """Violation count of the router's report, or None where a line is not understood."""
    count = 0
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            count += 1
        elif not re.match(r"(srcs:|bbox\s*=|congestion information:|comment:)", text):
            return None
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef-slow", type=Path, required=True)
    parser.add_argument("--spef-fast", type=Path, required=True)
    parser.add_argument("--drc", type=Path, required=True)
    parser.add_argument("--sdc-func", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", type=Path, default=Path(__file__).with_suffix(".tcl"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    gate = Gate()

    inputs = [args.def_file, args.spef_slow, args.spef_fast, args.drc, args.sdc_func]
    missing = [str(path) for path in inputs if not path.is_file()]
    gate.check("inputs", not missing, "missing " + " ".join(missing) if missing else "all present")
    pending, pending_problems = read_pending(args.pending)
    gate.check("pending", not pending_problems, "; ".join(pending_problems) or f"{len(pending)} rows")
    if missing:
        return report(gate, pending, args.out)

    folder, copied, changed = clock_gate_libraries(args.out)
    gate.check("liberty", copied == 6 and changed > 0, f"{copied} sequential libraries, {changed} clock gate arcs freed")

    # both modes side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        runs = list(pool.map(lambda mode: run_mode(args, mode, args.out), MODES))

    facts = {}
    for mode, status, records in runs:
        parsed = parse_records(records)
        ran = status == 0 and parsed is not None
        gate.check(f"run-{mode}", ran, f"OpenROAD exit {status}, records {'complete' if parsed is not None else 'cut short'}")
        if ran:
            facts[mode] = parsed
    if len(facts) < len(MODES):
        return report(gate, pending, args.out)

    known = {"sdc_unmatched", "unconstrained", "blocked", "deadend", "endpoints", "clocks", "unannotated", "dangling", "slack", "macro", "macros", "placement",
             "supply", "supply_pins", "supply_net_unrouted", "unrouted", "signal_nets"}
    for mode, records in facts.items():
        unknown = sorted({record[0] for record in records} - known)
        gate.check(f"records-{mode}", not unknown, "unknown " + " ".join(unknown) if unknown else "all read")
        untimed = sorted(record[1] for record in records if record[0] == "unconstrained")
        endpoints = next((record[1] for record in records if record[0] == "endpoints"), "0")
        gate.check(f"unconstrained-{mode}", endpoints != "0" and not untimed,
                   f"{len(untimed)} of {endpoints} endpoints untimed, such as {untimed[:3]}" if untimed
                   else f"{endpoints} endpoints timed")
        blocked = sorted(record[1] for record in records if record[0] == "blocked")
        if blocked:
            gate.notes.append(f"{mode}: {len(blocked)} gate inputs end no path, since a tied input decides the gate: {blocked[:3]}")
        dead = sorted(record[1] for record in records if record[0] == "deadend")
        if dead:
            gate.notes.append(f"{mode}: {len(dead)} cell outputs drive a net that reaches no input or port, so they end no path: {dead[:3]}")
        unmatched = [" ".join(record[1:]) for record in records if record[0] == "sdc_unmatched"]
        gate.check(f"sdc-{mode}", not unmatched, "; ".join(unmatched) or "every query matches")
        annotation = next((record for record in records if record[0] == "unannotated"), None)
        gate.check(f"parasitics-{mode}", annotation is not None and annotation[1:] == ["0", "0"],
                   f"{annotation[1]} drivers unannotated, {annotation[2]} in part" if annotation else "annotation not reported")
        clocks = next((record for record in records if record[0] == "clocks"), ["clocks", "0"])
        gate.check(f"clocks-{mode}", clocks[1] == "2" and "ideal" not in clocks,
                   " ".join(clocks[1:]))
        for record in records:
            if record[0] != "slack":
                continue
            corner, side, worst, failing, endpoint = record[1:6]
            ok = worst != "none" and float(worst) >= 0
            figure = f"worst {worst} ps, {failing} endpoints fail" + (f", at {endpoint}" if not ok else "")
            gate.check(f"{side}-{corner}-{mode}", ok, figure)
    physical = facts["func"]
    def of(kind):
        return [" ".join(record[1:]) for record in physical if record[0] == kind]
    def count(kind):
        values = of(kind)
        return int(values[0]) if values else 0

    dangling = of("dangling")
    if dangling:
        gate.notes.append(f"{len(dangling)} cell outputs drive no net, such as {dangling[:4]}")

    macros = of("macro")
    gate.check("macro", count("macros") > 0 and not macros,
               "; ".join(macros[:5]) or f"{count('macros')} macros placed, in the core, R0 or MY, apart")
    placement = of("placement")
    gate.check("placement", not placement, placement[0][:300] if placement else "legal")
    supply = of("supply") + [f"net {name} has no wire" for name in of("supply_net_unrouted")]
    gate.check("supply", count("supply_pins") > 0 and not supply,
               f"{len(supply)} unconnected, such as {supply[:3]}" if supply else f"{count('supply_pins')} pins connected")
    unrouted = of("unrouted")
    gate.check("unrouted", count("signal_nets") > 0 and not unrouted,
               f"{len(unrouted)} nets without wire, such as {unrouted[:3]}" if unrouted else f"{count('signal_nets')} nets routed")

    violations = parse_drc(args.drc)
    gate.check("drc", violations == 0,
               f"{args.drc} has a line that is not understood" if violations is None else f"{violations} violations")
    return report(gate, pending, args.out)


def report(gate, pending, out):
    covered = set()
    failed = False
    lines = []
    for item, ok, figure in gate.lines:
        rows = [key for key in pending if fnmatch.fnmatchcase(item, key)] if item in PENDABLE else []
        if ok:
            verdict = "pass"
        elif rows:
            verdict = "pending"
            covered.update(rows)
        else:
            verdict = "FAIL"
            failed = True
        lines.append(f"{verdict:8s} {item:20s} {figure}")
    lines += [f"note     {note}" for note in gate.notes]
    for key in sorted(set(pending) - covered):
        lines.append(f"note     the pending row {PENDING_PREFIX}{key} covers nothing that fails")
    lines.append("ROUTE GATE FAIL" if failed else "ROUTE GATE PASS")
    text = "\n".join(lines) + "\n"
    (out / "route_gate.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
