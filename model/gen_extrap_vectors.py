#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vber_model as model  # noqa: E402
import numpy as np  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "extrap", "vectors.hex")

FORMAT = """\
File format (hex, one value a line, no prefix, 8 digits, $readmemh-readable):
  line 0               V, the number of vectors
  then for each vector, 1 + NUM_LANES x 256 + 5 lines:
    settings           {NUM_LANES[27:24], FAIL_BIN[23:20], TARGET_STEP[19:16],
                        MIN_CODEWORDS[15:0]}
    histogram          NUM_LANES x 256 32-bit entries, lane 0 entry 0 first,
                       entry 16 x step + bin
    fit_valid          0 or 1
    fit_slope          lf16
    fit_intercept      lf16
    fit_prediction     lf16
    fit_steps          usable steps n, also when the fit is not valid
The testbench must check NUM_LANES in the settings against its own.
"""


class Vector:
    def __init__(self, name, lanes, fail_bin=1, target_step=0, min_codewords=64):
        self.name = name
        self.lanes = lanes
        self.fail_bin = fail_bin
        self.target_step = target_step
        self.min_codewords = min_codewords
        self.hist = np.zeros((lanes, model.HIST_ENTRIES), dtype=object)
        self.hist[:] = 0

    def spread(self, step, bin_value, count):
        """Share count out over every lane, lowest lanes taking the remainder."""
        lanes = self.lanes
        for lane in range(lanes):
            part = count // lanes + (1 if lane < count % lanes else 0)
            self.hist[lane, 16 * step + bin_value] += part

    def step_counts(self, step, codewords, failures):
        """Failing codewords in bin FAIL_BIN, the others in bin 0 (FAIL_BIN must be 1 or more)."""
        self.spread(step, self.fail_bin, failures)
        self.spread(step, 0, codewords - failures)

    def settings(self):
        return (self.lanes << 24) | (self.fail_bin << 20) | (self.target_step << 16) | self.min_codewords

    def fit(self):
        return model.extrapolate(self.hist, self.fail_bin, self.min_codewords, self.target_step, self.lanes)


def design_review(lanes):
    vector = Vector("design review, steps 4 to 7", lanes, fail_bin=1, target_step=1, min_codewords=64)
    for step, failures in zip(range(4, 8), (2 ** 6, 2 ** 8, 2 ** 10, 2 ** 12)):
        vector.step_counts(step, 2 ** 20, failures)
    return vector


def two_steps(lanes):
    vector = Vector("steps 12 and 13", lanes, fail_bin=1, target_step=2, min_codewords=64)
    vector.step_counts(12, 2 ** 20, 12)
    vector.step_counts(13, 2 ** 20, 24)
    return vector


def all_zero(lanes):
    return Vector("all zero", lanes, fail_bin=1, target_step=0, min_codewords=0)


def one_usable(lanes):
    vector = Vector("one usable step", lanes, fail_bin=2, target_step=3, min_codewords=100)
    vector.step_counts(5, 5000, 40)
    vector.step_counts(6, 5000, 0)
    vector.spread(7, 1, 300)
    vector.spread(7, 0, 4000)
    return vector


def below_minimum(lanes):
    vector = Vector("step below MIN_CODEWORDS", lanes, fail_bin=1, target_step=9, min_codewords=1000)
    vector.step_counts(2, 999, 500)
    vector.step_counts(3, 1000, 3)
    vector.step_counts(5, 4096, 30)
    vector.step_counts(8, 65535, 2000)
    return vector


def saturated(lanes):
    vector = Vector("saturated entries", lanes, fail_bin=3, target_step=15, min_codewords=0xFFFF)
    for lane in range(lanes):
        for bin_value in range(16):
            vector.hist[lane, 16 * 10 + bin_value] = model.HIST_MAX
        vector.hist[lane, 16 * 11 + 0] = model.HIST_MAX
        vector.hist[lane, 16 * 11 + 3] = model.HIST_MAX // (lane + 2)
        vector.hist[lane, 16 * 12 + 0] = model.HIST_MAX
        vector.hist[lane, 16 * 12 + 15] = 1000 + lane
    vector.hist[0, 16 * 13 + 4] = model.HIST_MAX
    return vector


