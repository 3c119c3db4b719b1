--- a/model/hussar_eca_model.py
+++ b/model/hussar_eca_model.py
@@ -35,6 +35,7 @@
 TARGET_MAP = 8
 TARGET_CONTROL = 9
 TARGET_CLEAR = 10
+TARGET_OUTPUT_GAIN = 11
 
 ENABLE_CALIBRATION = 1 << 0
 ENABLE_MIXING = 1 << 1
@@ -44,6 +45,7 @@
 
 MASK16 = 0xFFFF
 MASK32 = 0xFFFFFFFF
+GAIN_MASK = 0x7
 
 
 class ModelError(Exception):
@@ -112,11 +114,19 @@
     return make_config(TARGET_CLEAR, index, value, unused)
 
 
+def make_gain(value, index=0, unused=0):
+    return make_config(TARGET_OUTPUT_GAIN, index, value, unused)
+
+
 def is_clear(beat):
     return (beat_type(beat) == TYPE_CONFIG and (beat >> 28) & 0xF == TARGET_CLEAR
             and bool(beat & 1))
 
 
+def is_gain(beat):
+    return beat_type(beat) == TYPE_CONFIG and (beat >> 28) & 0xF == TARGET_OUTPUT_GAIN
+
+
 def split_sample(word):
     return signed16(word), signed16(word >> 16)
 
@@ -137,16 +147,18 @@
 
 
 class Control:
-    """Coil map and control register, cleared by reset."""
+    """Coil map, control register and output gain shift, cleared by reset."""
 
     def __init__(self):
         self.coil_map = list(range(COILS))
         self.register = 0
+        self.gain = 0
 
     def snapshot(self):
         copy = Control()
         copy.coil_map = list(self.coil_map)
         copy.register = self.register
+        copy.gain = self.gain
         return copy
 
     def enabled(self, bit):
@@ -168,6 +180,8 @@
             control.coil_map[index] = value & 0x3F
     elif target == TARGET_CONTROL:
         control.register = value
+    elif target == TARGET_OUTPUT_GAIN:
+        control.gain = value & GAIN_MASK
 
 
 # Framing
@@ -366,6 +380,10 @@
     return result
 
 
+def output_gain(samples, shift):
+    return [(sat(i << shift), sat(q << shift)) for i, q in samples]
+
+
 # One segment between resets
 
 ZERO_LINE = [(0, 0)] * LINE_SAMPLES
@@ -418,11 +436,28 @@
         a, b = lines[line].fractions
         enabled = controls[line + 1].enabled(ENABLE_INTERPOLATION)
         result = interpolate(based[line], previous, a, b, enabled)
+        result = output_gain(result, controls[line + 1].gain)
         out.append((TYPE_HEADER << 32) | lines[line].header)
         out.extend(make_sample(i, q) for i, q in result)
     return out, marks
 
 
