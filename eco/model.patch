--- a/model/README.rst
+++ b/model/README.rst
@@ -56,8 +56,23 @@
 
 ``registers`` is a dictionary of register names (``SECTOR_WORDS``, ``NOISE_AMP3``, and so on) to
 whole 32-bit values, and registers not given take their reset values. The model refuses settings
-outside the range of the interface document (SECTOR_WORDS not a multiple of 5, CW_SYMBOLS below 16
-or not a divisor of N/10) with a ``ValueError``, because their results are not specified.
+that the interface document's settings check does not support (SECTOR_WORDS not a multiple of 5
+from 5 to 2,560, CW_SYMBOLS below 16 or not a divisor of N/10) with a ``ValueError``, as the block
+refuses a command with them.
+
+The settings check itself is modelled at the register level by these functions:
+
+===============================================  ===============================================
+Function                                         Result
+===============================================  ===============================================
+``Config.capture_supported()``,                  whether a capture or a campaign command passes
+``Config.campaign_supported()``                  the settings check
+``command_answer(command, registers, busy,       ``CommandAnswer`` with ``error``, ``start``,
+core_in_reset, settings_refused)``               ``abort`` and STATUS[4] after the write
+``command_low_cycles(k, error)``                 cycles with ahb_hreadyout low in a COMMAND write
+                                                 k cycles after a write to SECTOR_WORDS or
+                                                 CODEWORD (None: no check running)
+===============================================  ===============================================
 
 Running
 -------
@@ -66,10 +81,18 @@
 
     python3 -m unittest discover -s model
 
+The tests read the committed cases under ``tests/cases`` beside the model, or else under the
+working folder, so the patched copy of release 1.1 is tested from the checkout's root::
+
+    python3 -m unittest discover -s build/eco/src/model
+
 A test case is generated from its folder, and several folders may be given at once::
 
     python3 model/gen_cases.py tests/cases/smoke
 
+The cases ``tests/cases/settings/codeword_16`` and ``codeword_240`` hold the smallest and the
+largest codeword that a sector of 150 words supports, and are written the same way.
+
 With ``--trace DIR`` the generator also writes ``trace_p<pass>_l<lane>.hex`` for every pass and
 active lane of one case, for debugging a lane. Each line is one sample: the noise generator state
 after its step in bits 31:0, the sample in 39:32, the noisy sample z in 47:40, the reference bit in
--- a/model/test_campaign.py
+++ b/model/test_campaign.py
@@ -9,8 +9,18 @@
 import gen_cases
 import vber_model as model
 
