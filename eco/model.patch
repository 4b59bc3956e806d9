diff -ru a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-24 03:16:18.653057994 +0000
+++ b/model/make_vectors.py	2026-12-24 04:45:03.390612095 +0000
@@ -89,9 +89,50 @@
     return samples
 
 
+def extreme_phase_signal(rng, taps, blocks=12):
+    """Impulses between zeros, each chosen so that two of its resampled
+    outputs turn by exactly half a turn (delta -32768) or one step less
+    (delta +32767).
+
+    Every block is one impulse and seven zeros, so no window spans two
+    impulses and each block starts from the zero vector's phase.
+    """
+    zero_phase = model.cordic(0, 0)[1]
+    wanted = {32767: blocks // 2, -32768: blocks // 2}
+    samples = [(0, 0)] * 8
+    while any(wanted.values()):
+        radius = rng.uniform(20000, 32767)
+        angle = rng.uniform(0, 2 * math.pi)
+        block = [(clip(radius * math.cos(angle)), clip(radius * math.sin(angle)))] + [(0, 0)] * 7
+        previous = zero_phase
+        deltas = set()
+        for i, q in model.resample(block, taps):
+            phase = model.cordic(i, q)[1]
+            deltas.add(model.signed(phase - previous, 16))
+            previous = phase
+        for delta in wanted:
+            if delta in deltas and wanted[delta]:
+                wanted[delta] -= 1
+                samples += block
+                break
+    return samples
+
+
+def offset_signal(rng, taps):
+    samples = extreme_phase_signal(rng, taps)
+
+    # Slow turns, where the offset shows in words far from the rails
+    samples += tone(160, 20000, 0.01)
+    samples += tone(160, 12000, -0.03)
+
+    # Sweep through both rails
+    samples += tone(160, 20000, -0.45, 0.45)
+    return samples
+
+
 # Cases
 
-def cases():
+def cases(taps=5):
     return {
         "workload": dict(samples=lambda: multitone(random.Random(1), 4000, 7000),
                          amp_delay=5, phase_delay=3),
@@ -107,6 +148,19 @@
                            amp_delay=4, phase_delay=1, phase_gain=0xFFFF),
         "capture": dict(samples=lambda: multitone(random.Random(6), 2600, 7000),
                         amp_delay=2, phase_delay=9),
+
+        # Release 1.1
+        "offset_positive": dict(samples=lambda: multitone(random.Random(7), 400, 7000),
+                                amp_delay=2, phase_delay=6, freq_offset=0x1A2B),
+        "offset_negative": dict(samples=lambda: multitone(random.Random(8), 400, 7000),
+                                amp_delay=4, phase_delay=0, freq_offset=0xFF00),
+        "offset_high": dict(samples=lambda: offset_signal(random.Random(9), taps),
+                            amp_delay=1, phase_delay=1, phase_gain=0xFFFF, freq_offset=0x7FFF),
+        "offset_low": dict(samples=lambda: offset_signal(random.Random(9), taps),
+                           amp_delay=1, phase_delay=1, phase_gain=0xFFFF, freq_offset=0x8000),
+        "offset_switch": dict(samples=lambda: multitone(random.Random(10), 600, 7000),
+                              amp_delay=3, phase_delay=3, freq_offset=0x0155,
+                              next_phase_gain=0xB5C3, next_freq_offset=0xFEAA),
     }
 
 
@@ -115,6 +169,22 @@
         handle.write("".join(line + "\n" for line in lines))
 
 
+def check_offset_rails(name, result, registers):
+    """An offset case at full gain must reach both rails from the extreme deltas."""
+    if registers.get("FREQ_OFFSET") is None or registers["PHASE_GAIN"] != 0xFFFF:
+        return
+    previous = 0
+    found = set()
+    for (valid, value), (_, fword) in zip(result.phase_line, result.dco):
+        phi = value if valid else 0
+        delta = model.signed(phi - previous, 16)
+        if valid and delta in (32767, -32768):
+            assert fword == (0x7FFFFF if delta > 0 else -0x800000), (name, delta, fword)
+            found.add(delta)
+        previous = phi
+    assert found == {32767, -32768}, (name, found)
+
+
 def write_case(folder, name, settings, taps):
     words = model.samples_to_words(settings["samples"]())
     registers = {
@@ -123,26 +193,52 @@
         "ENV_GAIN": settings.get("env_gain", model.ENV_GAIN_RESET),
         "PHASE_GAIN": settings.get("phase_gain", model.PHASE_GAIN_RESET),
     }
+
+    # Release 1.1 cases carry FREQ_OFFSET, which the 1.0 cases leave at 0
+    release_1_1 = "freq_offset" in settings
+    if release_1_1:
+        registers["FREQ_OFFSET"] = settings["freq_offset"]
     result = model.run(words, registers["AMP_DELAY"], registers["PHASE_DELAY"],
-                       registers["ENV_GAIN"], registers["PHASE_GAIN"], taps)
+                       registers["ENV_GAIN"], registers["PHASE_GAIN"], taps,
+                       registers.get("FREQ_OFFSET", model.FREQ_OFFSET_RESET))
     dco = result.valid_dco()
     pa = result.valid_pa()
     aligned = result.aligned()
 
     assert all(code >> 6 < 64 and code & 63 < 64 for code in pa)
     assert all(amplitude < 1 << 17 for amplitude, _ in aligned)