+def split_output(out):
+    """Output lines as (I, Q) pairs, with the echoes that leave before each line's header."""
+    lines = []
+    echoes = [[]]
+    for beat in out:
+        kind = beat_type(beat)
+        if kind == TYPE_HEADER:
+            lines.append([])
+            echoes.append([])
+        elif kind == TYPE_SAMPLE:
+            lines[-1].append(split_sample(beat))
+        else:
+            echoes[len(lines)].append(beat)
+    return lines, echoes
+
+
 def run(items, window, tables=None):
     """items: input beats (int) and the string 'reset'.
 
@@ -578,6 +613,40 @@
     assert not is_clear(make_header(0xA000, 0, 1)) and not is_clear(make_sample(1, -0x6000))
     assert not is_clear((TYPE_RESERVED << 32) | 0xA0000001)
 
+    # Output gain
+    assert output_gain([(1000, -5000)], 3) == [(8000, -32768)]
+    assert output_gain(values, 0) == values
+    for shift in range(1, 8):
+        top = 1 << (15 - shift)
+        assert output_gain([(top - 1, -top), (top, -top - 1), (-top - 1, top)], shift) == [
+            (32768 - (1 << shift), -32768), (32767, -32768), (-32768, 32767)]
+
+    # The gain of line k applies from output line k-1, behind its echo, and
+    # only the last write for a line counts
+    items = []
+    for number in range(6):
+        items += full_line(number, 40 * number, 255 - number, lines[number % 3])
+    plain = split_output(run(items, window)[0][0])[0]
+    gained = list(items)
+    step = LINE_SAMPLES + 1
+    gained[3 * step:3 * step] = [make_gain(0xFFFB, 200, 0xF), make_gain(1)]
+    gained.insert(step + 101, make_gain(4))
+    out = run(gained, window)[0][0]
+    got, echoes = split_output(out)
+    assert [output_gain(plain[n], s) for n, s in enumerate([4, 4, 1, 1, 1])] == got
+    assert echoes[0] == [make_gain(4)] and echoes[2] == [make_gain(0xFFFB, 200, 0xF), make_gain(1)]
+    headers = [beat for beat in out if beat_type(beat) == TYPE_HEADER]
+    assert headers == [items[n * step] & MASK32 | (TYPE_HEADER << 32) for n in range(5)]
+
+    # Value bits 15:3 and the index change nothing, and reset sets s = 0
+    gained = [make_gain(0xFFF8, 255, 0xF)] + items + ["reset", make_gain(7)] + items[:3 * step]
+    gained += ["reset"] + items[:3 * step]
+    segments = run(gained, window)
+    assert split_output(segments[0][0]) == (plain, [[make_gain(0xFFF8, 255, 0xF)]] + [[]] * 5)
+    assert split_output(segments[1][0])[0] == [output_gain(line, 7) for line in plain[:2]]
+    assert split_output(segments[2][0])[0] == plain[:2]
+    assert Control().gain == 0
+
     # A map beat inside a line that is cut short applies from that line
     reverse = [COILS - 1 - g for g in range(COILS)]
     items = full_line(0, 0, 0, lines[0]) + full_line(1, 0, 0, lines[1][:20])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,8 +16,17 @@
     41     the beat is the 256th sample of a full line
     33:0   the beat
 
-NAME.out.hex, one word per expected output beat (bits 33:0), all reset
-segments one after the other.
+NAME.out.hex, one word per expected output beat, all reset segments one
+after the other:
+
+    41     the sample is the first of an output line whose gain shift differs
+           from that of the line before (0 before line 0)
+    40:39  Q of a sample: 1 where the gain clamps it to 32767, 2 where it
+           clamps it to -32768, and at s = 0 also where it is already there,
+           else 0
+    38:37  I of a sample, the same
+    36:34  gain shift s of a sample's output line
+    33:0   the beat
 
 NAME.drops.hex, one 64-bit word per out_ready drop, ended by all ones:
 
@@ -49,7 +58,14 @@
     14  at least this many times err_frame must fall at the edge after a rise
     15  at least this many times err_frame must rise at the edge after a fall
     16+2s, 17+2s  expected beats of segment s, and how many of them must
-        have left before the reset that ends it
+        have left before the reset that ends it (24 segments at most)
+    64  I classes that the taken samples must show, bit 3*s + class
+    65  Q classes, the same
+    66  15:0 at least this many gain changes must be taken with a beat held
+        at the output between the last sample before the change and the
+        first after it, 31:16 at least this many with no beat held since the
+        output was last empty, so that every beat went straight into the
+        output register
 """
 
 import argparse
@@ -71,6 +87,10 @@
 # Longest latency a prefix bound may assume, above 42 + 2*W at any W
 LATENCY_MARGIN = 80
 
+META_GAIN = 64
+MAX_SEGMENTS = (META_GAIN - 16) // 2
+ALL_CLASSES = (1 << 24) - 1
+
 
 class Case:
     def __init__(self, name, seed):
@@ -90,6 +110,9 @@
         self.held_clears = 0
         self.falls_after_rise = 0
         self.rises_after_fall = 0
+        self.gain_classes = (0, 0)
+        self.held_changes = 0
+        self.free_changes = 0
         self.segments = None
         self.window = None
 
@@ -281,6 +304,41 @@
         if triggers != sorted(triggers):
             raise model.ModelError(f"{self.name}: drops out of order")
 
