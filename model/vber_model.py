import os
import sys
from dataclasses import dataclass, field

for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "4")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lf16  # noqa: E402

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
STEPS = 16
BINS = 16
HIST_ENTRIES = STEPS * BINS
HIST_MAX = MASK32
DEPTH = 32
REL_MAX = 63
SAMPLE_MACROS = 10
MACRO_WORDS = 256
GOLDEN = 0x9E3779B9


# registers

CONFIG_REGISTERS = [
    ("SECTOR_WORDS", 0x014, 2560),
    ("CODEWORD", 0x018, 256),
    ("POLICY", 0x01C, 0x00040010),
    ("STEPS", 0x020, 0x08001F40),
    ("FIT", 0x024, 0x00000040),
    ("DETECTOR", 0x028, 24),
    ("NOISE_SEED", 0x02C, 0x12345678),
    ("PRBS_SEED", 0x030, 0x7FFFFFFF),
] + [("NOISE_AMP%d" % i, 0x040 + 4 * i, 16 * i) for i in range(STEPS)]

REGISTER_OFFSET = {name: offset for name, offset, _ in CONFIG_REGISTERS}
RESET_VALUE = {name: reset for name, _, reset in CONFIG_REGISTERS}

CORE_STATUS = 0x080
PASS_CYCLES = 0x084
TURNAROUND_CYCLES = 0x088
PASS_COUNT = 0x08C
STALL_CYCLES = 0x090
BEAT_COUNT = 0x094
FIT_SLOPE = 0x098
FIT_INTERCEPT = 0x09C
FIT_PREDICTION = 0x0A0
FIT_STEPS = 0x0A4
LANE_STATE = 0x0C0


def register_values(registers=None):
    values = dict(RESET_VALUE)
    for name, value in (registers or {}).items():
        if name not in values:
            raise KeyError("unknown configuration register %s" % name)
        values[name] = int(value) & MASK32
    return values


