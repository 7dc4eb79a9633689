--- a/model/fiber.py
+++ b/model/fiber.py
@@ -46,8 +46,13 @@
 ADDRESS_SHOTS   = 0x01
 ADDRESS_SCALE   = 0x02
 ADDRESS_CONTROL = 0x03
+ADDRESS_FORMAT  = 0x04
 ADDRESS_COEF    = 0x40
 
+# Sample formats, bit 0 of FORMAT
+TWOS_COMPLEMENT = 0
+OFFSET_BINARY   = 1
+
 
 # =============================================================================
 # Arithmetic helpers
@@ -75,6 +80,27 @@
     return stream[t]
 
 
+def tap_value(sample, sample_format=TWOS_COMPLEMENT):
+    """Signed value of a pin sample at a tap read.
+
+    The sample is the 12-bit code at the pins, given signed or unsigned. In
+    offset binary bit 11 is inverted, so a cleared delay line entry (0)
+    reads as -2048.
+    """
+    sample = int(sample)
+    if not -(1 << (SAMPLE_BITS - 1)) <= sample < (1 << SAMPLE_BITS):
+        raise OverflowError(f"x = {sample} is no {SAMPLE_BITS}-bit code")
+    if sample_format == TWOS_COMPLEMENT:
+        return to_signed(sample, SAMPLE_BITS)
+    return to_signed(sample ^ (1 << (SAMPLE_BITS - 1)), SAMPLE_BITS)
+
+
+def offset_binary(stream):
+    """Pin codes of a two's complement signal in offset binary."""
+    return [(check_signed(int(value), SAMPLE_BITS, "x") + (1 << (SAMPLE_BITS - 1))) & ((1 << SAMPLE_BITS) - 1)
+            for value in stream]
+
+
 def tone_of_output(p):
     """Tone number carried by FFT output Z(p)."""
     return 2 * p if p < 4 else 2 * (7 - p) + 1
@@ -84,7 +110,7 @@
 # Channelizer
 # =============================================================================
 
-def branch_sums(stream, frame_start, taps, coefficients):
+def branch_sums(stream, frame_start, taps, coefficients, sample_format=TWOS_COMPLEMENT):
     """u(0) to u(15) of the frame whose sample 0 is stream[frame_start]."""
     u = [0] * (2 * BRANCHES)
     for q in range(BRANCHES):