+    def gain_marks(self):
+        """Marks of the expected beats, with each sample's value before the
+        gain from a run in which every gain write has s = 0."""
+        items = self.items()
+        plain = model.run([item if item == "reset" or not model.is_gain(item)
+                           else item & ~model.GAIN_MASK for item in items], self.window)
+        beats = [[]]
+        for item in items:
+            if item == "reset":
+                beats.append([])
+            else:
+                beats[-1].append(item)
+        marks = []
+        for (out, _), (before, _), segment in zip(self.segments, plain, beats):
+            shifts = line_shifts(segment)
+            line = -1
+            first = False
+            for beat, value in zip(out, before):
+                kind = model.beat_type(beat)
+                word = 0
+                if kind == model.TYPE_HEADER:
+                    line += 1
+                    first = True
+                elif kind == model.TYPE_SAMPLE:
+                    shift = shifts[line]
+                    i, q = model.split_sample(value)
+                    if model.output_gain([(i, q)], shift)[0] != model.split_sample(beat):
+                        raise model.ModelError(f"{self.name}: output gain differs from s = {shift}")
+                    word = (shift << 34) | (lane_class(i, shift) << 37) | (lane_class(q, shift) << 39)
+                    if first and shift != (shifts[line - 1] if line > 0 else 0):
+                        word |= 1 << 41
+                    first = False
+                marks.append(word)
+        return marks
+
     def cycle_limit(self):
         cycles = sum(entry["idle"] + 1 for entry in self.entries)
         cycles += sum(length for _, _, length in self.drops if length != UNTIL_RESET)
@@ -299,7 +357,19 @@
             lines.append(f"{word:016x}")
         write_text(folder / f"{self.name}.in.hex", lines)
 