-SMOKE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "smoke")
-PRELOAD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "preload")
+
+def case_folder(name):
+    # a patched copy of the model is tested from the checkout, whose cases it then takes
+    for root in (os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."), os.getcwd()):
+        folder = os.path.join(root, "tests", "cases", name)
+        if os.path.isdir(folder):
+            return folder
+    return os.path.join("tests", "cases", name)
+
+
+SMOKE = case_folder("smoke")
+PRELOAD = case_folder("preload")
 
 
 def clean_sector(registers, words=40):
--- a/model/test_settings.py
+++ b/model/test_settings.py
@@ -0,0 +1,125 @@
+import os
+import shutil
+import tempfile
+import unittest
+
+import gen_cases
+import vber_model as model
+from test_campaign import case_folder
+
+CASES = ("codeword_16", "codeword_240")
+
+
+def config(words, symbols=256):
+    return model.Config.from_registers({"SECTOR_WORDS": words, "CODEWORD": symbols})
+
+
+def answer(command, words=2560, symbols=256, **state):
+    return model.command_answer(command, {"SECTOR_WORDS": words, "CODEWORD": symbols}, **state)
+
+
+class SupportTest(unittest.TestCase):
+    def test_sector_words(self):
+        supported = {words: config(words).capture_supported() for words in (0, 4, 5, 6, 2555, 2560, 2565, 4095)}
+        self.assertEqual(supported, {0: False, 4: False, 5: True, 6: False, 2555: True, 2560: True, 2565: False,
+                                     4095: False})
+
+    def test_every_sector_length(self):
+        for words in range(4096):
+            expected = words % 5 == 0 and 5 <= words <= 2560
+            self.assertEqual(config(words).capture_supported(), expected, words)
+
+    def test_codeword_symbols(self):
+        # 150 words hold 240 symbols, which 15 and 16 both divide
+        supported = {symbols: config(150, symbols).campaign_supported()
+                     for symbols in (0, 8, 15, 16, 17, 80, 240, 241, 480, 8191)}
+        self.assertEqual(supported, {0: False, 8: False, 15: False, 16: True, 17: False, 80: True, 240: True,
+                                     241: False, 480: False, 8191: False})
+
+    def test_short_sector_has_no_campaign(self):
+        # 5 words hold 8 symbols, fewer than the smallest codeword
+        self.assertTrue(config(5).capture_supported())
+        self.assertFalse(any(config(5, symbols).campaign_supported() for symbols in range(8192)))
+
+    def test_campaign_needs_a_supported_sector(self):
+        self.assertFalse(config(2565, 19).campaign_supported())
+        self.assertFalse(config(0, 16).campaign_supported())
+
+    def test_reset_values(self):
+        reset = model.Config.from_registers()
+        self.assertTrue(reset.capture_supported())
+        self.assertTrue(reset.campaign_supported())
+
+    def test_campaign_refuses_the_same(self):
+        for words, symbols in ((150, 15), (150, 17), (4, 16), (2565, 19), (5, 16)):
+            with self.assertRaises(ValueError):
+                model.campaign({"SECTOR_WORDS": words, "CODEWORD": symbols}, samples=[0] * 16 * 2565)
+
+
+class CommandTest(unittest.TestCase):
+    def test_refused_for_settings(self):
+        result = answer(model.COMMAND_CAPTURE, words=4)
+        self.assertEqual((result.error, result.start, result.settings_refused), (True, 0, True))
+        result = answer(model.COMMAND_CAMPAIGN, words=150, symbols=15)
+        self.assertEqual((result.error, result.start, result.settings_refused), (True, 0, True))
+
+    def test_capture_ignores_the_codeword(self):
+        result = answer(model.COMMAND_CAPTURE, words=150, symbols=15, settings_refused=True)
+        self.assertEqual((result.error, result.start, result.settings_refused), (False, 1, False))
+
+    def test_accepted_clears_the_flag(self):
+        result = answer(model.COMMAND_CAMPAIGN, words=150, symbols=240, settings_refused=True)
+        self.assertEqual((result.error, result.start, result.settings_refused), (False, 2, False))
+
+    def test_other_refusals_take_precedence(self):
+        cases = [(model.COMMAND_CAMPAIGN, {"busy": True}),
+                 (model.COMMAND_CAPTURE | model.COMMAND_CAMPAIGN, {}),
+                 (model.COMMAND_CAPTURE, {"core_in_reset": True})]
+        for command, state in cases:
+            result = answer(command, words=4, symbols=15, settings_refused=True, **state)
+            self.assertEqual((result.error, result.start, result.settings_refused), (True, 0, False), command)
+
+    def test_abort_and_no_bit_are_not_checked(self):
+        for command in (0, model.COMMAND_ABORT):
+            for flag in (False, True):
+                result = answer(command, words=4, symbols=15, settings_refused=flag)
+                self.assertEqual((result.error, result.start, result.abort, result.settings_refused),
+                                 (False, 0, False, flag))
+        result = answer(model.COMMAND_ABORT, words=4, busy=True)
+        self.assertEqual((result.error, result.abort), (False, True))
+
+    def test_abort_in_core_reset(self):
+        result = answer(model.COMMAND_ABORT, words=4, core_in_reset=True, settings_refused=True)
+        self.assertEqual((result.error, result.settings_refused), (True, True))
+
+    def test_unused_bits(self):
+        result = answer(0x100 | model.COMMAND_CAPTURE, words=4)
+        self.assertEqual((result.error, result.settings_refused), (True, True))
+
+
+class WaitStateTest(unittest.TestCase):
+    def test_counts(self):
+        self.assertEqual([model.command_low_cycles(k) for k in range(17)], [15 - k for k in range(14)] + [1, 1, 1])
+        self.assertEqual(model.command_low_cycles(), 1)
+
+    def test_error_adds_its_first_cycle(self):
+        self.assertEqual(model.command_low_cycles(0, error=True), 16)
+        self.assertEqual(model.command_low_cycles(None, error=True), 2)
+
+
+class CaseFileTest(unittest.TestCase):
+    def test_committed_cases_are_current(self):
+        names = ("config.hex", "sector.hex", "expect_beats.hex", "expect_hist.hex", "expect_status.hex")
+        for case in CASES:
+            source = case_folder(os.path.join("settings", case))
+            with tempfile.TemporaryDirectory() as folder:
+                shutil.copy(os.path.join(source, "case.json"), folder)
+                result = gen_cases.generate(folder)
+                self.assertTrue(result.config.campaign_supported())
+                for name in names:
+                    with open(os.path.join(folder, name)) as new, open(os.path.join(source, name)) as old:
+                        self.assertEqual(new.read(), old.read(), "%s %s" % (case, name))
+
+
+if __name__ == "__main__":
+    unittest.main()
--- a/model/vber_model.py
+++ b/model/vber_model.py
@@ -109,14 +109,69 @@
     def samples(self):
         return 16 * self.sector_words
 
+    def capture_supported(self):
+        return self.sector_words % 5 == 0 and 5 <= self.sector_words <= SAMPLE_MACROS * MACRO_WORDS
+
+    def campaign_supported(self):
+        symbols = self.samples // 10
+        return self.capture_supported() and self.cw_symbols >= 16 and symbols % self.cw_symbols == 0
+
     def check(self):
-        n = self.samples
-        if self.sector_words == 0 or n % 10:
-            raise ValueError("SECTOR_WORDS %d is not a multiple of 5" % self.sector_words)
-        if self.sector_words > SAMPLE_MACROS * MACRO_WORDS:
-            raise ValueError("SECTOR_WORDS %d exceeds the buffer" % self.sector_words)
-        if self.cw_symbols < 16 or (n // 10) % self.cw_symbols:
-            raise ValueError("CW_SYMBOLS %d does not divide %d symbols" % (self.cw_symbols, n // 10))
+        if not self.capture_supported():
+            raise ValueError("SECTOR_WORDS %d is not a multiple of 5 from 5 to %d"
+                             % (self.sector_words, SAMPLE_MACROS * MACRO_WORDS))
+        if not self.campaign_supported():
+            raise ValueError("CW_SYMBOLS %d is below 16 or does not divide %d symbols"
+                             % (self.cw_symbols, self.samples // 10))
+
+
+# settings check of a COMMAND write
+
+COMMAND_CAPTURE = 1
+COMMAND_CAMPAIGN = 2
+COMMAND_ABORT = 4
+CHECK_CYCLES = 15
+
+
+@dataclass
+class CommandAnswer:
+    error: bool
+    start: int
+    abort: bool
+    settings_refused: bool
+
+
+def command_answer(command, registers=None, busy=False, core_in_reset=False, settings_refused=False):
+    """Answer to a COMMAND write, and STATUS[4] after it.
+
+    start is the command that begins (1 capture, 2 campaign, 0 none), and abort tells whether an
+    abort is taken. settings_refused is STATUS[4] before the write.
+    """
+    config = Config.from_registers(registers)
+    capture = bool(command & COMMAND_CAPTURE)
+    campaign = bool(command & COMMAND_CAMPAIGN)
+    other = (capture and campaign) or ((capture or campaign) and busy) or ((command & 7) != 0 and core_in_reset)
+    settings = not other and ((capture and not config.capture_supported())
+                              or (campaign and not config.campaign_supported()))
+    error = other or settings
+    if capture or campaign:
+        settings_refused = settings
+    start = 0 if error else command & (COMMAND_CAPTURE | COMMAND_CAMPAIGN)
+    abort = not error and (command & 7) == COMMAND_ABORT and busy
+    return CommandAnswer(error, start, abort, settings_refused)
+
+
+def command_low_cycles(since_settings_write=None, error=False):
+    """Cycles with ahb_hreadyout low in a COMMAND write.
+
+    since_settings_write is k, the cycles from the end of the last OKAY write to SECTOR_WORDS or
+    CODEWORD to the start of the command's data phase (0 for a write straight after it), or None
+    when the check has long ended. An ERROR answer adds its first cycle.
+    """
+    waits = 1
+    if since_settings_write is not None:
+        waits = max(1, CHECK_CYCLES - since_settings_write)
+    return waits + int(bool(error))
 
 
 # capture layout