@@ -92,7 +118,7 @@
         odd = 0
         for i in range(taps):
             sign = -1 if (i // 2) % 2 else 1
-            x = check_signed(int(sample_at(stream, frame_start - BRANCHES * i + q)), SAMPLE_BITS, "x")
+            x = tap_value(sample_at(stream, frame_start - BRANCHES * i + q), sample_format)
             h = check_signed(int(coefficients[BRANCHES * i + 7 - q]), COEF_BITS, "h")
             product = check_signed(sign * h * x, PRODUCT_BITS, "p")
             if i % 2:
@@ -171,9 +197,9 @@
     return check_stage(a, STAGE_BITS[2], "A")
 
 
-def frame_tones(stream, frame_start, taps, coefficients):
+def frame_tones(stream, frame_start, taps, coefficients, sample_format=TWOS_COMPLEMENT):
     """Tones 0 to 7 as (re, im) of the frame whose sample 0 is stream[frame_start]."""
-    a = fft8(twiddle_inputs(branch_sums(stream, frame_start, taps, coefficients)))
+    a = fft8(twiddle_inputs(branch_sums(stream, frame_start, taps, coefficients, sample_format)))
     tones = [None] * TONES
     for r in range(8):
         tones[tone_of_output(BIT_REVERSED[r])] = a[r]
@@ -188,12 +214,12 @@
     return min((re * re + im * im) >> scale, (1 << POWER_BITS) - 1)
 
 
-def window_sums(stream, shot_starts, bins, taps, coefficients, scale):
+def window_sums(stream, shot_starts, bins, taps, coefficients, scale, sample_format=TWOS_COMPLEMENT):
     """Sums at index bin * 8 + tone over the shots, bins 0 to bins (the BINS register)."""
     sums = [0] * SUM_WORDS
     for start in shot_starts:
         for bin_number in range(bins + 1):
-            tones = frame_tones(stream, start + BRANCHES * bin_number, taps, coefficients)
+            tones = frame_tones(stream, start + BRANCHES * bin_number, taps, coefficients, sample_format)
             for tone, (re, im) in enumerate(tones):
                 index = bin_number * TONES + tone
                 sums[index] = (sums[index] + tone_power(re, im, scale)) & SUM_MASK
@@ -359,9 +385,10 @@
     shots: int = SHOT_CYCLES - 1
     scale: int = 0
     coefficients: list = field(default_factory=lambda: [0] * (BRANCHES * TAPS))
+    sample_format: int = TWOS_COMPLEMENT
 
     def write(self, address, value):
-        """Apply one write, returning "end" for an end-of-window command, "config" for COEF or SCALE."""
+        """Apply one write, returning "end" for an end-of-window command, "config" for COEF, SCALE or FORMAT."""
         value &= 0xFFFF
         if address == ADDRESS_BINS:
             self.bins = value & 0x1FF
@@ -372,6 +399,9 @@
             return "config"
         elif address == ADDRESS_CONTROL:
             return "end" if value & 1 else None
+        elif address == ADDRESS_FORMAT:
+            self.sample_format = value & 1
+            return "config"
         elif ADDRESS_COEF <= address < ADDRESS_COEF + BRANCHES * TAPS:
             self.coefficients[address - ADDRESS_COEF] = to_signed(value, COEF_BITS)
             return "config"
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -122,6 +122,37 @@
         fiber.frame_tones(padded, 64, fiber.TAPS, coefficients)
 
 
+def test_tap_value_of_either_format():
+    assert [fiber.tap_value(code) for code in (0x000, 0x7FF, 0x800, 0xFFF, -1)] == [0, 2047, -2048, -1, -1]
+    assert [fiber.tap_value(code, fiber.OFFSET_BINARY) for code in (0x000, 0x7FF, 0x800, 0xFFF)] == \
+        [-2048, -1, 0, 2047]
+    assert fiber.offset_binary([-2048, -1, 0, 2047]) == [0x000, 0x7FF, 0x800, 0xFFF]
+    with pytest.raises(OverflowError):
+        fiber.tap_value(0x1000)
+
+
+def test_offset_binary_gives_the_same_tones_and_sums():
+    generator = random.Random(3)
+    signal = [generator.randint(-2048, 2047) for _ in range(1200)] + [-2048, 2047] * 8
+    codes = fiber.offset_binary(signal)
+    coefficients = [generator.randint(-32768, 32767) for _ in range(8 * fiber.TAPS)]
+    for frame_start in (0, 8, 24, 512, 1192):
+        assert fiber.frame_tones(codes, frame_start, fiber.TAPS, coefficients, fiber.OFFSET_BINARY) != \
+            fiber.frame_tones(codes, frame_start, fiber.TAPS, coefficients)
+    for frame_start in (24, 512, 1192):
+        assert fiber.frame_tones(codes, frame_start, fiber.TAPS, coefficients, fiber.OFFSET_BINARY) == \
+            fiber.frame_tones(signal, frame_start, fiber.TAPS, coefficients)
+    assert fiber.window_sums(codes, [64], 63, fiber.TAPS, coefficients, 12, fiber.OFFSET_BINARY) == \
+        fiber.window_sums(signal, [64], 63, fiber.TAPS, coefficients, 12)
+
+
+def test_cleared_samples_read_as_minus_2048_in_offset_binary():
+    coefficients = lowpass_prototype(8 * fiber.TAPS, 1 / 32)
+    codes = fiber.offset_binary([1000] * 64)
+    assert fiber.frame_tones(codes, 0, fiber.TAPS, coefficients, fiber.OFFSET_BINARY) == \
+        fiber.frame_tones([-2048] * 64 + [1000] * 64, 64, fiber.TAPS, coefficients)
+
+
 def test_window_sums_wrap_modulo_2_32():
     coefficients = [32767 if n < 16 else 0 for n in range(8 * fiber.TAPS)]
     stream = [2047] * 9000
@@ -204,6 +235,20 @@
     assert registers.write(0x80, 0x0001) is None
 
 
+def test_format_register_apart_from_scale():
+    registers = fiber.FiberRegisters()
+    assert registers.sample_format == fiber.TWOS_COMPLEMENT
+    assert registers.write(0x02, 0x0006) == "config" and registers.scale == 6
+    assert registers.write(0x04, 0xFFE1) == "config"
+    assert registers.sample_format == fiber.OFFSET_BINARY and registers.scale == 6
+    assert registers.write(0x02, 0x0020) == "config"
+    assert registers.sample_format == fiber.OFFSET_BINARY and registers.scale == 0
+    assert registers.write(0x04, 0x0002) == "config" and registers.sample_format == fiber.TWOS_COMPLEMENT
+    for address in (0x05, 0x0C, 0x14, 0x84, 0x404):
+        assert registers.write(address, 0x0001) is None
+    assert registers.sample_format == fiber.TWOS_COMPLEMENT
+
+
 # =============================================================================
 # Shots and windows
 # =============================================================================
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -3,6 +3,7 @@
 # make_cases.py : testbench case files from the reference model
 # -----------------------------------------------------------------------------
 
+import argparse
 import math
 import pathlib
 import random
@@ -14,6 +15,8 @@
 from model import fiber, fitter, spine  # noqa: E402
 
 CASES = ROOT / "tests" / "cases"
+FORMAT_CASES = ROOT / "tests" / "cases_format"
+output = CASES
 BANNER = "// generated by tests/make_cases.py from the reference model; do not edit\n"
 
 # The partition is built with its default TAPS, which no bench can override
@@ -28,6 +31,12 @@
 
 OUTER_OF     = {1: 0, 2: 3}
 
+# A FORMAT write ahead of a window opening: the write is posted FORMAT_LEAD
+# cycles before the window opens, and the trigger follows TRIGGER_LAG cycles
+# after the opening.
+FORMAT_LEAD  = 10
+TRIGGER_LAG  = 6
+
 
 # =============================================================================
 # Signals
@@ -98,7 +107,7 @@
 # =============================================================================
 
 def write_hex(name, values, digits):
-    path = CASES / name
+    path = output / name
     with open(path, "w") as handle:
         handle.write(BANNER)
         for value in values:
@@ -135,7 +144,7 @@
     OPS = {"end": 0x00, "setup": 0x01, "wait": 0x02, "reset": 0x03, "seek": 0x04, "trigger": 0x05,
            "down": 0x06, "wait_down": 0x07, "wait_up": 0x08, "up_credits": 0x09, "grant": 0x0A,
            "mark": 0x0B, "figure": 0x0C, "rate": 0x0D, "outer_credits": 0x0E, "quiet": 0x0F,
-           "sizes": 0x10}
+           "sizes": 0x10, "sent": 0x11}
 
     def __init__(self, name, fiber_id, stream, cycle_limit=400000, seed=1):
         self.name = name