+    check_offset_rails(name, result, registers)
+
+    # A case with a settings change in traffic has the words of both pairs
+    switched = {}
+    if "next_phase_gain" in settings:
+        switched = {"PHASE_GAIN": settings["next_phase_gain"], "FREQ_OFFSET": settings["next_freq_offset"]}
+        after = model.run(words, registers["AMP_DELAY"], registers["PHASE_DELAY"], registers["ENV_GAIN"],
+                          switched["PHASE_GAIN"], taps, switched["FREQ_OFFSET"])
+        assert after.pa == result.pa
 
     path = os.path.join(folder, name)
     os.makedirs(path, exist_ok=True)
-    write_lines(os.path.join(path, "README"), [
-        f"Generated by model/make_vectors.py with TAPS {taps}. "
-        f"Rebuild with 'python3 model/make_vectors.py --taps {taps}' from the repository root."])
+    if release_1_1:
+        write_lines(os.path.join(path, "README"), [
+            f"Generated by model/make_vectors.py of release 1.1 (eco/model.patch) with TAPS {taps}. "
+            f"Rebuild with 'make eco-sources' and 'python3 build/polar_tx_eco/src/model/make_vectors.py "
+            f"--taps {taps} --out tests/cases {name}' from the repository root."])
+    else:
+        write_lines(os.path.join(path, "README"), [
+            f"Generated by model/make_vectors.py with TAPS {taps}. "
+            f"Rebuild with 'python3 model/make_vectors.py --taps {taps}' from the repository root."])
     write_lines(os.path.join(path, "settings.txt"),
-                [f"{key} 0x{value:X}" for key, value in registers.items()])
+                [f"{key} 0x{value:X}" for key, value in registers.items()]
+                + [f"{key} 0x{value:X} after the switch" for key, value in switched.items()])
     write_lines(os.path.join(path, "settings.hex"),
                 [f"{value:08x}" for value in registers.values()])
     write_lines(os.path.join(path, "fe_words.hex"), [f"{word:016x}" for word in words])
     write_lines(os.path.join(path, "dco.hex"), [f"{model.wrap(fword, 24):06x}" for fword in dco])
+    if switched:
+        write_lines(os.path.join(path, "switch.hex"), [f"{value:08x}" for value in switched.values()])
+        write_lines(os.path.join(path, "dco_switched.hex"),
+                    [f"{model.wrap(fword, 24):06x}" for fword in after.valid_dco()])
     write_lines(os.path.join(path, "pa.hex"), [f"{code:03x}" for code in pa])
     write_lines(os.path.join(path, "aligned.hex"),
                 [f"{amplitude << 16 | phase:09x}" for amplitude, phase in aligned])
@@ -160,7 +256,7 @@
     parser.add_argument("names", nargs="*", help="cases to write (default all)")
     arguments = parser.parse_args()
 
-    table = cases()
+    table = cases(arguments.taps)
     for name in arguments.names or table:
         _, counts = write_case(arguments.out, name, table[name], arguments.taps)
         print(name, " ".join(f"{key} {value}" for key, value in counts))
diff -ru a/model/polar_tx_model.py b/model/polar_tx_model.py
--- a/model/polar_tx_model.py	2026-12-24 03:16:18.653099040 +0000
+++ b/model/polar_tx_model.py	2026-12-24 03:17:24.683013774 +0000
@@ -10,6 +10,7 @@
 
 ENV_GAIN_RESET = 0x7A00
 PHASE_GAIN_RESET = 0x4000
+FREQ_OFFSET_RESET = 0
 CORDIC_STEPS = 16
 CORDIC_ANGLES = [round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi))
                  for i in range(CORDIC_STEPS)]
@@ -120,18 +121,21 @@
 
 # Phase path
 
-def frequency_word(phi, phi_previous, gain):
+def frequency_word(phi, phi_previous, gain, offset=FREQ_OFFSET_RESET):
+    """offset is the 16-bit FREQ_OFFSET field, or its signed value."""
     delta = signed(phi - phi_previous, 16)
-    return saturate((delta * gain + 32) >> 6, 24)
+    total = ((delta * gain + 32) >> 6) + signed(offset, 16)
+    assert -(1 << 26) <= total < 1 << 26, "sum wider than the 27-bit adder"
+    return saturate(total, 24)
 
 
-def phase_path(stream, gain=PHASE_GAIN_RESET):
+def phase_path(stream, gain=PHASE_GAIN_RESET, offset=FREQ_OFFSET_RESET):
     """(dco_valid, dco_fword) for each output sample of the phase line."""
     outputs = []
     previous = 0
     for valid, value in stream:
         phi = value if valid else 0
