import os
import shutil
import tempfile
import unittest

import gen_cases
import vber_model as model
from test_campaign import case_folder

CASES = ("codeword_16", "codeword_240")


def config(words, symbols=256):
    return model.Config.from_registers({"SECTOR_WORDS": words, "CODEWORD": symbols})


def answer(command, words=2560, symbols=256, **state):
    return model.command_answer(command, {"SECTOR_WORDS": words, "CODEWORD": symbols}, **state)


class SupportTest(unittest.TestCase):
    def test_sector_words(self):
        supported = {words: config(words).capture_supported() for words in (0, 4, 5, 6, 2555, 2560, 2565, 4095)}
        self.assertEqual(supported, {0: False, 4: False, 5: True, 6: False, 2555: True, 2560: True, 2565: False,
                                     4095: False})

    def test_every_sector_length(self):
        for words in range(4096):
            expected = words % 5 == 0 and 5 <= words <= 2560
            self.assertEqual(config(words).capture_supported(), expected, words)

    def test_codeword_symbols(self):
        # 150 words hold 240 symbols, which 15 and 16 both divide
        supported = {symbols: config(150, symbols).campaign_supported()
                     for symbols in (0, 8, 15, 16, 17, 80, 240, 241, 480, 8191)}
        self.assertEqual(supported, {0: False, 8: False, 15: False, 16: True, 17: False, 80: True, 240: True,
                                     241: False, 480: False, 8191: False})

    def test_short_sector_has_no_campaign(self):
        # 5 words hold 8 symbols, fewer than the smallest codeword
        self.assertTrue(config(5).capture_supported())
        self.assertFalse(any(config(5, symbols).campaign_supported() for symbols in range(8192)))

    def test_campaign_needs_a_supported_sector(self):
        self.assertFalse(config(2565, 19).campaign_supported())
        self.assertFalse(config(0, 16).campaign_supported())

    def test_reset_values(self):
        reset = model.Config.from_registers()
        self.assertTrue(reset.capture_supported())
        self.assertTrue(reset.campaign_supported())

    def test_campaign_refuses_the_same(self):
        for words, symbols in ((150, 15), (150, 17), (4, 16), (2565, 19), (5, 16)):
            with self.assertRaises(ValueError):
                model.campaign({"SECTOR_WORDS": words, "CODEWORD": symbols}, samples=[0] * 16 * 2565)


class CommandTest(unittest.TestCase):
    def test_refused_for_settings(self):
        result = answer(model.COMMAND_CAPTURE, words=4)
        self.assertEqual((result.error, result.start, result.settings_refused), (True, 0, True))
        result = answer(model.COMMAND_CAMPAIGN, words=150, symbols=15)
        self.assertEqual((result.error, result.start, result.settings_refused), (True, 0, True))

    def test_capture_ignores_the_codeword(self):
        result = answer(model.COMMAND_CAPTURE, words=150, symbols=15, settings_refused=True)
        self.assertEqual((result.error, result.start, result.settings_refused), (False, 1, False))

    def test_accepted_clears_the_flag(self):
        result = answer(model.COMMAND_CAMPAIGN, words=150, symbols=240, settings_refused=True)
        self.assertEqual((result.error, result.start, result.settings_refused), (False, 2, False))

    def test_other_refusals_take_precedence(self):
        cases = [(model.COMMAND_CAMPAIGN, {"busy": True}),
                 (model.COMMAND_CAPTURE | model.COMMAND_CAMPAIGN, {}),
                 (model.COMMAND_CAPTURE, {"core_in_reset": True})]
        for command, state in cases:
            result = answer(command, words=4, symbols=15, settings_refused=True, **state)
            self.assertEqual((result.error, result.start, result.settings_refused), (True, 0, False), command)

    def test_abort_and_no_bit_are_not_checked(self):
        for command in (0, model.COMMAND_ABORT):
            for flag in (False, True):
                result = answer(command, words=4, symbols=15, settings_refused=flag)
                self.assertEqual((result.error, result.start, result.abort, result.settings_refused),
                                 (False, 0, False, flag))
        result = answer(model.COMMAND_ABORT, words=4, busy=True)
        self.assertEqual((result.error, result.abort), (False, True))

    def test_abort_in_core_reset(self):
        result = answer(model.COMMAND_ABORT, words=4, core_in_reset=True, settings_refused=True)
        self.assertEqual((result.error, result.settings_refused), (True, True))

    def test_unused_bits(self):
        result = answer(0x100 | model.COMMAND_CAPTURE, words=4)
        self.assertEqual((result.error, result.settings_refused), (True, True))


class WaitStateTest(unittest.TestCase):
    def test_counts(self):
        self.assertEqual([model.command_low_cycles(k) for k in range(17)], [15 - k for k in range(14)] + [1, 1, 1])
        self.assertEqual(model.command_low_cycles(), 1)

    def test_error_adds_its_first_cycle(self):
        self.assertEqual(model.command_low_cycles(0, error=True), 16)
        self.assertEqual(model.command_low_cycles(None, error=True), 2)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        names = ("config.hex", "sector.hex", "expect_beats.hex", "expect_hist.hex", "expect_status.hex")
        for case in CASES:
            source = case_folder(os.path.join("settings", case))
            with tempfile.TemporaryDirectory() as folder:
                shutil.copy(os.path.join(source, "case.json"), folder)
                result = gen_cases.generate(folder)
                self.assertTrue(result.config.campaign_supported())
                for name in names:
                    with open(os.path.join(folder, name)) as new, open(os.path.join(source, name)) as old:
                        self.assertEqual(new.read(), old.read(), "%s %s" % (case, name))


if __name__ == "__main__":
    unittest.main()