@@ -153,6 +162,7 @@
         self.last_trigger = None
         self.missed = 0
         self.outer_window = 0
+        self.down_count = 0
         self.op("setup", fiber_id | (cycle_limit << 24))
 
     # -------------------------------------------------------------------------
@@ -169,6 +179,11 @@
     def wait_up(self, count=None, timeout=0):
         self.op("wait_up", (len(self.up) if count is None else count) | (timeout << 24))
 
+    def sent_before_opening(self, flit, last_sum=None, lead=24):
+        """Check that down flit number flit left at most lead cycles before the
+        window opened, at the end of the clear or at drain flit last_sum."""
+        self.op("sent", flit | ((0xFFFFFF if last_sum is None else last_sum) << 16) | (lead << 40))
+
     # -------------------------------------------------------------------------
     # Reset and windows
     # -------------------------------------------------------------------------
@@ -196,7 +211,8 @@
         self.window = Window(self.window_count, self.registers.bins, self.registers.shots)
 
     def settings(self):
-        return (list(self.registers.coefficients[:COEF_COUNT]), self.registers.scale)
+        return (list(self.registers.coefficients[:COEF_COUNT]), self.registers.scale,
+                self.registers.sample_format)
 
     # -------------------------------------------------------------------------
     # Commands
@@ -206,6 +222,7 @@
         for flit in flits:
             self.op("down", flit)
         self.epoch_down += flits