def fail_bin_zero(lanes):
    vector = Vector("FAIL_BIN 0", lanes, fail_bin=0, target_step=0, min_codewords=10)
    vector.spread(1, 0, 700)
    vector.spread(2, 3, 900)
    vector.spread(3, 15, 12)
    return vector


def single_lane_data(lanes):
    vector = Vector("data in the last lane only", lanes, fail_bin=4, target_step=14, min_codewords=1)
    last = lanes - 1
    for step, failures in ((0, 1), (3, 7), (6, 77), (9, 1234), (15, 60000)):
        vector.hist[last, 16 * step + 0] = 70000 - failures
        vector.hist[last, 16 * step + 4 + step % 12] = failures
    return vector


def random_vector(lanes, rng, index):
    fail_bin = int(rng.integers(0, 16))
    vector = Vector("random %d" % index, lanes,
                    fail_bin=fail_bin,
                    target_step=int(rng.integers(0, 16)),
                    min_codewords=int(rng.choice([0, 1, 64, 1000, int(rng.integers(0, 65536))])))
    kind = index % 3
    for step in range(16):
        if rng.random() < 0.3:
            continue
        for lane in range(lanes):
            if kind == 0:
                # falling error profile at rising noise
                codewords = int(rng.integers(0, 1 << int(rng.integers(4, 24))))
                scale = 2.0 ** (step - 16)
                counts = rng.multinomial(codewords, _bin_profile(scale))
            elif kind == 1:
                counts = [int(v) for v in rng.integers(0, 1 << 32, 16, dtype=np.int64)]
            else:
                counts = [int(v) if rng.random() < 0.4 else 0
                          for v in rng.integers(0, 1 << int(rng.integers(1, 33)), 16, dtype=np.int64)]
            for bin_value, count in enumerate(counts):
                vector.hist[lane, 16 * step + bin_value] = min(int(count), model.HIST_MAX)
    return vector


def _bin_profile(scale):
    weights = np.array([scale ** b for b in range(16)], dtype=float)
    return weights / weights.sum()


def vectors(lanes=4, random_count=16, seed=2024):
    rng = np.random.default_rng(seed)
    fixed = [design_review(lanes), two_steps(lanes), all_zero(lanes), one_usable(lanes),
             below_minimum(lanes), saturated(lanes), fail_bin_zero(lanes), single_lane_data(lanes)]
    return fixed + [random_vector(lanes, rng, i) for i in range(random_count)]


def lines(vector_list):
    out = [len(vector_list)]
    for vector in vector_list:
        fit = vector.fit()
        out.append(vector.settings())
        out.extend(int(v) for v in vector.hist.ravel())
        out.extend([fit.valid, fit.slope, fit.intercept, fit.prediction, fit.steps])
    return out


def main():
    parser = argparse.ArgumentParser(
        description="Write the tail extrapolator's test vectors.",
        epilog=FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lanes", type=int, default=4, help="NUM_LANES, 2 to 5 (default 4)")
    parser.add_argument("--random", type=int, default=16, help="random vectors (default 16)")
    parser.add_argument("--seed", type=int, default=2024, help="seed of the random vectors")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="output file")
    parser.add_argument("--list", action="store_true", help="print each vector's results")
    args = parser.parse_args()
    if not 2 <= args.lanes <= 5:
        parser.error("--lanes must be 2 to 5")

    vector_list = vectors(args.lanes, args.random, args.seed)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        for value in lines(vector_list):
            handle.write("%08x\n" % value)
    if args.list:
        for index, vector in enumerate(vector_list):
            fit = vector.fit()
            print("%2d %-30s valid %d steps %2d slope %04x intercept %04x prediction %04x"
                  % (index, vector.name, fit.valid, fit.steps, fit.slope, fit.intercept, fit.prediction))
    print("%s: %d vectors for %d lanes" % (args.output, len(vector_list), args.lanes))


if __name__ == "__main__":
    main()
