#!/usr/bin/env python3
"""Write the expected results of a test case from its case.json.

Reads <case>/case.json and writes, next to it, config.hex, sector.hex,
expect_beats.hex, expect_hist.hex and expect_status.hex (hex, one value a
line, no prefix, $readmemh-readable). See model/README.rst for the formats.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vber_model as model  # noqa: E402


def write_hex(path, values, digits, header=False):
    with open(path, "w") as handle:
        if header:
            handle.write("// written by model/gen_cases.py from case.json\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(case_dir):
    with open(os.path.join(case_dir, "case.json")) as handle:
        case = json.load(handle)
    lanes = int(case.get("lanes", 4))
    if not 2 <= lanes <= 5:
        raise ValueError("lanes must be 2 to 5, not %d" % lanes)
    registers = {name: int(value) for name, value in case.get("registers", {}).items()}
    model.register_values(registers)
    sector = case.get("sector", {})
    preload = None
    if "preload" in case:
        preload = [0] * model.HIST_ENTRIES
        for step, bin_value, count in case["preload"]:
            if not (0 <= step < model.STEPS and 0 <= bin_value < model.BINS):
                raise ValueError("preload entry step %d bin %d" % (step, bin_value))
            preload[model.BINS * step + bin_value] = int(count)
    return lanes, registers, sector, preload


class TraceWriter:
    def __init__(self, folder):
        self.folder = folder
        os.makedirs(folder, exist_ok=True)

    def __call__(self, pass_number, lane, step, states, samples, z, reference, bits, rels):
        words = [int(s) | ((int(y) & 0xFF) << 32) | ((int(v) & 0xFF) << 40) | (int(r) << 48)
                 | (int(b) << 49) | (int(q) << 50)
                 for s, y, v, r, b, q in zip(states, samples, z, reference, bits, rels)]
        write_hex(os.path.join(self.folder, "trace_p%d_l%d.hex" % (pass_number, lane)), words, 14)


def generate(case_dir, trace_dir=None, header=False):
    lanes, registers, sector, preload = load_case(case_dir)
    values = model.register_values(registers)
    config = model.Config.from_registers(registers)
    config.check()

    samples = model.make_sector(config.prbs_seed, config.sector_words,
                                int(sector.get("seed", 1)),
                                float(sector.get("channel_sigma", 0.0)),
                                int(sector.get("gain", config.gain)))
    beats = model.samples_to_beats(samples)
    trace = TraceWriter(trace_dir) if trace_dir else None
    result = model.campaign(registers, beats, lanes, trace=trace, preload=preload)

    config_lines = [len(model.CONFIG_REGISTERS)]
    for name, offset, _ in model.CONFIG_REGISTERS:
        config_lines += [offset, values[name]]
    write_hex(os.path.join(case_dir, "config.hex"), config_lines, 8, header)
    write_hex(os.path.join(case_dir, "sector.hex"), beats, 16, header)
    write_hex(os.path.join(case_dir, "expect_beats.hex"), [len(result.beats)] + result.beats, 16, header)
    write_hex(os.path.join(case_dir, "expect_hist.hex"), [int(v) for v in result.hist.ravel()], 8, header)
    status_lines = [len(result.status)]
    for offset in sorted(result.status):
        status_lines += [offset, result.status[offset]]
    write_hex(os.path.join(case_dir, "expect_status.hex"), status_lines, 8, header)
    if preload is not None:
        write_hex(os.path.join(case_dir, "preload.hex"), preload, 8, header)
    return result


def summary(case_dir, result):
    fit = result.fit
    failing = sum(1 for beat in result.beats
                  if model.tally_fields(beat)["bin"] >= result.config.fail_bin)
    return ("%s: %d lanes, %d passes, %d beats, %d failing codewords, fit valid %d "
            "steps %d slope %04x intercept %04x prediction %04x"
            % (case_dir, result.lanes, len(result.passes), len(result.beats), failing,
               fit.valid, fit.steps, fit.slope, fit.intercept, fit.prediction))


def main():
    parser = argparse.ArgumentParser(
        description="Generate the expected results of test cases from their case.json.",
        epilog="Output files, all hex with one value a line: config.hex (count P, then P "
               "offset/value pairs of the configuration registers 0x014 to 0x07C), sector.hex "
               "(2 x SECTOR_WORDS 64-bit sample beats), expect_beats.hex (count B, then B "
               "64-bit tallies), expect_hist.hex (NUM_LANES x 256 32-bit entries, lane 0 "
               "entry 0 first), expect_status.hex (count S, then S offset/value pairs of "
               "core registers), and preload.hex (256 32-bit entries that the histogram clear leaves in "
               "every lane, for a case that gives them).")
    parser.add_argument("cases", nargs="+", help="case directories holding case.json")
    parser.add_argument("--trace", metavar="DIR",
                        help="also write trace_p<pass>_l<lane>.hex of every active lane and pass "
                             "into DIR (one case only), one 56-bit line a sample: noise state "
                             "[31:0], sample [39:32], noisy sample [47:40], reference [48], "
                             "decided bit [49], reliability [55:50]")
    parser.add_argument("--header", action="store_true",
                        help="start every file with a comment line that names this generator")
    args = parser.parse_args()
    if args.trace and len(args.cases) > 1:
        parser.error("--trace takes one case")
    for case_dir in args.cases:
        result = generate(case_dir, args.trace, args.header)
        print(summary(case_dir, result))


if __name__ == "__main__":
    main()