@dataclass
class Config:
    sector_words: int
    cw_symbols: int
    target_fails: int
    max_passes: int
    start_step: int
    step_stride: int
    last_step: int
    fail_bin: int
    bin_shift: int
    weak_threshold: int
    min_codewords: int
    target_step: int
    gain: int
    noise_seed: int
    prbs_seed: int
    noise_amp: list

    @classmethod
    def from_registers(cls, registers=None):
        r = register_values(registers)
        policy = r["POLICY"]
        steps = r["STEPS"]
        fit = r["FIT"]
        return cls(
            sector_words=r["SECTOR_WORDS"] & 0xFFF,
            cw_symbols=r["CODEWORD"] & 0x1FFF,
            target_fails=policy & 0xFFFF,
            max_passes=(policy >> 16) & 0xFF,
            start_step=steps & 0xF,
            step_stride=(steps >> 4) & 0xF,
            last_step=(steps >> 8) & 0xF,
            fail_bin=(steps >> 12) & 0xF,
            bin_shift=(steps >> 16) & 0xF,
            weak_threshold=(steps >> 24) & 0x3F,
            min_codewords=fit & 0xFFFF,
            target_step=(fit >> 16) & 0xF,
            gain=r["DETECTOR"] & 0x3F,
            noise_seed=r["NOISE_SEED"] & MASK32,
            prbs_seed=r["PRBS_SEED"] & 0x7FFFFFFF,
            noise_amp=[r["NOISE_AMP%d" % i] & 0xFF for i in range(STEPS)],
        )

    @property
    def samples(self):
        return 16 * self.sector_words

    def capture_supported(self):
        return self.sector_words % 5 == 0 and 5 <= self.sector_words <= SAMPLE_MACROS * MACRO_WORDS

    def campaign_supported(self):
        symbols = self.samples // 10
        return self.capture_supported() and self.cw_symbols >= 16 and symbols % self.cw_symbols == 0

    def check(self):
        if not self.capture_supported():
            raise ValueError("SECTOR_WORDS %d is not a multiple of 5 from 5 to %d"
                             % (self.sector_words, SAMPLE_MACROS * MACRO_WORDS))
        if not self.campaign_supported():
            raise ValueError("CW_SYMBOLS %d is below 16 or does not divide %d symbols"
                             % (self.cw_symbols, self.samples // 10))


# settings check of a COMMAND write

COMMAND_CAPTURE = 1
COMMAND_CAMPAIGN = 2
COMMAND_ABORT = 4
CHECK_CYCLES = 15


@dataclass
class CommandAnswer:
    error: bool
    start: int
    abort: bool
    settings_refused: bool


def command_answer(command, registers=None, busy=False, core_in_reset=False, settings_refused=False):
    """Answer to a COMMAND write, and STATUS[4] after it.

    start is the command that begins (1 capture, 2 campaign, 0 none), and abort tells whether an
    abort is taken. settings_refused is STATUS[4] before the write.
    """
    config = Config.from_registers(registers)
    capture = bool(command & COMMAND_CAPTURE)
    campaign = bool(command & COMMAND_CAMPAIGN)
    other = (capture and campaign) or ((capture or campaign) and busy) or ((command & 7) != 0 and core_in_reset)
    settings = not other and ((capture and not config.capture_supported())
                              or (campaign and not config.campaign_supported()))
    error = other or settings
    if capture or campaign:
        settings_refused = settings
    start = 0 if error else command & (COMMAND_CAPTURE | COMMAND_CAMPAIGN)
    abort = not error and (command & 7) == COMMAND_ABORT and busy
    return CommandAnswer(error, start, abort, settings_refused)


def command_low_cycles(since_settings_write=None, error=False):
    """Cycles with ahb_hreadyout low in a COMMAND write.

    since_settings_write is k, the cycles from the end of the last OKAY write to SECTOR_WORDS or
    CODEWORD to the start of the command's data phase (0 for a write straight after it), or None
    when the check has long ended. An ERROR answer adds its first cycle.
    """
    waits = 1
    if since_settings_write is not None:
        waits = max(1, CHECK_CYCLES - since_settings_write)
    return waits + int(bool(error))


# capture layout

def sram_location(word):
    return word // MACRO_WORDS, word % MACRO_WORDS


def samples_to_beats(samples):
    data = np.asarray(samples, dtype=np.int64).astype(np.uint8)
    if data.size % 8:
        raise ValueError("sample count is not a multiple of 8")
    beats = data.reshape(-1, 8).copy().view("<u8").ravel()
    return [int(b) for b in beats]


def beats_to_samples(beats):
    data = np.array([int(b) & ((1 << 64) - 1) for b in beats], dtype="<u8")
    return data.view(np.int8).astype(np.int64)


def words_from_beats(beats):
    return [int(beats[2 * w]) | (int(beats[2 * w + 1]) << 64) for w in range(len(beats) // 2)]


# reference pattern

def prbs31(seed, n):
    state = seed & 0x7FFFFFFF
    if state == 0:
        state = 0x7FFFFFFF
    bits = bytearray(n)
    for k in range(n):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits[k] = bit
    return np.frombuffer(bytes(bits), dtype=np.uint8).copy()


def epr4_values(bits):
    x = 2 * np.asarray(bits, dtype=np.int64) - 1
    padded = np.concatenate([-np.ones(3, dtype=np.int64), x])
    return padded[3:] + padded[2:-1] - padded[1:-2] - padded[:-3]


def make_sector(prbs_seed, sector_words, seed, channel_sigma, gain):
    n = 16 * sector_words
    bits = prbs31(prbs_seed, n)
    rng = np.random.default_rng(seed)
    noise = rng.normal(0.0, channel_sigma, n)
    return np.clip(np.rint(gain * epr4_values(bits) + noise), -128, 127).astype(np.int64)


# noise injector

def lane_seed(noise_seed, lane):
    seed = (noise_seed ^ (GOLDEN * (lane + 1))) & MASK32
    return seed if seed else 1


def xorshift_run(state, n):
    states = np.empty(n, dtype="<u4")
    x = state & MASK32
    for k in range(n):
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        states[k] = x
    return states, x


def noise_from_states(states, amp):
    u = np.asarray(states, dtype="<u4").view(np.int8).reshape(-1, 4).astype(np.int64).sum(axis=1)
    return (u * int(amp)) >> 9


def add_noise(samples, noise):
    return np.clip(np.asarray(samples, dtype=np.int64) + noise, -128, 127)


def noise_stream(seed_word, lane, amps, steps, samples_per_pass):
    """Noise of one lane over consecutive passes, one step per pass."""
    state = lane_seed(seed_word, lane)
    passes = []
    for step in steps:
        states, state = xorshift_run(state, samples_per_pass)
        passes.append(noise_from_states(states, amps[step & 0xF]))
    return passes, state


# detector

PRED0 = np.array([(s & 3) << 1 for s in range(8)])
PRED1 = PRED0 | 1
STATE_BIT = np.array([s >> 2 for s in range(8)], dtype=np.uint32)


def branch_values(gain):
    """Ideal values e[s][j] of the branch from p_j into s."""
    table = np.zeros((8, 2), dtype=np.int64)
    for s in range(8):
        for j in range(2):
            b = [s >> 2, (s >> 1) & 1, s & 1, j]
            x = [2 * bit - 1 for bit in b]
            table[s, j] = gain * (x[0] + x[1] - x[2] - x[3])
    return table


def branch_metrics(z, gain):
    e = branch_values(gain)
    z = np.asarray(z, dtype=np.int64)[..., None, None]
    return (e * e - 2 * z * e) >> 4


def signed16(t):
    return ((t + 0x8000) & MASK16) - 0x8000


def best_states(metrics):
    """Fixed comparison tree over (..., 8) metrics."""
    metrics = np.asarray(metrics, dtype=np.int64)
    candidates = np.broadcast_to(np.arange(8), metrics.shape)
    values = metrics
    while candidates.shape[-1] > 1:
        left_c = candidates[..., 0::2]
        right_c = candidates[..., 1::2]
        left_v = values[..., 0::2]
        right_v = values[..., 1::2]
        right_wins = signed16(right_v - left_v) < 0
        candidates = np.where(right_wins, right_c, left_c)
        values = np.where(right_wins, right_v, left_v)
    return candidates[..., 0]


def sova_lanes(z, gain):
    """Detect N x L noisy samples, each column an independent lane.

    Returns decided bits and reliabilities, both N x L.
    """
    z = np.asarray(z, dtype=np.int64)
    if z.ndim == 1:
        z = z[:, None]
    n, lanes = z.shape
    if n < DEPTH:
        raise ValueError("a pass needs at least %d samples" % DEPTH)
    bm = branch_metrics(z, gain)
    bm0 = np.ascontiguousarray(bm[..., 0].reshape(n, lanes * 8))
    bm1 = np.ascontiguousarray(bm[..., 1].reshape(n, lanes * 8))

    # flat row index lane * 8 + state
    base = np.repeat(np.arange(lanes) * 8, 8)
    pred0 = base + np.tile(PRED0, lanes)
    new_bit = np.tile(STATE_BIT, lanes)
    positions = np.arange(DEPTH, dtype=np.uint32)[:, None]

    # survivors as 32-bit words, bit (k mod 32) holding entry 0 at step k
    pm = np.zeros(lanes * 8, dtype=np.int64)
    surv = np.zeros(lanes * 8, dtype=np.uint32)
    rel = np.full((DEPTH, lanes * 8), REL_MAX, dtype=np.int64)
    pm_log = np.empty((n, lanes * 8), dtype=np.int64)
    bit_log = np.empty((n, lanes * 8), dtype=np.uint32)
    rel_log = np.empty((n, lanes * 8), dtype=np.int64)

    for k in range(n):
        m0 = (pm[pred0] + bm0[k]) & MASK16
        m1 = (pm[pred0 + 1] + bm1[k]) & MASK16
        t = ((m1 - m0 + 0x8000) & MASK16) - 0x8000
        d = t < 0
        pm = np.where(d, m1, m0)
        rho = np.minimum(np.abs(t) >> 4, REL_MAX)
        winner = pred0 + d
        other = pred0 + 1 - d

        surv_w = surv[winner]
        differ = ((surv_w ^ surv[other])[None, :] >> positions) & 1
        rel_w = rel[:, winner]
        rel = np.where(differ == 1, np.minimum(rel_w, rho), rel_w)
        pos = k & 31
        rel[pos] = REL_MAX
        surv = (surv_w & ~np.uint32(1 << pos)) | (new_bit << np.uint32(pos))

        # entry 31 of every state after step k
        old = (k + 1) & 31
        pm_log[k] = pm
        bit_log[k] = (surv >> np.uint32(old)) & 1
        rel_log[k] = rel[old]

    best = best_states(pm_log.reshape(n, lanes, 8))
    rows = np.arange(lanes) * 8 + best
    bits = np.empty((n, lanes), dtype=np.uint8)
    rels = np.empty((n, lanes), dtype=np.int64)
    steps = np.arange(DEPTH - 1, n)
    bits[: n - DEPTH + 1] = np.take_along_axis(bit_log[steps], rows[steps], axis=1)
    rels[: n - DEPTH + 1] = np.take_along_axis(rel_log[steps], rows[steps], axis=1)

    # flush of entries 30 down to 0 at the last step
    last = rows[n - 1]
    for i in range(DEPTH - 2, -1, -1):
        k = n - 1 - i
        pos = k & 31
        bits[k] = (surv[last] >> np.uint32(pos)) & 1
        rels[k] = rel[pos, last]
    return bits, rels


def sova(samples, gain):
    bits, rels = sova_lanes(np.asarray(samples)[:, None], gain)
    return bits[:, 0], rels[:, 0]


# symbol counter

def symbol_count(bits, rels, reference, cw_symbols, weak_threshold):
    """Symbol errors and weak symbols of every codeword of one pass."""
    bits = np.asarray(bits)
    reference = np.asarray(reference)
    rels = np.asarray(rels)
    symbol_error = (bits != reference).reshape(-1, 10).any(axis=1)
    symbol_weak = rels.reshape(-1, 10).min(axis=1) < weak_threshold
    errors = symbol_error.reshape(-1, cw_symbols).sum(axis=1)
    weak = symbol_weak.reshape(-1, cw_symbols).sum(axis=1)
    return [int(v) for v in errors], [int(v) for v in weak]


def hist_increment(count):
    return min(count + 1, HIST_MAX)


def error_bin(errors, bin_shift):
    return min(errors >> bin_shift, BINS - 1)


def tally(lane, step, pass_number, codeword, bin_value, errors, weak):
    return ((lane & 0xF) << 60) | ((step & 0xF) << 56) | ((pass_number & 0xFFF) << 44) \
        | ((codeword & 0xFFF) << 32) | ((bin_value & 0xF) << 28) \
        | ((errors & 0x3FFF) << 14) | (weak & 0x3FFF)


def tally_fields(beat):
    return {
        "lane": (beat >> 60) & 0xF,
        "step": (beat >> 56) & 0xF,
        "pass": (beat >> 44) & 0xFFF,
        "codeword": (beat >> 32) & 0xFFF,
        "bin": (beat >> 28) & 0xF,
        "errors": (beat >> 14) & 0x3FFF,
        "weak": beat & 0x3FFF,
    }


# tail extrapolator

@dataclass
class Fit:
    valid: int
    slope: int
    intercept: int
    prediction: int
    steps: int
    usable: list = field(default_factory=list)
    trace: dict = field(default_factory=dict)


def step_totals(hist, fail_bin, lanes=None):
    entries = [int(v) for v in np.asarray(hist, dtype=object).ravel()]
    if lanes is None:
        lanes = len(entries) // HIST_ENTRIES
    if len(entries) != lanes * HIST_ENTRIES:
        raise ValueError("histogram holds %d entries, expected %d" % (len(entries), lanes * HIST_ENTRIES))
    totals = []
    for step in range(STEPS):
        codewords = 0
        failures = 0
        for lane in range(lanes):
            row = entries[lane * HIST_ENTRIES + BINS * step: lane * HIST_ENTRIES + BINS * (step + 1)]
            codewords += sum(row)
            failures += sum(row[fail_bin:])
        totals.append((codewords, failures))
    return totals


def extrapolate(hist, fail_bin, min_codewords, target_step, lanes=None):
    totals = step_totals(hist, fail_bin, lanes)
    usable = [s for s, (codewords, failures) in enumerate(totals)
              if codewords >= min_codewords and failures >= 1]
    n = len(usable)
    if n < 2:
        return Fit(0, 0, 0, 0, n, usable)

    y = {}
    for s in usable:
        codewords, failures = totals[s]
        y[s] = lf16.add(lf16.log2(lf16.from_int(failures)), lf16.neg(lf16.log2(lf16.from_int(codewords))))
    first = usable[0]
    d = {s: lf16.add(y[s], lf16.neg(y[first])) for s in usable}

    sum_s = sum(usable)
    denominator = n * sum(s * s for s in usable) - sum_s * sum_s
    num = lf16.ZERO
    sd = lf16.ZERO
    for s in usable:
        num = lf16.add(num, lf16.mul(lf16.from_int(n * s - sum_s), d[s]))
    for s in usable:
        sd = lf16.add(sd, d[s])
    slope = lf16.div(num, lf16.from_int(denominator))
    count = lf16.from_int(n)
    prediction = lf16.add(y[first], lf16.div(
        lf16.add(sd, lf16.mul(slope, lf16.from_int(n * target_step - sum_s))), count))
    intercept = lf16.add(y[first], lf16.div(
        lf16.add(sd, lf16.mul(slope, lf16.from_int(-sum_s))), count))
    trace = {"y": y, "d": d, "num": num, "sd": sd, "sum_s": sum_s, "D": denominator}
    return Fit(1, slope, intercept, prediction, n, usable, trace)


# campaign

@dataclass
class LaneState:
    step: int
    passes: int = 0
    failures: int = 0

    def done(self, config):
        return self.step > config.last_step

    def register(self, config):
        return (self.step & 0xF) | (int(self.done(config)) << 4) \
            | ((self.passes & 0xFF) << 8) | ((self.failures & 0xFFFF) << 16)


@dataclass
class PassRecord:
    number: int
    steps: list
    active: list
    failures: list


@dataclass
class CampaignResult:
    config: Config
    lanes: int
    beats: list
    hist: np.ndarray
    fit: Fit
    lane_states: list
    passes: list
    status: dict


def campaign(registers, sector_beats=None, lanes=4, samples=None, trace=None, max_total_passes=100000,
             preload=None):
    """Run one campaign on a captured sector, given as its 64-bit beats or as samples.

    preload, if given, is the 256 entries that the histogram clear leaves in every lane in
    place of zeros (the testbench's SRAM model can do this), and the counts add to them.

    trace, if given, is called for every active lane after each pass as
    trace(pass_number, lane, step, noise_states, samples, z, reference, bits, rels).
    """
    config = Config.from_registers(registers)
    config.check()
    n = config.samples
    if samples is None:
        samples = beats_to_samples(sector_beats)
    samples = np.asarray(samples, dtype=np.int64)
    if samples.size < n:
        raise ValueError("sector holds %d samples, a pass needs %d" % (samples.size, n))
    samples = samples[:n]
    reference = prbs31(config.prbs_seed, n)

    state = [LaneState(step=config.start_step + lane) for lane in range(lanes)]
    noise_state = [lane_seed(config.noise_seed, lane) for lane in range(lanes)]
    hist = np.zeros((lanes, HIST_ENTRIES), dtype=np.int64)
    if preload is not None:
        if len(preload) != HIST_ENTRIES or not all(0 <= int(v) <= HIST_MAX for v in preload):
            raise ValueError("preload needs %d entries of 32 bits" % HIST_ENTRIES)
        hist[:] = np.asarray([int(v) for v in preload], dtype=np.int64)
    beats = []
    records = []
    max_passes = config.max_passes or 1
    stride = config.step_stride or 16
    pass_number = 0

    while any(not s.done(config) for s in state):
        if pass_number >= max_total_passes:
            raise RuntimeError("campaign passes exceed %d" % max_total_passes)
        active = [not s.done(config) for s in state]
        steps = [s.step for s in state]

        # noise runs in every lane, active or not
        noisy = []
        lane_states = {}
        for lane in range(lanes):
            states, noise_state[lane] = xorshift_run(noise_state[lane], n)
            if active[lane]:
                amp = config.noise_amp[steps[lane]]
                noisy.append(add_noise(samples, noise_from_states(states, amp)))
                lane_states[lane] = states
        active_lanes = [lane for lane in range(lanes) if active[lane]]
        z = np.stack(noisy, axis=1)
        bits, rels = sova_lanes(z, config.gain)

        counts = {}
        for column, lane in enumerate(active_lanes):
            counts[lane] = symbol_count(bits[:, column], rels[:, column], reference,
                                        config.cw_symbols, config.weak_threshold)
            if trace:
                trace(pass_number, lane, steps[lane], lane_states[lane], samples, z[:, column],
                      reference, bits[:, column], rels[:, column])
        codewords = n // 10 // config.cw_symbols
        failures = [0] * lanes
        for codeword in range(codewords):
            for lane in active_lanes:
                errors = counts[lane][0][codeword]
                weak = counts[lane][1][codeword]
                bin_value = error_bin(errors, config.bin_shift)
                entry = BINS * steps[lane] + bin_value
                hist[lane, entry] = hist_increment(int(hist[lane, entry]))
                beats.append(tally(lane, steps[lane], pass_number, codeword, bin_value, errors, weak))
                if bin_value >= config.fail_bin:
                    failures[lane] += 1
        records.append(PassRecord(pass_number, steps, active, failures))

        # next-step decision
        for lane in active_lanes:
            s = state[lane]
            s.passes += 1
            s.failures += failures[lane]
            if s.failures >= config.target_fails or s.passes >= max_passes:
                s.step += stride
                s.passes = 0
                s.failures = 0
        pass_number += 1

    fit = extrapolate(hist, config.fail_bin, config.min_codewords, config.target_step, lanes)
    lanes_done = sum(1 << lane for lane in range(lanes) if state[lane].done(config))
    status = {
        CORE_STATUS: 1 | (fit.valid << 2) | (lanes_done << 8),
        PASS_COUNT: pass_number & MASK32,
        BEAT_COUNT: len(beats) & MASK32,
        FIT_SLOPE: fit.slope,
        FIT_INTERCEPT: fit.intercept,
        FIT_PREDICTION: fit.prediction,
        FIT_STEPS: fit.steps,
    }
    for lane in range(lanes):
        status[LANE_STATE + 4 * lane] = state[lane].register(config)
    return CampaignResult(config, lanes, beats, hist, fit, state, records, status)