-        fword = frequency_word(phi, previous, gain) if valid else 0
+        fword = frequency_word(phi, previous, gain, offset) if valid else 0
         outputs.append((valid, fword))
         previous = phi
     return outputs
@@ -222,13 +226,13 @@
 
 
 def run(words, amp_delay=0, phase_delay=0, env_gain=ENV_GAIN_RESET,
-        phase_gain=PHASE_GAIN_RESET, taps=4):
+        phase_gain=PHASE_GAIN_RESET, taps=4, freq_offset=FREQ_OFFSET_RESET):
     if taps not in (3, 4, 5):
         raise ValueError("TAPS must be 3, 4 or 5")
     resampled = resample(words_to_samples(words), taps)
     polar = [cordic(i, q) for i, q in resampled]
     amplitude_line = delay_line([amplitude for amplitude, _ in polar], amp_delay)
     phase_line = delay_line([phase for _, phase in polar], phase_delay)
-    dco = phase_path(phase_line, phase_gain)
+    dco = phase_path(phase_line, phase_gain, freq_offset)
     pa = modulate(interpolate(amplitude_line, env_gain))
     return Result(resampled, polar, amplitude_line, phase_line, dco, pa)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 03:16:18.653137592 +0000
+++ b/model/test_model.py	2026-12-24 03:17:24.683368338 +0000
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Self-checks of the reference model on cases worked by hand."""
 import os
+import random
 import sys
 import traceback
 
@@ -96,6 +97,59 @@
     assert model.frequency_word(0x7FFF, 0, 0x4000) == 0x7FFF00
 
 
+def check_frequency_offset():
+    assert model.frequency_word(0, 0, 0x4000, 0x7FFF) == 32767
+    assert model.frequency_word(0, 0, 0x4000, 0x8000) == -32768
+    assert model.frequency_word(1, 0, 0x4000, 0xFF00) == 0
+    assert model.frequency_word(1, 0, 0x4000, -256) == 0
+    assert model.frequency_word(0x0001, 0xFFFF, 0x4000, 0x1A2B) == 512 + 0x1A2B
+    assert model.frequency_word(0x7FFF, 0, 0x4000, 0x8000) == 0x7F7F00
+    assert model.frequency_word(0x7FFF, 0, 0x4000, 0x7FFF) == 0x7FFFFF
+
+
+def check_offset_ends():
+    # At full gain the rounded product alone needs 26 bits, so a 26-bit sum
+    # with the offset at the same end would wrap to the other rail
+    for phi, rail in ((0x7FFF, 0x7FFFFF), (0x8000, -0x800000)):
+        for offset in (0x7FFF, 0x8000):
+            assert model.frequency_word(phi, 0, 0xFFFF, offset) == rail, (phi, offset)
+    assert (32767 * 0xFFFF + 32) >> 6 == (1 << 25) - 1536
+    assert (-32768 * 0xFFFF + 32) >> 6 == -(1 << 25) + 512
+    assert model.signed((1 << 25) - 1536 + 32767, 26) < 0
+    assert model.signed(-(1 << 25) + 512 - 32768, 26) > 0
+
+
+def check_offset_invalid():
+    stream = [(False, 0), (True, 0x10), (False, 0), (True, 0x10)]
+    assert model.phase_path(stream, 0x4000, 0x0100) == [(False, 0), (True, 0x1100), (False, 0), (True, 0x1100)]
+
+
+def check_offset_zero_is_release_1_0():
+    # The 1.0 frequency word, written out, against the model with offset 0
+    def word_1_0(phi, previous, gain):
+        delta = model.signed(phi - previous, 16)
+        return model.saturate((delta * gain + 32) >> 6, 24)
+
+    rng = random.Random(11)
+    for _ in range(2000):
+        phi = rng.randrange(1 << 16)
+        previous = rng.randrange(1 << 16)
+        gain = rng.choice((0, 0x4000, 0xFFFF, rng.randrange(1 << 16)))
+        assert model.frequency_word(phi, previous, gain, 0) == word_1_0(phi, previous, gain)
+        assert model.frequency_word(phi, previous, gain) == word_1_0(phi, previous, gain)
+
+    words = [rng.randrange(1 << 64) for _ in range(40)]
+    plain = model.run(words, 3, 2, 0x6000, 0xFFFF, 5)
+    zero = model.run(words, 3, 2, 0x6000, 0xFFFF, 5, freq_offset=0)
+    assert zero.dco == plain.dco and zero.pa == plain.pa
+    previous = 0
+    for (valid, value), (dco_valid, fword) in zip(plain.phase_line, plain.dco):
+        phi = value if valid else 0
+        assert dco_valid == valid
+        assert fword == (word_1_0(phi, previous, 0xFFFF) if valid else 0)
+        previous = phi
+
+
 def check_delay_line():
     assert model.delay_line([5, 6, 7], 0) == [(True, 5), (True, 6), (True, 7)]
     assert model.delay_line([5, 6, 7], 2) == [(False, 0), (False, 0), (True, 5)]