+        self.down_count += len(flits)
 
     def close_epoch(self):
         """Flits the model forwards to the outer edge since the last reset. The
@@ -279,8 +296,8 @@
 
     def window_sums(self, window):
         sums = [0] * fiber.SUM_WORDS
-        for start, (coefficients, scale) in zip(window.starts, window.settings):
-            shot = fiber.window_sums(self.stream, [start], window.bins, TAPS, coefficients, scale)
+        for start, (coefficients, scale, sample_format) in zip(window.starts, window.settings):
+            shot = fiber.window_sums(self.stream, [start], window.bins, TAPS, coefficients, scale, sample_format)
             sums = [(a + b) & SUM_MASK for a, b in zip(sums, shot)]
         return sums
 
@@ -449,13 +466,14 @@
 def dominant_bins(case, tone_of, bins):
     """Bins where the model puts the intended tone 16 times above the others."""
     window = case.window
-    coefficients, scale = case.settings()
+    coefficients, scale, sample_format = case.settings()
     start = window.starts[-1]
     chosen = {}
     for bin_number in bins:
         tone = tone_of(bin_number)
         powers = [fiber.tone_power(re, im, scale)
-                  for re, im in fiber.frame_tones(case.stream, start + 8 * bin_number, TAPS, coefficients)]
+                  for re, im in fiber.frame_tones(case.stream, start + 8 * bin_number, TAPS, coefficients,
+                                                  sample_format)]
         if all(16 * powers[other] <= powers[tone] for other in range(8) if other != tone):
             chosen[bin_number] = tone
     return chosen
@@ -695,7 +713,7 @@
     case.wait(32)
     case.write(fiber.ADDRESS_BINS, 63)
     case.write(fiber.ADDRESS_SHOTS, 1)
-    for address in (0x04, 0x30, 0x3F, 0x40 + COEF_COUNT, 0x7F, 0x7FF):
+    for address in (0x05, 0x30, 0x3F, 0x40 + COEF_COUNT, 0x7F, 0x7FF):
         case.write(address, 0x5A5A)
     case.write(fiber.ADDRESS_CONTROL, 0)
     case.drain_command()
@@ -830,6 +848,228 @@
 
 
 # =============================================================================
+# Sample format runs
+# =============================================================================
+
+def format_stream(seed, length):
+    """A clipped probe signal in two's complement, then the same signal in
+    offset binary. Clipping puts codes 0x000 and 0xFFF on the pins."""
+    signal = lorentzian_stream(length, seed=seed, amplitude=2400)
+    assert min(signal) == -2048 and max(signal) == 2047, "signal does not reach full scale"
+    return signal + fiber.offset_binary(signal), len(signal)
+
+
+def even_scale(scale):
+    """SCALE with bit 0 clear, so that a write of it that reached FORMAT would clear the bit."""
+    return scale + (scale & 1)
+
+
+def fiber_format():
+    """One signal in two's complement and in offset binary gives the same sums."""
+    stream, second = format_stream(201, HISTORY + SHOT + 256)
+    coefficients = prototype()
+    scale = choose_scale(stream[:second], [HISTORY], 511, coefficients)
+    case = FiberCase("format", 0, stream, seed=201)
+    case.reset()
+    case.configure(511, 0, scale, coefficients)
+    case.wait(CLEAR_WAIT)
+    case.op("wait_down")
+    case.open_window()
+
+    # Each window's successor format is written while it waits for its drain,
+    # so that no window carries config_written.
+    reference = None
+    for start, successor in ((HISTORY, fiber.OFFSET_BINARY), (second + HISTORY, fiber.TWOS_COMPLEMENT),
+                             (HISTORY, fiber.TWOS_COMPLEMENT)):
+        case.shot(start)
+        case.wait(SHOT + 300)
+        case.write(fiber.ADDRESS_FORMAT, successor, window_open=False)
+        case.op("wait_down")
+        case.drain_command()
+        _, _, sums = case.expect_drain()
+        reference = reference or sums
+        assert sums == reference, "offset binary sums differ from two's complement"
+        case.wait_up()
+        case.wait(32)
+
+    # offset binary read as two's complement would change nearly every sum
+    wrong = fiber.window_sums(stream, [second + HISTORY], 511, TAPS, coefficients, scale)
+    assert sum(1 for a, b in zip(wrong, reference) if a != b) > 3000, "format makes little difference"
+    case.save()
+
+
+def fiber_format_window():
+    """FORMAT written just before a window opens, and in an open window."""
+    stream, second = format_stream(211, HISTORY + 2 * SHOT + 256)
+    coefficients = prototype()
+    scale = choose_scale(stream[:second], [HISTORY, HISTORY + SHOT], 63, coefficients)
+    case = FiberCase("format_window", 3, stream, seed=211)
+
+    # Written in the last cycles of the clear. The shot starts at once, so
+    # its first frames read samples that reached the delay line before the
+    # write.
+    case.reset()
+    case.configure(0, 0, scale, coefficients)
+    start = second + HISTORY
+    case.wait(fiber.CLEAR_CYCLES + TRIGGER_LAG - HISTORY)
+    case.op("seek", start - HISTORY)
+    case.wait(HISTORY - TRIGGER_LAG - FORMAT_LEAD)
+    case.write(fiber.ADDRESS_FORMAT, fiber.OFFSET_BINARY, window_open=False)
+    flit = case.down_count - 1
+    case.wait(FORMAT_LEAD + TRIGGER_LAG)
+    case.open_window()
+    case.op("trigger", 4)
+    case.accept(start)
+    case.sent_before_opening(flit)
+
+    # Written while the drain waits for its last credit, which the spine then
+    # grants, so the next window opens a few cycles after the write.
+    case.wait(SHOT + 100)
+    case.op("up_credits", 2)
+    case.drain_command()
+    case.op("wait_down")
+    case.wait(40)
+    _, last, _ = case.expect_drain()
+    start = HISTORY + SHOT
+    case.op("seek", start - HISTORY)
+    case.wait(HISTORY - TRIGGER_LAG - FORMAT_LEAD)
+    case.write(fiber.ADDRESS_FORMAT, fiber.TWOS_COMPLEMENT, window_open=False)
+    flit = case.down_count - 1
+    case.wait(FORMAT_LEAD)
+    case.op("grant", 1)
+    case.wait(TRIGGER_LAG)
+    case.op("trigger", 4)
+    case.accept(start)
+    case.wait_up(last + 1)
+    case.sent_before_opening(flit, last)
+    case.op("up_credits", 0)
+    case.op("grant", 8)
+
+    # Written in an open window: once with the value it holds, and once
+    # between the two shots of a window, which then mixes the formats.
+    case.wait(SHOT)
+    case.write(fiber.ADDRESS_BINS, 63)
+    case.write(fiber.ADDRESS_SHOTS, 1)
+    case.drain_command()
+    case.expect_drain()
+    case.wait_up()
+    case.wait(32)
+    case.write(fiber.ADDRESS_FORMAT, fiber.TWOS_COMPLEMENT)
+    case.wait(100)
+    case.drain_command()
+    case.shot(HISTORY)
+    case.wait(SHOT + 50)
+    case.write(fiber.ADDRESS_FORMAT, fiber.OFFSET_BINARY)
+    case.wait(100)
+    case.shot(second + HISTORY + SHOT)
+    case.expect_drain()
+    case.wait_up()
+    case.save()
+
+
+def fiber_format_registers():
+    """FORMAT and SCALE leave each other alone, and only bit 0 of 0x04 is FORMAT."""
+    stream, second = format_stream(221, HISTORY + SHOT + 256)
+    coefficients = prototype()
+    scale = even_scale(choose_scale(stream[:second], [HISTORY], 63, coefficients))
+    case = FiberCase("format_registers", 1, stream, seed=221)
+    case.reset()
+    case.configure(63, 0, scale, coefficients)
+
+    # Bits 4 to 0 of this FORMAT write would set SCALE to 1, and the SCALE
+    # write after it would clear FORMAT.
+    case.write(fiber.ADDRESS_FORMAT, 0xFFE1)
+    case.write(fiber.ADDRESS_SCALE, 0xFFE0 | scale)
+    case.wait(CLEAR_WAIT)
+    case.open_window()
+
+    # Addresses that share low bits with FORMAT are not listed, and are
+    # ignored even in an open window.
+    for address in (0x0C, 0x14, 0x24, 0x84, 0x104, 0x204, 0x404, 0x7FC):
+        case.write(address, 0xFFFE)
+    case.op("wait_down")
+    case.wait(32)
+    case.shot(second + HISTORY)
+
+    # Only bit 0 is taken, so 0x0002 is two's complement.
+    case.wait(SHOT + 300)
+    case.write(fiber.ADDRESS_FORMAT, 0x0002, window_open=False)
+    case.op("wait_down")
+    case.drain_command()
+    case.expect_drain()
+    case.wait_up()
+    case.wait(32)
+    case.shot(HISTORY)
+
+    # a new SCALE in offset binary
+    case.wait(SHOT + 300)
+    case.write(fiber.ADDRESS_FORMAT, 0x0001, window_open=False)
+    case.write(fiber.ADDRESS_SCALE, scale + 2, window_open=False)
+    case.op("wait_down")
+    case.drain_command()
+    case.expect_drain()
+    case.wait_up()
+    case.wait(32)
+    case.drain_command()
+    case.shot(second + HISTORY)
+    case.expect_drain()
+    case.wait_up()
+    case.outer_drain(bins=63)
+    case.wait_up()
+    case.save()
+
+
+def fiber_format_reset():
+    """FORMAT written as soon as a reset ends, and cleared by a reset in traffic."""
+    stream, second = format_stream(231, HISTORY + SHOT + 256)
+    coefficients = prototype()
+    scale = choose_scale(stream[:second], [HISTORY], 127, coefficients)
+    case = FiberCase("format_reset", 2, stream, seed=231)
+
+    # posted in the first cycle out of reset, ahead of every other write
+    case.reset()
+    case.write(fiber.ADDRESS_FORMAT, fiber.OFFSET_BINARY)
+    case.configure(127, 0, scale, coefficients)
+    case.wait(CLEAR_WAIT)
+    case.open_window()
+    case.drain_command()
+    case.shot(second + HISTORY)
+    case.expect_drain()
+    case.wait_up()
+
+    # reset in mid-shot, then a window with no FORMAT write
+    case.wait(32)
+    case.shot(second + HISTORY)
+    case.wait(1500)
+    case.reset()
+    case.configure(127, 0, scale, coefficients)
+    case.wait(CLEAR_WAIT)
+    case.open_window()
+    case.drain_command()
+    case.shot(HISTORY)
+    case.expect_drain()
+    case.wait_up()
+
+    # reset in mid-drain of an offset binary window
+    case.wait(32)
+    case.write(fiber.ADDRESS_FORMAT, fiber.OFFSET_BINARY)
+    case.wait(32)
+    case.drain_command()
+    case.shot(second + HISTORY)
+    header, _, _ = case.expect_drain()
+    case.wait_up(header + 500)
+    case.reset(cut=True)
+    case.configure(127, 0, scale, coefficients)
+    case.wait(CLEAR_WAIT)
+    case.open_window()
+    case.drain_command()
+    case.shot(HISTORY)
+    case.expect_drain()
+    case.wait_up()
+    case.save()
+
+
+# =============================================================================
 # Top-level cases
 # =============================================================================
 
