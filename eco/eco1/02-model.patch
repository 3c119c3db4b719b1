--- a/model/hussar_eca_model.py
+++ b/model/hussar_eca_model.py
@@ -34,6 +34,7 @@
 TARGET_M11 = 7
 TARGET_MAP = 8
 TARGET_CONTROL = 9
+TARGET_CLEAR = 10
 
 ENABLE_CALIBRATION = 1 << 0
 ENABLE_MIXING = 1 << 1
@@ -107,6 +108,15 @@
             | ((unused & 0xF) << 16) | (value & MASK16))
 
 
+def make_clear(value=1, index=0, unused=0):
+    return make_config(TARGET_CLEAR, index, value, unused)
+
+
+def is_clear(beat):
+    return (beat_type(beat) == TYPE_CONFIG and (beat >> 28) & 0xF == TARGET_CLEAR
+            and bool(beat & 1))
+
+
 def split_sample(word):
     return signed16(word), signed16(word >> 16)
 
@@ -182,6 +192,7 @@
 
     def __init__(self):
         self.offending = False
+        self.clears = False
         self.closes_full_line = False
         self.line = None
         self.belongs = None
@@ -213,6 +224,7 @@
                     open_line = None
                     mark.closes_full_line = True
         elif kind == TYPE_CONFIG:
+            mark.clears = is_clear(beat)
             mark.belongs = len(lines) - 1 if open_line is not None else len(lines)
             configs.append((mark.belongs, beat))
         else:
@@ -221,6 +233,19 @@
     return lines, configs, marks
 
 
+def err_frame_levels(marks):
+    """err_frame after the edge that accepts each beat, from low at reset."""
+    levels = []
+    level = False
+    for mark in marks:
+        if mark.offending:
+            level = True
+        elif mark.clears:
+            level = False
+        levels.append(level)
+    return levels
+
+
 # Processing stages, one line of 256 (I, Q) pairs each
 
 def reorder(line, coil_map):
@@ -537,6 +562,22 @@
     assert kinds[3] == TYPE_HEADER and out[260] == make_config(13, 0, 4)
     assert out[518] == make_config(14, 0, 5) and len(out) == 519 + 257
 
+    # A clear beat lowers err_frame and is otherwise an ordinary configuration beat
+    reserved = (TYPE_RESERVED << 32) | 1
+    items = [make_clear(), reserved, make_clear(), make_sample(1, 1), make_clear(0xFFFE),
+             make_config(11, 0, 1), make_config(15, 255, 0xFFFF), make_clear(0x1235, 200, 0xF)]
+    items += [reserved, make_clear()] + full_line(0, 0, 0, lines[0]) + full_line(1, 0, 0, lines[1])
+    out, marks = run(items, window)[0]
+    assert err_frame_levels(marks)[:10] == [False, True, False, True, True, True, True, False,
+                                            True, False]
+    assert [mark.clears for mark in marks].count(True) == 4
+    configs = [beat for beat in items if beat_type(beat) == TYPE_CONFIG]
+    assert out[:len(configs)] == configs
+    plain, _ = run([beat for beat in items if not is_clear(beat)], window)[0]
+    assert out[len(configs):] == plain[len(configs) - 4:]
+    assert not is_clear(make_header(0xA000, 0, 1)) and not is_clear(make_sample(1, -0x6000))
+    assert not is_clear((TYPE_RESERVED << 32) | 0xA0000001)
+
     # A map beat inside a line that is cut short applies from that line
     reverse = [COILS - 1 - g for g in range(COILS)]
     items = full_line(0, 0, 0, lines[0]) + full_line(1, 0, 0, lines[1][:20])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,8 +9,10 @@
     63:48  idle cycles (in_valid low) before the beat
     47:44  if not 0, rst_n is held low for this many rising edges after the
            idle cycles, and the beat is offered as soon as rst_n rises
+    43     the beat is a clear beat, so err_frame must be low from the edge
+           that accepts it until the next framing error
     42     the beat is a framing error, so err_frame must be high from the
-           edge that accepts it until the next reset
+           edge that accepts it until the next clear beat or reset
     41     the beat is the 256th sample of a full line
     33:0   the beat
 
@@ -40,6 +42,12 @@
         for the rest of the run, 0 for never
     10  LFSR seed
     11  test_mode level for the whole run
