import json
import os
import shutil
import tempfile
import unittest

import numpy as np

import gen_cases
import vber_model as model


def case_folder(name):
    # a patched copy of the model is tested from the checkout, whose cases it then takes
    for root in (os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."), os.getcwd()):
        folder = os.path.join(root, "tests", "cases", name)
        if os.path.isdir(folder):
            return folder
    return os.path.join("tests", "cases", name)


SMOKE = case_folder("smoke")
PRELOAD = case_folder("preload")


def clean_sector(registers, words=40):
    config = model.Config.from_registers(registers)
    return model.make_sector(config.prbs_seed, words, 1, 0.0, config.gain)


def steps_register(start=0, stride=4, last=15, fail_bin=1, bin_shift=0, weak=8):
    return start | (stride << 4) | (last << 8) | (fail_bin << 12) | (bin_shift << 16) | (weak << 24)


def quiet(registers):
    registers = dict(registers)
    registers.update({"NOISE_AMP%d" % i: 0 for i in range(16)})
    registers.setdefault("SECTOR_WORDS", 40)
    registers.setdefault("CODEWORD", 16)
    return registers


class PolicyTest(unittest.TestCase):
    def run_campaign(self, registers, lanes=4, amp=None):
        registers = quiet(registers)
        if amp is not None:
            registers.update({"NOISE_AMP%d" % i: amp for i in range(16)})
        return model.campaign(registers, lanes=lanes, samples=clean_sector(registers))

    def test_max_passes_without_failures(self):
        # four steps a lane, two passes each, four codewords a pass
        result = self.run_campaign({"POLICY": 0x00020010, "STEPS": steps_register()})
        self.assertEqual(len(result.passes), 8)
        self.assertEqual(len(result.beats), 8 * 4 * 4)
        self.assertEqual([r.steps for r in result.passes[:3]], [[0, 1, 2, 3], [0, 1, 2, 3], [4, 5, 6, 7]])
        self.assertEqual(int(result.hist.sum()), 128)
        self.assertEqual(result.hist[2, 16 * 10], 8)
        self.assertEqual(result.status[model.PASS_COUNT], 8)
        self.assertEqual(result.status[model.BEAT_COUNT], 128)
        self.assertEqual(result.status[model.CORE_STATUS], 0x0F01)
        self.assertEqual([result.status[model.LANE_STATE + 4 * l] for l in range(4)], [0x10, 0x11, 0x12, 0x13])

    def test_zero_means_one_and_sixteen(self):
        result = self.run_campaign({"POLICY": 0x00000010, "STEPS": steps_register(stride=0)})
        self.assertEqual(len(result.passes), 1)
        self.assertEqual([result.status[model.LANE_STATE + 4 * l] & 0x1F for l in range(4)],
                         [0x10, 0x11, 0x12, 0x13])

    def test_target_fails(self):
        # every codeword fails under full noise, so four failures end a step after one pass
        result = self.run_campaign({"POLICY": 0x00080004, "STEPS": steps_register(start=8, stride=2),
                                    "FIT": 1}, amp=255)
        self.assertEqual(len(result.passes), 4)
        self.assertEqual(result.passes[0].failures, [4, 4, 4, 4])
        self.assertEqual([r.steps for r in result.passes], [[8, 9, 10, 11], [10, 11, 12, 13],
                                                            [12, 13, 14, 15], [14, 15, 16, 17]])
        self.assertEqual([r.active for r in result.passes][-1], [True, True, False, False])
        # every step has y = 0, so the fit is valid and flat
        self.assertEqual(result.status[model.CORE_STATUS], 0x0F05)
        self.assertEqual((result.fit.steps, result.fit.slope, result.fit.prediction), (8, 0, 0))

    def test_done_lanes_send_nothing(self):
        result = self.run_campaign({"POLICY": 0x00010010, "STEPS": steps_register(start=13, last=14)}, lanes=5)
        self.assertEqual(len(result.passes), 1)
        lanes = sorted({model.tally_fields(b)["lane"] for b in result.beats})
        self.assertEqual(lanes, [0, 1])
        self.assertEqual(result.status[model.CORE_STATUS], 0x1F01)
        self.assertEqual(int(result.hist[2:].sum()), 0)

    def test_nothing_to_run(self):
        result = self.run_campaign({"STEPS": steps_register(start=15, last=14)})
        self.assertEqual((len(result.passes), len(result.beats)), (0, 0))
        self.assertEqual(result.status[model.CORE_STATUS], 0x0F01)

    def test_beat_order(self):
        result = self.run_campaign({"POLICY": 0x00020010, "STEPS": steps_register(start=12)}, amp=60)
        keys = [(f["pass"], f["codeword"], f["lane"]) for f in map(model.tally_fields, result.beats)]
        self.assertEqual(keys, sorted(keys))
        self.assertEqual(len(keys), 2 * 4 * 4)
        for beat in result.beats:
            fields = model.tally_fields(beat)
            self.assertEqual(fields["bin"], min(fields["errors"], 15))

    def test_noise_runs_on_across_passes(self):
        # lane 0 stays at step 12 for three passes, lane 1 is done from the start
        base = {"POLICY": 0x0003FFFF, "STEPS": steps_register(start=12, last=12)}
        result = self.run_campaign(base, lanes=2, amp=80)
        registers = quiet(base)
        registers.update({"NOISE_AMP%d" % i: 80 for i in range(16)})
        samples = clean_sector(registers)
        config = model.Config.from_registers(registers)
        reference = model.prbs31(config.prbs_seed, config.samples)
        passes, _ = model.noise_stream(config.noise_seed, 0, config.noise_amp, [12, 12, 12], config.samples)
        self.assertEqual(len(result.passes), 3)
        for number in range(3):
            bits, rels = model.sova(model.add_noise(samples, passes[number]), config.gain)
            errors, weak = model.symbol_count(bits, rels, reference, 16, 8)
            fields = [model.tally_fields(b) for b in result.beats if model.tally_fields(b)["pass"] == number]
            self.assertEqual([f["lane"] for f in fields], [0] * 4)
            self.assertEqual([f["errors"] for f in fields], errors)
            self.assertEqual([f["weak"] for f in fields], weak)
        self.assertGreater(sum(f["errors"] for f in map(model.tally_fields, result.beats)), 0)

    def test_preload_adds_and_saturates(self):
        registers = {"STEPS": steps_register(stride=1)}
        plain = self.run_campaign(registers, amp=60)
        preload = [0] * model.HIST_ENTRIES
        preload[0] = 1000
        preload[1] = model.HIST_MAX - 1
        preload[17] = model.HIST_MAX
        registers = quiet(registers)
        registers.update({"NOISE_AMP%d" % i: 60 for i in range(16)})
        loaded = model.campaign(registers, lanes=4, samples=clean_sector(registers), preload=preload)
        self.assertEqual(loaded.beats, plain.beats)
        for lane in range(4):
            for entry in range(model.HIST_ENTRIES):
                expected = min(preload[entry] + int(plain.hist[lane, entry]), model.HIST_MAX)
                self.assertEqual(int(loaded.hist[lane, entry]), expected)
        with self.assertRaises(ValueError):
            model.campaign(registers, lanes=4, samples=clean_sector(registers), preload=preload[:-1])

    def test_out_of_range(self):
        with self.assertRaises(ValueError):
            model.campaign({"SECTOR_WORDS": 41, "CODEWORD": 16}, samples=np.zeros(656))
        with self.assertRaises(ValueError):
            model.campaign({"SECTOR_WORDS": 40, "CODEWORD": 15}, samples=np.zeros(640))


class GeneratorTest(unittest.TestCase):
    def test_smoke_case_files(self):
        with tempfile.TemporaryDirectory() as folder:
            shutil.copy(os.path.join(SMOKE, "case.json"), folder)
            result = gen_cases.generate(folder)

            def read(name):
                with open(os.path.join(folder, name)) as handle:
                    return [int(line, 16) for line in handle]

            config = read("config.hex")
            self.assertEqual(config[0], 24)
            self.assertEqual(config[1:5], [0x014, 40, 0x018, 16])
            self.assertEqual(config[-2:], [0x07C, 64])
            self.assertEqual(len(read("sector.hex")), 80)
            beats = read("expect_beats.hex")
            self.assertEqual(beats[0], len(beats) - 1)
            self.assertEqual(beats[1:], result.beats)
            hist = read("expect_hist.hex")
            self.assertEqual(len(hist), 4 * 256)
            for beat in beats[1:]:
                fields = model.tally_fields(beat)
                self.assertGreater(hist[256 * fields["lane"] + 16 * fields["step"] + fields["bin"]], 0)
            self.assertEqual(sum(hist), beats[0])
            status = read("expect_status.hex")
            pairs = dict(zip(status[1::2], status[2::2]))
            self.assertEqual(status[0], len(pairs))
            self.assertEqual(pairs[model.CORE_STATUS] & 0xFF03, 0x0F01)
            with open(os.path.join(folder, "case.json")) as handle:
                case = json.load(handle)
            self.assertEqual(case["lanes"], 4)
            self.assertEqual(pairs[model.BEAT_COUNT], beats[0])

    def test_committed_smoke_is_current(self):
        with tempfile.TemporaryDirectory() as folder:
            shutil.copy(os.path.join(SMOKE, "case.json"), folder)
            gen_cases.generate(folder)
            for name in ("config.hex", "sector.hex", "expect_beats.hex", "expect_hist.hex", "expect_status.hex"):
                with open(os.path.join(folder, name)) as new, open(os.path.join(SMOKE, name)) as old:
                    self.assertEqual(new.read(), old.read(), name)

    def test_committed_preload_is_current(self):
        names = ("config.hex", "sector.hex", "expect_beats.hex", "expect_hist.hex", "expect_status.hex",
                 "preload.hex")
        with tempfile.TemporaryDirectory() as folder:
            shutil.copy(os.path.join(PRELOAD, "case.json"), folder)
            gen_cases.generate(folder, header=True)
            for name in names:
                with open(os.path.join(folder, name)) as new, open(os.path.join(PRELOAD, name)) as old:
                    self.assertEqual(new.read(), old.read(), name)


if __name__ == "__main__":
    unittest.main()