@@ -909,7 +1149,8 @@
         self.window = Window(self.window_count, self.registers.bins, self.registers.shots)
 
     def settings(self):
-        return (list(self.registers.coefficients[:COEF_COUNT]), self.registers.scale)
+        return (list(self.registers.coefficients[:COEF_COUNT]), self.registers.scale,
+                self.registers.sample_format)
 
 
 class TopCase:
@@ -1056,8 +1297,8 @@
         state = self.fibers[number]
         window = state.window
         sums = [0] * fiber.SUM_WORDS
-        for start, (coefficients, scale) in zip(window.starts, window.settings):
-            shot = fiber.window_sums(state.stream, [start], window.bins, TAPS, coefficients, scale)
+        for start, (coefficients, scale, sample_format) in zip(window.starts, window.settings):
+            shot = fiber.window_sums(state.stream, [start], window.bins, TAPS, coefficients, scale, sample_format)
             sums = [(a + b) & SUM_MASK for a, b in zip(sums, shot)]
         return sums
 
@@ -1556,14 +1797,100 @@
     case.save()
 
 
+def same_results(beats, first, other):
+    """Whether two frames differ in the fiber field of H0 alone."""
+    count = 2 + 2 * ((beats[first] & 0xFFFF))
+    return (beats[first] ^ beats[other]) & ~(3 << 30) == 0 and \
+        beats[first + 1:first + count] == beats[other + 1:other + count]
+
+
+def top_format():
+    """Fiber 1 in offset binary beside fibers in two's complement, then fiber 0."""
+    length = HISTORY + SHOT + 256
+    signals = probe_streams(161, length)
+    streams = [signals[0] + fiber.offset_binary(signals[0]), fiber.offset_binary(signals[0]) + signals[0],
+               signals[2] * 2, signals[3] * 2]
+    second = length
+    coefficients = prototype()
+    scales = [choose_scale(signal, [HISTORY], 63, coefficients) for signal in signals]
+    scales[1] = scales[0]
+    unit = fitter.unit_weight_codes()
+    case = TopCase("format", streams, cycle_limit=300000)
+    everything = range(4)
+
+    # Offered in the first cycle out of reset, and written in the clear with
+    # the rest, so that no window starts with config_written.
+    case.reset()
+    case.packet(1, fiber.ADDRESS_FORMAT, [fiber.OFFSET_BINARY])
+    case.load_spine(unit)
+    for number in everything:
+        case.configure(number, 63, 0)
+        case.load_filter(number, scales[number], coefficients)
+    case.wait_words()
+    case.wait(CLEAR_WAIT)
+    for state in case.fibers:
+        state.open_window()
+    case.shot(everything, HISTORY)
+    first = [case.expect_frame(number)[0] for number in everything]
+    assert same_results(case.beats, first[0], first[1]), "fibers 0 and 1 differ"
+    case.wait_beats()
+
+    # Formats swapped by one packet each, in the open windows. Fiber 0's
+    # packet also writes SCALE and CONTROL, and is forwarded by fiber 1.
+    case.wait(16)
+    case.packet(0, fiber.ADDRESS_SCALE, [scales[0], 0, fiber.OFFSET_BINARY])
+    case.packet(1, fiber.ADDRESS_FORMAT, [fiber.TWOS_COMPLEMENT])
+    case.wait_words()
+    case.wait(200)
+    case.shot(everything, second + HISTORY)
+    first = [case.expect_frame(number)[0] for number in everything]
+    assert same_results(case.beats, first[0], first[1]), "fibers 0 and 1 differ"
+
+    # A reset in mid-frame clears FORMAT, and the frames still to come are lost.
+    case.wait_beats(first[0] + 40)
+    del case.beats[first[1]:]
+    case.reset(cut=True)
+    case.load_spine(unit)
+    for number in everything:
+        case.configure(number, 63, 0)
+        case.load_filter(number, scales[number], coefficients)
+    case.wait_words()
+    case.wait(CLEAR_WAIT)
+    for state in case.fibers:
+        state.open_window()
+    case.shot([0, 2, 3], HISTORY)
+    case.shot([1], second + HISTORY)
+    first = [case.expect_frame(number)[0] for number in everything]
+    assert same_results(case.beats, first[0], first[1]), "fibers 0 and 1 differ"
+    case.wait_beats()
+    case.save()
+
+
 # =============================================================================
 # Main
 # =============================================================================
 
 def main():
-    CASES.mkdir(parents=True, exist_ok=True)
-    for old in list(CASES.glob("fiber_*.hex")) + list(CASES.glob("top_*.hex")):
+    global output
+    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model.")
+    parser.add_argument("--format", action="store_true",
+                        help="the cases of the sample format, into tests/cases_format, in place of the others")
+    parser.add_argument("--out", type=pathlib.Path, help="folder for the case files")
+    args = parser.parse_args()
+    output = args.out or (FORMAT_CASES if args.format else CASES)
+
+    output.mkdir(parents=True, exist_ok=True)
+    for old in list(output.glob("fiber_*.hex")) + list(output.glob("top_*.hex")):
         old.unlink()
+    if args.format:
+        fiber_config_during_window()
+        fiber_format()
+        fiber_format_window()
+        fiber_format_registers()
+        fiber_format_reset()
+        top_format()
+        return
+
     fiber_workload()
     fiber_tones()
     fiber_short_windows()