+    12  1 to offer a beat that waits on in_ready, with in_valid high, in
+        some of the cycles it waits, 0 for noise in all of them
+    13  at least this many clear beats must lower err_frame after waiting
+        on in_ready
+    14  at least this many times err_frame must fall at the edge after a rise
+    15  at least this many times err_frame must rise at the edge after a fall
     16+2s, 17+2s  expected beats of segment s, and how many of them must
         have left before the reset that ends it
 """
@@ -78,6 +86,10 @@
         self.lfsr_from = 0
         self.lfsr_seed = 0
         self.test_mode = 0
+        self.offer_waiting = 0
+        self.held_clears = 0
+        self.falls_after_rise = 0
+        self.rises_after_fall = 0
         self.segments = None
         self.window = None
 
@@ -141,19 +153,25 @@
 
     def line(self, count=model.LINE_SAMPLES, fractions=None, gaps=None, inserts=None,
              values=None, header_idle=0):
-        """Sends a header and count samples; inserts maps a sample number to beats sent before it."""
+        """Sends a header and count samples.
+
+        inserts maps a sample number to the beats sent before it, each a beat
+        or a (beat, idle cycles) pair.
+        """
         a, b = fractions if fractions is not None else self.fractions()
         values = values if values is not None else self.values(count)
         gaps = gaps or {}
         inserts = inserts or {}
         self.beat(model.make_header(self.tag, a, b), idle=header_idle)
         self.tag += 1
-        for number in range(count):
+        for number in range(count + 1):
             for beat in inserts.get(number, []):
-                self.beat(beat)
-            self.beat(model.make_sample(*values[number]), idle=gaps.get(number, 0))
-        for beat in inserts.get(count, []):
-            self.beat(beat)
+                if isinstance(beat, tuple):
+                    self.beat(*beat)
+                else:
+                    self.beat(beat)
+            if number < count:
+                self.beat(model.make_sample(*values[number]), idle=gaps.get(number, 0))
 
     def random_map(self, duplicates=True):
         if duplicates:
@@ -276,7 +294,8 @@
         for entry, mark in zip(self.entries, [m for _, marks in self.segments for m in marks]):
             word = entry["beat"]
             word |= (entry["idle"] << 48) | (entry["reset"] << 44)
-            word |= (int(mark.offending) << 42) | (int(mark.closes_full_line) << 41)
+            word |= (int(mark.clears) << 43) | (int(mark.offending) << 42)
+            word |= int(mark.closes_full_line) << 41
             lines.append(f"{word:016x}")
         write_text(folder / f"{self.name}.in.hex", lines)
 
@@ -300,14 +319,23 @@
         meta[9] = self.lfsr_from
         meta[10] = self.lfsr_seed
         meta[11] = self.test_mode
+        meta[12] = self.offer_waiting
+        meta[13] = self.held_clears
+        meta[14] = self.falls_after_rise
+        meta[15] = self.rises_after_fall
         for segment, (out, _) in enumerate(self.segments):
             meta[16 + 2 * segment] = len(out)
             meta[17 + 2 * segment] = minimum[segment]
         write_text(folder / f"{self.name}.meta.hex", [BANNER] + [f"{word:08x}" for word in meta])
         inputs = len(self.entries)
         outputs = sum(len(out) for out, _ in self.segments)
-        return f"{self.name}: {inputs} input beats, {outputs} output beats, " \
-               f"{len(self.segments)} segments, {len(self.drops)} drops"
+        summary = f"{self.name}: {inputs} input beats, {outputs} output beats, " \
+                  f"{len(self.segments)} segments, {len(self.drops)} drops"
+        falls = 0
+        for _, marks in self.segments:
+            levels = model.err_frame_levels(marks)
+            falls += sum(before and not after for before, after in zip([False] + levels, levels))
+        return summary + f", err_frame falls {falls} times" if falls else summary
 
 
 def write_text(path, lines):
@@ -630,9 +658,194 @@
     return case
 
 
-RUNS = [workload, stalls, config, framing, reset, index,
-        lambda window: soak(window, "soak1", 11), lambda window: soak(window, "soak2", 12),
-        test_mode]
+# Clear beats
+
+RESERVED_CLEAR = (model.TYPE_RESERVED << 32) | 0xA0000001
+
+
+def lookalikes():
+    """Configuration beats that are not clear beats, though close to one."""
+    make = model.make_config
+    beats = [model.make_clear(0), model.make_clear(0xFFFE, 255, 0xF)]
+    beats += [make(target, 3, 0xFFFF, 0xF) for target in range(11, 16)]
+    beats += [make(target, 0, 1) for target in range(11, 16)]
+    beats.append(make(model.TARGET_MAP, 64, 1))
+    return beats
+
+
+def clears(window):
+    case = Case("clear", 31)
+    clear = model.make_clear
+    stray = model.make_sample(1, -0x6000)
+    case.offer_waiting = 1
+
+    # The first beats after reset, each accepted at the edge after the one before
+    case.beat(clear())
+    case.beat(RESERVED_CLEAR)
+    case.beat(clear())
+    case.beat(stray)
+    case.beat(clear())
+    case.beat(RESERVED_CLEAR)
+    case.load_tables()
+    case.beat(clear())
+    case.coil_map(case.random_map())
+    case.control(ALL_STAGES, shift=3)
+    for _ in range(3):
+        case.line()
+
+    # After an error, beats that must leave err_frame high, samples and a header among them
+    case.beat(RESERVED_CLEAR)
+    for beat in lookalikes():
+        case.beat(beat)
+    values = case.values()
+    for number in range(0, 256, 37):
+        values[number] = (1, -0x6000)
+    case.tag = 0xA000
+    case.line(fractions=(3, 1), values=values,
+              inserts={100: lookalikes(), 200: [clear()], 201: [RESERVED_CLEAR, clear()],
+                       220: [RESERVED_CLEAR], 230: [clear(), RESERVED_CLEAR], 256: [clear()]})
+
+    # Next to a header that cuts a line, in both orders
+    case.line(count=120, inserts={60: [RESERVED_CLEAR], 120: [clear()]})
+    case.line(inserts={0: [clear()]})
+    case.beat(stray)
+    case.beat(clear())
+    case.beat(clear(0))
+    case.line()
+
+    # Behind a full configuration queue, with the line before still in reorder, so
+    # the 17th beat of each burst waits
+    case.line(inserts={5: [RESERVED_CLEAR]})
+    for beat in case.table_writes(3) + lookalikes():
+        case.beat(beat)
+    case.beat(clear())
+    case.line(inserts={1: [RESERVED_CLEAR]})
+    for beat in case.table_writes(16):
+        case.beat(beat)
+    case.beat(clear())
+    case.beat(RESERVED_CLEAR)
+    case.beat(clear())
+    case.line()
+    case.line()
+    case.beat(RESERVED_CLEAR)
+    case.line()
+    case.line()
+    case.idle(1000)
+    case.reset(3)
+
+    # With err_frame high into the reset, and a clear as the first beat after it
+    case.beat(clear())
+    case.beat(RESERVED_CLEAR)
+    case.beat(clear())
+    case.control(ALL_STAGES, shift=1)
+    case.tag = 0
+    case.line()
+    case.line(inserts={128: [RESERVED_CLEAR, clear()]})
+    case.line()
+    case.line()
+    case.expect(window)
+    case.held_clears = 2
+    case.falls_after_rise = 8
+    case.rises_after_fall = 5
+    return case
+
+
+def clear_stalls(window):
+    case = Case("clear_stalls", 32)
+    rng = case.random
+    clear = model.make_clear
+    case.offer_waiting = 1
+    case.load_tables()
+    case.coil_map(case.random_map())
+    case.control(ALL_STAGES, shift=2)
+    case.idle(20)
+    for _ in range(3):
+        case.line()
+
+    # Clears and errors after input gaps, inside lines and between them. Once the
+    # output stalls, each line holds in_ready low after its first sample, so the
+    # clear placed there waits.
+    for _ in range(14):
+        inserts = {0: [(RESERVED_CLEAR, rng.randint(0, 2))], 1: [(clear(), rng.randint(0, 2))]}
+        for _ in range(rng.randint(2, 5)):
+            beats = [(RESERVED_CLEAR, rng.randint(0, 4)), (clear(), rng.choice([0, 1, 2, 7]))]
+            if rng.random() < 0.5:
+                beats.reverse()
+            inserts.setdefault(rng.randrange(257), []).extend(beats)
+        gaps = {n: rng.randint(1, 3) for n in range(256) if rng.random() < 0.05}
+        case.line(inserts=inserts, gaps=gaps, header_idle=rng.choice([0, 1, 4]))
+        if rng.random() < 0.5:
+            case.beat(model.make_sample(5, 5), idle=rng.randint(0, 3))
+            case.beat(clear(), idle=rng.randint(0, 3))
+    case.line()
+    case.line()
+    case.expect(window)
+
+    # out_ready from the LFSR after line 2, and long drops that back the input up
+    headers = case.headers()
+    case.lfsr_from = headers[2] + 1
+    case.lfsr_seed = rng.randrange(1, 1 << 16)
+    for line in (4, 8, 12):
+        case.drop(headers[line] + rng.randrange(256), rng.randint(300, 700))
+    case.held_clears = 8
+    return case
+
+
+def clear_soak(window):
+    case = Case("clear_soak", 33)
+    rng = case.random
+    clear = model.make_clear
+    case.offer_waiting = 1
+    case.load_tables()
+    case.coil_map(case.random_map())
+    case.control(ALL_STAGES, shift=rng.randrange(16))
+    for _ in range(3):
+        case.line()
+
+    def events(count):
+        beats = []
+        for _ in range(count):
+            pick = rng.random()
+            if pick < 0.4:
+                beat = clear(rng.randrange(1 << 16) | 1, rng.randrange(256), rng.randrange(16))
+            elif pick < 0.75:
+                beat = (model.TYPE_RESERVED << 32) | rng.randrange(1 << 32)
+            elif pick < 0.85:
+                beat = rng.choice(lookalikes())
+            else:
+                beat = case.table_writes(1)[0]
+            beats.append((beat, rng.choice([0, 0, 0, 1, 3])))
+        return beats
+
+    # Lines cut short, overlong and empty, with errors and clears within and between them
+    for _ in range(24):
+        for beat in events(rng.choice([1, 2, 3, 5])):
+            case.beat(*beat)
+        if rng.random() < 0.2:
+            case.beat(model.make_sample(3, 4))
+        count = rng.choices([256, rng.randrange(256), 256 + rng.randint(1, 5), 0],
+                            weights=[60, 20, 12, 8])[0]
+        inserts = {}
+        for _ in range(rng.choice([1, 2, 3, 4])):
+            inserts.setdefault(rng.randrange(count + 1), []).extend(events(rng.randint(2, 4)))
+        gaps = {n: rng.randint(1, 3) for n in range(count) if rng.random() < 0.03}
+        case.line(count=count, inserts=inserts, gaps=gaps, header_idle=rng.choice([0, 0, 1, 50]))
+    case.line()
+    case.expect(window)
+
+    headers = case.headers()
+    case.lfsr_from = headers[12] + 1
+    case.lfsr_seed = rng.randrange(1, 1 << 16)
+    case.drop(headers[6] + rng.randrange(256), 500)
+    case.falls_after_rise = 8
+    case.rises_after_fall = 5
+    return case
+
+
+RUNS = {"workload": workload, "stalls": stalls, "config": config, "framing": framing,
+        "reset": reset, "index": index, "soak1": lambda window: soak(window, "soak1", 11),
+        "soak2": lambda window: soak(window, "soak2", 12), "testmode": test_mode,
+        "clear": clears, "clear_stalls": clear_stalls, "clear_soak": clear_soak}
 
 
 def main():
@@ -640,6 +853,8 @@
     parser.add_argument("--out", type=Path, default=CASES, help="folder for the case files")
     parser.add_argument("--window", type=int,
                         help="WINDOW_COILS instead of the package value (not into tests/cases)")
+    parser.add_argument("--only", nargs="+", metavar="NAME",
+                        help="only the runs whose names start with one of these")
     options = parser.parse_args()
     try:
         if options.window is not None:
@@ -648,8 +863,12 @@
             window = model.check_window(options.window)
         else:
             window = model.window_from_package()
-        for make in RUNS:
-            print(make(window).write(options.out))
+        names = [name for name in RUNS
+                 if not options.only or any(name.startswith(word) for word in options.only)]
+        if not names:
+            raise model.ModelError(f"no run starts with {' or '.join(options.only)}")
+        for name in names:
+            print(RUNS[name](window).write(options.out))
     except model.ModelError as error:
         sys.exit(f"error: {error}")
 