-        lines = [BANNER] + [f"{beat:09x}" for out, _ in self.segments for beat in out]
+        out = [beat for out, _ in self.segments for beat in out]
+        gain_words = self.gain_marks()
+        seen = [0, 0]
+        for beat, word in zip(out, gain_words):
+            if model.beat_type(beat) == model.TYPE_SAMPLE:
+                shift = (word >> 34) & model.GAIN_MASK
+                seen[0] |= 1 << (3 * shift + ((word >> 37) & 3))
+                seen[1] |= 1 << (3 * shift + ((word >> 39) & 3))
+        for lane, name in enumerate("IQ"):
+            if self.gain_classes[lane] & ~seen[lane]:
+                raise model.ModelError(f"{self.name}: no sample of {name} class "
+                                       f"{self.gain_classes[lane] & ~seen[lane]:06x}")
+        lines = [BANNER] + [f"{beat | word:011x}" for beat, word in zip(out, gain_words)]
         write_text(folder / f"{self.name}.out.hex", lines)
 
         lines = [BANNER] + [f"{(trigger << 32) | (segment << 16) | length:016x}"
@@ -307,7 +377,9 @@
         lines.append("f" * 16)
         write_text(folder / f"{self.name}.drops.hex", lines)
 
-        meta = [0] * (16 + 2 * len(self.segments))
+        if len(self.segments) > MAX_SEGMENTS:
+            raise model.ModelError(f"{self.name}: more than {MAX_SEGMENTS} segments")
+        meta = [0] * (META_GAIN + 3)
         meta[0] = MAGIC
         meta[1] = self.window
         meta[2] = len(self.entries)
@@ -326,6 +398,8 @@
         for segment, (out, _) in enumerate(self.segments):
             meta[16 + 2 * segment] = len(out)
             meta[17 + 2 * segment] = minimum[segment]
+        meta[META_GAIN], meta[META_GAIN + 1] = self.gain_classes
+        meta[META_GAIN + 2] = (self.free_changes << 16) | self.held_changes
         write_text(folder / f"{self.name}.meta.hex", [BANNER] + [f"{word:08x}" for word in meta])
         inputs = len(self.entries)
         outputs = sum(len(out) for out, _ in self.segments)
@@ -335,7 +409,33 @@
         for _, marks in self.segments:
             levels = model.err_frame_levels(marks)
             falls += sum(before and not after for before, after in zip([False] + levels, levels))
-        return summary + f", err_frame falls {falls} times" if falls else summary
+        if falls:
+            summary += f", err_frame falls {falls} times"
+        changes = sum(word >> 41 & 1 for word in gain_words)
+        if changes:
+            summary += f", gain changes {changes} times"
+        return summary
+
+
+def line_shifts(beats):
+    """Gain shift of every output line of a segment: that of the last gain
+    write that belongs to the line after it or to an earlier one."""
+    lines, configs, _ = model.frame(beats)
+    writes = [(belongs, beat & model.GAIN_MASK) for belongs, beat in configs if model.is_gain(beat)]
+    shifts = []
+    for line in range(len(lines)):
+        earlier = [shift for belongs, shift in writes if belongs <= line + 1]
+        shifts.append(earlier[-1] if earlier else 0)
+    return shifts
+
+
+def lane_class(value, shift):
+    scaled = value << shift
+    if scaled >= 32767:
+        return 1
+    if scaled < -32768 or (shift == 0 and scaled == -32768):
+        return 2
+    return 0
 
 
 def write_text(path, lines):
@@ -658,6 +758,62 @@
     return case
 
 
+# Output gain
+
+def gain_ladder(rng):
+    """Values on both sides of every shift's clamp bounds and at full scale,
+    with Q the complement of I so that the lanes clamp opposite ways."""
+    values = [32767, -32768, 0, 1, -1]
+    for shift in range(1, 8):
+        bound = 1 << (15 - shift)
+        values += [bound - 1, bound, -bound, -bound - 1]
+    while len(values) < model.LINE_SAMPLES:
+        span = rng.choice([64, 1024, 32768])
+        values.append(rng.randint(-span, span - 1))
+    rng.shuffle(values)
+    return [(value, ~value) for value in values]
+
+
+def gain_steps(case):
+    """Two segments of ladder lines with the other stages off, so that each
+    output sample is an input sample times 2^s."""
+    rng = random.Random(131)
+    gain = model.make_gain
+    interpolation = model.make_config(model.TARGET_CONTROL, 0, model.ENABLE_INTERPOLATION)
+    stages_off = model.make_config(model.TARGET_CONTROL, 0, 0)
+
+    # A write before the first header, then a new shift at every line
+    # boundary, written before a header or inside the line, with two writes
+    # for one line and value bits 15:3 set. Output lines 0 to 11 get s = 3 1 2
+    # 4 5 6 7 0 7 0 1 5.
+    case.idle(1000)
+    case.reset(2)
+    case.beat(gain(3))
+    case.tag = 0
+    steps = [([], {}), ([], {}), ([gain(1)], {}), ([gain(0x0002, 200, 0xF)], {}),
+             ([gain(0xFFFC, 31, 0x5)], {}), ([gain(7), gain(0x5555)], {}), ([], {0: [gain(0x7FFE)]}),
+             ([], {255: [gain(0x000F)]}), ([gain(6)], {128: [gain(0x0008)]}),
+             ([gain(0xFFFF, 255, 0xF)], {}), ([gain(0xAAA8)], {}), ([gain(0x0011)], {}), ([gain(5)], {})]
+    for before, inserts in steps:
+        for beat in before:
+            case.beat(beat)
+        case.line(fractions=(0, 0), values=gain_ladder(rng), inserts=inserts)
+    case.idle(1000)
+    case.reset(2)
+
+    # Reset sets s = 0, then shifts with interpolation on and off, both
+    # changing at the same line boundaries. Output lines 0 to 10 get s = 0 0 2
+    # 6 1 7 7 3 5 4 4, with interpolation on in lines 1, 2, 4, 5, 7 and 8.
+    case.tag = 0
+    steps = [[], [], [interpolation], [gain(2)], [gain(6), stages_off], [gain(1), interpolation],
+             [gain(0xFFFF)], [stages_off], [gain(3), interpolation], [gain(5)], [gain(4), stages_off], []]
+    for before in steps:
+        for beat in before:
+            case.beat(beat)
+        fractions = rng.choice([(64, 32), (128, 128), (255, 1), (1, 255), (200, 100), (0, 0)])
+        case.line(fractions=fractions, values=gain_ladder(rng))
+
+
 # Clear beats
 
 RESERVED_CLEAR = (model.TYPE_RESERVED << 32) | 0xA0000001
@@ -743,29 +899,43 @@
     case.line(inserts={128: [RESERVED_CLEAR, clear()]})
     case.line()
     case.line()
+    gain_steps(case)
     case.expect(window)
     case.held_clears = 2
     case.falls_after_rise = 8
     case.rises_after_fall = 5
+    case.gain_classes = (ALL_CLASSES, ALL_CLASSES)
+    case.free_changes = 20
     return case
 
 
+def gain_changes(seed):
+    """Gain writes with a new shift each, value bits 15:3 and index at random."""
+    rng = random.Random(seed)
+    shift = 0
+    while True:
+        shift = (shift + rng.randint(1, 7)) % 8
+        yield model.make_gain((rng.randrange(1 << 13) << 3) | shift, rng.randrange(256), rng.randrange(16))
+
+
 def clear_stalls(window):
     case = Case("clear_stalls", 32)
     rng = case.random
     clear = model.make_clear
+    gains = gain_changes(132)
     case.offer_waiting = 1
     case.load_tables()
     case.coil_map(case.random_map())
     case.control(ALL_STAGES, shift=2)
     case.idle(20)
     for _ in range(3):
+        case.beat(next(gains))
         case.line()
 
     # Clears and errors after input gaps, inside lines and between them. Once the
     # output stalls, each line holds in_ready low after its first sample, so the
     # clear placed there waits.
-    for _ in range(14):
+    for number in range(14):
         inserts = {0: [(RESERVED_CLEAR, rng.randint(0, 2))], 1: [(clear(), rng.randint(0, 2))]}
         for _ in range(rng.randint(2, 5)):
             beats = [(RESERVED_CLEAR, rng.randint(0, 4)), (clear(), rng.choice([0, 1, 2, 7]))]
@@ -773,12 +943,25 @@
                 beats.reverse()
             inserts.setdefault(rng.randrange(257), []).extend(beats)
         gaps = {n: rng.randint(1, 3) for n in range(256) if rng.random() < 0.05}
+        case.beat(next(gains))
+        if number % 4 == 1:
+            inserts.setdefault(15 * number, []).append(next(gains))
         case.line(inserts=inserts, gaps=gaps, header_idle=rng.choice([0, 1, 4]))
         if rng.random() < 0.5:
             case.beat(model.make_sample(5, 5), idle=rng.randint(0, 3))
             case.beat(clear(), idle=rng.randint(0, 3))
     case.line()
     case.line()
+
+    # After a reset with the output buffer in use, every line of the new
+    # segment under the LFSR's stalls, with a new shift each
+    case.idle(1000)
+    case.reset(2)
+    case.control(ALL_STAGES, shift=2)
+    case.tag = 0
+    for _ in range(5):
+        case.beat(next(gains))
+        case.line()
     case.expect(window)
 
     # out_ready from the LFSR after line 2, and long drops that back the input up
@@ -787,7 +970,19 @@
     case.lfsr_seed = rng.randrange(1, 1 << 16)
     for line in (4, 8, 12):
         case.drop(headers[line] + rng.randrange(256), rng.randint(300, 700))
+
+    # Drops that hold a beat between the last sample before a gain change and
+    # the first after it, so that the change meets a full output buffer
+    picks = random.Random(232)
+    out = case.segments[0][0]
+    marks = case.gain_marks()[:len(out)]
+    for first in [index for index, word in enumerate(marks) if word >> 41 & 1][4::2]:
+        last = max(index for index in range(first) if model.beat_type(out[index]) == model.TYPE_SAMPLE)
+        case.drop(picks.randint(last, first), picks.randint(6, 40))
+    case.drops.sort()
     case.held_clears = 8
+    case.held_changes = 8
+    case.free_changes = 2
     return case
 
 
@@ -795,6 +990,8 @@
     case = Case("clear_soak", 33)
     rng = case.random
     clear = model.make_clear
+    gains = gain_changes(133)
+    picks = random.Random(233)
     case.offer_waiting = 1
     case.load_tables()
     case.coil_map(case.random_map())
@@ -829,6 +1026,8 @@
         for _ in range(rng.choice([1, 2, 3, 4])):
             inserts.setdefault(rng.randrange(count + 1), []).extend(events(rng.randint(2, 4)))
         gaps = {n: rng.randint(1, 3) for n in range(count) if rng.random() < 0.03}
+        for _ in range(picks.choice([0, 1, 1, 2])):
+            inserts.setdefault(picks.randrange(count + 1), []).append((next(gains), picks.choice([0, 2])))
         case.line(count=count, inserts=inserts, gaps=gaps, header_idle=rng.choice([0, 0, 1, 50]))
     case.line()
     case.expect(window)
@@ -839,6 +1038,8 @@
     case.drop(headers[6] + rng.randrange(256), 500)
     case.falls_after_rise = 8
     case.rises_after_fall = 5
+    case.held_changes = 4
+    case.free_changes = 4
     return case
 
 
