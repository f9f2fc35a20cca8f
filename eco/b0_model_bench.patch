ECO-1, stepping B0: PALETTE_BIAS in the reference model, the vector generator and the testbench

--- a/model/fmc_model.py
+++ b/model/fmc_model.py
@@ -8,6 +8,11 @@
 
 FRAME_WIDTH_RESET = 1920
 FRAME_HEIGHT_RESET = 1080
+PALETTE_BIAS_RESET = 0
+
+# A PALETTE_BIAS write transferred at edge C applies to every block whose last
+# beat was transferred at edge C - BIAS_REACH or later.
+BIAS_REACH = 6
 
 
 def clamp(value):
@@ -183,11 +188,8 @@
 
 # ---- Block encoder ----------------------------------------------------------
 
-def encode_block(x, dpcm_steps=DEFAULT_DPCM_STEPS):
-    """Encode one 8x2 block, x[row][col][colour], as stepping A0.
-
-    Returns (code, errors, winner) with errors and winner in trial numbers.
-    """
+def trials(x, dpcm_steps=DEFAULT_DPCM_STEPS):
+    """Codes and errors of every trial of one block, in trial numbers."""
     codes = []
     errors = []
 
@@ -204,7 +206,26 @@
         codes.append(code)
         errors.append(error)
 
-    winner = errors.index(min(errors))
+    return codes, errors
+
+
+def select(errors, bias=0):
+    """A0's winner, overridden by the palette when its error is no larger
+    than the lowest error plus PALETTE_BIAS (stepping B0)."""
+    best = errors.index(min(errors))
+    if errors[0] <= errors[best] + bias:
+        return 0
+    return best
+
+
+def encode_block(x, dpcm_steps=DEFAULT_DPCM_STEPS, bias=0):
+    """Encode one 8x2 block, x[row][col][colour].
+
+    Returns (code, errors, winner) with errors and winner in trial numbers.
+    bias is PALETTE_BIAS; at 0 the selection is stepping A0's.
+    """
+    codes, errors = trials(x, dpcm_steps)
+    winner = select(errors, bias)
     return codes[winner], errors, winner
 
 
@@ -229,22 +250,50 @@
 # ---- Stream model -----------------------------------------------------------
 
 class Code:
-    __slots__ = ("code", "tuser", "tlast", "winner", "column", "frame")
-
-    def __init__(self, code, tuser, tlast, winner, column, frame):
-        self.code = code
+    """One block's code. The selection is made from the stored trials, so a
+    PALETTE_BIAS write that arrives after the block's last beat can still
+    change it."""
+
+    __slots__ = ("codes", "errors", "bias", "edge", "tuser", "tlast", "column", "frame")
+
+    def __init__(self, codes, errors, bias, edge, tuser, tlast, column, frame):
+        self.codes = codes
+        self.errors = errors
+        self.bias = bias
+        self.edge = edge
         self.tuser = tuser
         self.tlast = tlast
-        self.winner = winner
         self.column = column
         self.frame = frame
 
+    def winner_at(self, bias):
+        return select(self.errors, bias)
+
+    def code_at(self, bias):
+        return self.codes[self.winner_at(bias)]
+
+    @property
+    def winner(self):
+        return self.winner_at(self.bias)
+
+    @property
+    def code(self):
+        return self.code_at(self.bias)
+
 
 class StreamModel:
-    """Pixel stream to code stream, following the interface document."""
+    """Pixel stream to code stream, following the interface document.
 
-    def __init__(self, dpcm_steps=DEFAULT_DPCM_STEPS):
+    stepping is "A0" or "B0". Beats and writes may carry the edge that
+    transfers them; a PALETTE_BIAS write with an edge also reaches back to the
+    blocks of its boundary, one without an edge applies to later blocks only.
+    """
+
+    def __init__(self, dpcm_steps=DEFAULT_DPCM_STEPS, stepping="A0"):
+        if stepping not in ("A0", "B0"):
+            raise ValueError("unknown stepping %r" % (stepping,))
         self.dpcm_steps = dpcm_steps
+        self.stepping = stepping
         self.frames = 0
         self.reset()
 
@@ -258,17 +307,29 @@
         self.frame_codes = 0
         self.line0 = []
         self.line1 = []
+        self.palette_bias = PALETTE_BIAS_RESET
+        self.recent = []
 
-    def write(self, index, value):
+    def write(self, index, value, edge=None):
         value &= 0xFFFF
         if index == 0 and value % 16 == 0 and 16 <= value <= 1920:
             self.shadow_width = value
         elif index == 1 and value % 2 == 0 and 2 <= value <= 2046:
             self.shadow_height = value
+        elif index == 2 and self.stepping == "B0" and value <= 0xFF:
+            self.palette_bias = value
+            if edge is not None:
+                for code in self.recent:
+                    if code.edge >= edge - BIAS_REACH:
+                        code.bias = value
 
-    def pixel(self, start, data):
+    def pixel(self, start, data, edge=None):
         """Take one pixel beat. Returns a dict of what the beat did."""
         result = {"code": None, "closed_early": None, "closed": None, "opened": False}
+        if edge is None:
+            self.recent = []
+        else:
+            self.recent = [code for code in self.recent if code.edge >= edge - BIAS_REACH]
 
         if start:
             if self.frame_open:
@@ -298,11 +359,14 @@
             if beat % 4 == 3:
                 column = beat // 4
                 x = block_from_beats(self.line0[beat - 3:beat + 1], self.line1[beat - 3:beat + 1])
-                code, _, winner = encode_block(x, self.dpcm_steps)
+                codes, errors = trials(x, self.dpcm_steps)
                 last_column = column == self.width // 8 - 1
-                result["code"] = Code(code, self.frame_codes == 0, last_column, winner,
-                                      column, self.frames)
+                code = Code(codes, errors, self.palette_bias, edge, self.frame_codes == 0, last_column,
+                            column, self.frames)
+                result["code"] = code
                 self.frame_codes += 1
+                if edge is not None:
+                    self.recent.append(code)
 
         self.beat_count += 1
         if self.beat_count == beats_per_line * self.height:
@@ -311,26 +375,27 @@
         return result
 
 
-def code_stream(beats, dpcm_steps=DEFAULT_DPCM_STEPS):
+def code_stream(beats, dpcm_steps=DEFAULT_DPCM_STEPS, stepping="A0"):
     """Code stream of a list of beats.
 
     Each beat is ("pixel", tuser0, data48), ("write", index, value) or
-    ("reset",). Returns a list of (code, tuser, tlast).
+    ("reset",); a pixel or write may add its transfer edge as a last item.
+    Returns a list of (code, tuser, tlast).
     """
-    model = StreamModel(dpcm_steps)
+    model = StreamModel(dpcm_steps, stepping)
     codes = []
     for beat in beats:
         if beat[0] == "pixel":
-            code = model.pixel(beat[1], beat[2])["code"]
+            code = model.pixel(*beat[1:])["code"]
             if code is not None:
-                codes.append((code.code, int(code.tuser), int(code.tlast)))
+                codes.append(code)
         elif beat[0] == "write":
-            model.write(beat[1], beat[2])
+            model.write(*beat[1:])
         elif beat[0] == "reset":
             model.reset()
         else:
             raise ValueError("unknown beat kind %r" % (beat[0],))
-    return codes
+    return [(code.code, int(code.tuser), int(code.tlast)) for code in codes]
 
 
 # ---- Self-test --------------------------------------------------------------
@@ -387,5 +452,49 @@
     return 1 if failures else 0
 
 
+def selection_test(path):
+    """Check the selection rule on error figures worked by hand.
+
+    A line is "name | PALETTE_BIAS | winner | trial=error ...".
+    """
+    failures = 0
+    checked = 0
+    with open(path) as handle:
+        lines = handle.readlines()
+
+    for number, line in enumerate(lines, 1):
+        text = line.split("#", 1)[0].strip()
+        if not text:
+            continue
+        fields = [f.strip() for f in text.split("|")]
+        if len(fields) != 4:
+            print("%s:%d: unparsed line" % (path, number))
+            return 1
+        name, bias, expect_winner, listed = fields
+        errors = {}
+        for item in listed.split():
+            trial, value = item.split("=")
+            errors[int(trial)] = int(value)
+        if sorted(errors) != list(range(len(errors))):
+            print("%s:%d: errors must be given for trials 0 to N" % (path, number))
+            return 1
+        winner = select([errors[trial] for trial in sorted(errors)], int(bias))
+        checked += 1
+
+        if winner != int(expect_winner):
+            failures += 1
+            print("FAIL %s: winner %d, expected %s" % (name, winner, expect_winner))
+        else:
+            print("ok   %s" % name)
+
+    if checked == 0:
+        print("no examples in %s" % path)
+        return 1
+    print("%d examples, %d failed" % (checked, failures))
+    return 1 if failures else 0
+
+
 if __name__ == "__main__":
+    if len(sys.argv) > 2 and sys.argv[1] == "--selection":
+        sys.exit(selection_test(sys.argv[2]))
     sys.exit(self_test(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/model_examples.txt"))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,13 +11,17 @@
 import fmc_model  # noqa: E402
 
 COMMAND = "python3 model/gen_cases.py"
+B0_COMMAND = "make b0-vectors (model/gen_cases.py with eco/b0_model_bench.patch)"
+B0_FOLDER = "b0"
 
 # ---- Record layout ----------------------------------------------------------
 
 # Stimulus record, 104 bits:
 #   103:100 kind, 99:98 tuser, 97 tlast, 96 closes the frame, 95 closes the open
 #   frame early, 94 pair of the completed block, 91:72 code record + 1 (or
-#   parameter A), 71:52 code count of the closed frame, 47:0 data (or parameter B)
+#   parameter A), 71:52 code count of the closed frame, 47:0 data (or parameter B).
+#   A timed write holds the code record + 1 of its reference block in 91:72
+#   and the planned edge distance from that block's last beat in 71:52.
 KIND_PIXEL = 0x0
 KIND_WRITE = 0x1
 KIND_IDLE = 0x2
@@ -35,12 +39,25 @@
 MARKER_MEASURE_END = 2
 
 # Code record, 136 bits:
-#   135:132 kind (0 code, 1 reset boundary, F end), 131 pair, 129 tlast,
-#   128 tuser, 127:0 code
+#   135:132 kind (0 code, 1 reset boundary, 2 code at the old value of the
+#   held PALETTE_BIAS write, 3 the same block's code at the new value, F end),
+#   131 pair, 130 block near a PALETTE_BIAS write, 129 tlast, 128 tuser,
+#   127:0 code
 CODE_KIND_CODE = 0x0
 CODE_KIND_BOUNDARY = 0x1
+CODE_KIND_HELD_OLD = 0x2
+CODE_KIND_HELD_NEW = 0x3
 CODE_KIND_END = 0xF
 
+# PALETTE_BIAS writes at unknown edges get this many idle cycles before them,
+# so that no earlier block lies within their reach.
+BIAS_SEPARATION = 16
+
+# Blocks this many edges before and after a timed PALETTE_BIAS write are
+# reported by the bench.
+FLAG_BEFORE = 8
+FLAG_AFTER = 4
+
 STIM_LIMIT = 1 << 17
 CODE_LIMIT = 1 << 14
 FRAME_LIMIT = 1 << 12
@@ -51,17 +68,45 @@
 # ---- Run builder ------------------------------------------------------------
 
 class Run:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, stepping="A0"):
         self.name = name
+        self.stepping = stepping
         self.random = random.Random(seed)
-        self.model = fmc_model.StreamModel()
+        self.model = fmc_model.StreamModel(stepping=stepping)
         self.stim = []
         self.codes = []
-        self.wins = [0] * len(TRIAL_NAMES)
         self.frames = 0
         self.resets = 0
         self.notes = []
 
+        # Edge of the last transfer since the last reset, while every beat has
+        # gone back to back; None once gaps, backpressure or waits make it unknown.
+        self.edge = None
+        self.gaps_on = False
+        self.ready_random_on = False
+        self.stalled = False
+
+        self.bias_writes = 0
+        self.record_of = {}
+        self.flagged = set()
+        self.flag_until = -1
+        self.held = {}
+        self.held_window = 0
+        self.held_bias = None
+        self.held_writes = 0
+        self.last_beats = []
+        self.codes_since_reset = 0
+
+    def timed(self):
+        return self.edge is not None and not (self.gaps_on or self.ready_random_on or self.stalled)
+
+    def next_edge(self, cycles=1):
+        if self.timed():
+            self.edge += cycles
+        else:
+            self.edge = None
+        return self.edge
+
     def record(self, kind, a=0, b=0, tuser=0, tlast=0, flags=0, count=0):
         word = (kind << 100) | (tuser << 98) | (tlast << 97) | (flags << 94)
         word |= (a & 0xFFFFF) << 72
@@ -72,7 +117,8 @@
     # Beats
 
     def pixel(self, data, start=False, tlast=False):
-        result = self.model.pixel(start, data)
+        edge = self.next_edge()
+        result = self.model.pixel(start, data, edge)
         flags = 0
         reference = 0
         count = 0
@@ -88,13 +134,29 @@
         if code is not None:
             flags |= code.column & 1
             reference = len(self.codes) + 1
-            self.codes.append((CODE_KIND_CODE, code.column & 1, int(code.tlast), int(code.tuser), code.code))
-            self.wins[code.winner] += 1
+            self.record_of[id(code)] = len(self.codes)
+            self.codes.append((CODE_KIND_CODE, code.column & 1, int(code.tlast), int(code.tuser), code))
+            self.codes_since_reset += 1
+            if edge is not None and edge <= self.flag_until:
+                self.flagged.add(id(code))
+            if self.held_window > 0:
+                self.held[id(code)] = self.held_bias
+        if self.held_window > 0:
+            self.held_window -= 1
+        self.last_beats = (self.last_beats + [code])[-8:]
         self.record(KIND_PIXEL, a=reference, b=data, tuser=int(start), tlast=int(tlast),
                     flags=flags, count=count)
         return result
 
-    def write(self, index, value, junk=True, start_bit=None):
+    def write(self, index, value, junk=True, start_bit=None, reference=None, held=False):
+        """A register write. reference is the code of a block whose distance
+        to the write the bench checks; it needs every edge known."""
+        bias = index == 2 and (value & 0xFFFF) <= 0xFF
+        if bias:
+            self.bias_writes += 1
+        if bias and self.stepping == "B0" and not held and not self.timed() and self.codes_since_reset:
+            self.idle(BIAS_SEPARATION)
+
         data = ((index & 0xFF) << 32) | (value & 0xFFFF)
         tuser0 = 0
         if junk:
@@ -103,8 +165,24 @@
             tuser0 = self.random.getrandbits(1)
         if start_bit is not None:
             tuser0 = start_bit
-        self.model.write(index, value)
-        self.record(KIND_WRITE, b=data, tuser=2 | tuser0, tlast=1)
+
+        edge = self.next_edge()
+        a = 0
+        distance = 0
+        if reference is not None:
+            if edge is None or reference.edge is None:
+                raise SystemExit("%s: a timed write needs every edge known" % self.name)
+            a = self.record_of[id(reference)] + 1
+            distance = edge - reference.edge
+        if bias and edge is not None:
+            for entry in self.codes:
+                code = entry[4]
+                if isinstance(code, fmc_model.Code) and code.edge is not None and code.edge >= edge - FLAG_BEFORE:
+                    self.flagged.add(id(code))
+            self.flag_until = edge + FLAG_AFTER
+
+        self.model.write(index, value, edge)
+        self.record(KIND_WRITE, a=a, b=data, tuser=2 | tuser0, tlast=1, count=distance)
 
     def geometry(self, width, height):
         self.write(0, width)
@@ -117,36 +195,49 @@
         self.model.reset()
         self.codes.append((CODE_KIND_BOUNDARY, 0, 0, 0, 0))
         self.resets += 1
+        self.edge = 0
+        self.flag_until = -1
+        self.last_beats = []
+        self.codes_since_reset = 0
 
     def idle(self, cycles):
         self.record(KIND_IDLE, a=cycles)
+        self.next_edge(cycles)
 
     def ready_always(self):
         self.record(KIND_READY_MODE, a=0)
+        self.ready_random_on = False
 
     def ready_random(self, probability):
         if probability >= 1.0:
             self.ready_always()
         else:
             self.record(KIND_READY_MODE, a=1, b=int(probability * 256))
+            self.ready_random_on = True
 
     def stall(self, cycles):
         self.record(KIND_STALL, a=cycles)
+        if cycles > 0:
+            self.stalled = True
 
     def gaps_none(self):
         self.record(KIND_GAP_MODE, a=0)
+        self.gaps_on = False
 
     def gaps_random(self, probability, longest):
         self.record(KIND_GAP_MODE, a=1, b=(longest << 8) | min(int(probability * 256), 255))
+        self.gaps_on = True
 
     def drain(self, extra=8):
         self.record(KIND_DRAIN, a=len(self.codes), b=extra)
+        self.edge = None
 
     def marker(self, which):
         self.record(KIND_MARKER, a=which)
 
     def idle_window(self, ns):
         self.record(KIND_IDLE_WINDOW, a=ns)
+        self.edge = None
 
     def write_when_held(self, beats, index, value):
         """Present the write at the first beat boundary where the input is held.
@@ -157,7 +248,22 @@
         if not self.model.frame_open:
             raise ValueError("a floating write needs an open frame")
         self.record(KIND_WAIT_HELD, a=beats)
-        self.write(index, value)
+        self.edge = None
+
+        # A PALETTE_BIAS write that floats may land before or after any block
+        # of its window, and may stay within reach of the blocks just before
+        # it. Those blocks get both codes, and the bench picks one by the edges
+        # that it sees.
+        if self.stepping == "B0" and index == 2 and (value & 0xFFFF) <= 0xFF:
+            if self.held_writes:
+                raise SystemExit("%s: the bench takes one held PALETTE_BIAS write a run" % self.name)
+            self.held_writes += 1
+            self.held_bias = (self.model.palette_bias, value)
+            self.held_window = beats
+            for code in self.last_beats:
+                if code is not None:
+                    self.held[id(code)] = self.held_bias
+        self.write(index, value, held=True)
 
     # Frames
 
@@ -188,43 +294,87 @@
     def check_limits(self):
         if len(self.stim) + 1 > STIM_LIMIT:
             raise SystemExit("%s: %d stimulus records, limit %d" % (self.name, len(self.stim), STIM_LIMIT))
-        if len(self.codes) + 1 > CODE_LIMIT:
-            raise SystemExit("%s: %d code records, limit %d" % (self.name, len(self.codes), CODE_LIMIT))
+        records = len(self.code_records()[0])
+        if records + 1 > CODE_LIMIT:
+            raise SystemExit("%s: %d code records, limit %d" % (self.name, records, CODE_LIMIT))
         if self.frames > FRAME_LIMIT:
             raise SystemExit("%s: %d frames, limit %d" % (self.name, self.frames, FRAME_LIMIT))
 
+    def wins(self):
+        counts = [0] * len(TRIAL_NAMES)
+        for entry in self.codes:
+            if entry[0] == CODE_KIND_CODE:
+                counts[entry[4].winner] += 1
+        return counts
+
     def summary(self):
-        total = sum(self.wins)
-        parts = ["%s %d" % (name, count) for name, count in zip(TRIAL_NAMES, self.wins)]
-        return "%d codes, %d frames, %d resets; wins: %s" % (total, self.frames, self.resets, ", ".join(parts))
+        wins = self.wins()
+        parts = ["%s %d" % (name, count) for name, count in zip(TRIAL_NAMES, wins)]
+        return "%d codes, %d frames, %d resets; wins: %s" % (sum(wins), self.frames, self.resets, ", ".join(parts))
+
+    def code_records(self):
+        """Records of the code file, with the selection of every block final,
+        and the record number of each entry of the code list."""
+        records = []
+        starts = []
+        for kind, pair, tlast, tuser, code in self.codes:
+            starts.append(len(records))
+            if kind != CODE_KIND_CODE:
+                records.append((kind, pair, 0, tlast, tuser, code))
+                continue
+            flag = int(id(code) in self.flagged)
+            held = self.held.get(id(code))
+            if held is not None and code.code_at(held[0]) != code.code_at(held[1]):
+                records.append((CODE_KIND_HELD_OLD, pair, flag, tlast, tuser, code.code_at(held[0])))
+                records.append((CODE_KIND_HELD_NEW, pair, flag, tlast, tuser, code.code_at(held[1])))
+            else:
+                records.append((kind, pair, flag, tlast, tuser, code.code))
+        starts.append(len(records))
+        return records, starts
+
+    def stim_records(self, starts):
+        """Stimulus records with their code list numbers turned into code
+        record numbers, which differ after a block with two records."""
+        words = []
+        field = 0xFFFFF << 72
+        for word in self.stim:
+            kind = word >> 100
+            number = (word >> 72) & 0xFFFFF
+            if kind in (KIND_PIXEL, KIND_WRITE) and number:
+                word = (word & ~field) | ((starts[number - 1] + 1) << 72)
+            elif kind == KIND_DRAIN:
+                word = (word & ~field) | (starts[number] << 72)
+            words.append(word)
+        return words
 
     def write_files(self, directory, corrupt=False):
         self.check_limits()
         stim_path = os.path.join(directory, self.name + ".stim.hex")
         code_path = os.path.join(directory, self.name + ".codes.hex")
+        command = COMMAND if self.stepping == "A0" else B0_COMMAND
+        codes, starts = self.code_records()
 
         with open(stim_path, "w") as handle:
-            handle.write("// Generated by %s; do not edit\n" % COMMAND)
+            handle.write("// Generated by %s; do not edit\n" % command)
             handle.write("// %s: %d records\n" % (self.name, len(self.stim) + 1))
-            for word in self.stim:
+            for word in self.stim_records(starts):
                 handle.write("%026x\n" % word)
             handle.write("%026x\n" % (KIND_END << 100))
 
-        codes = list(self.codes)
         if corrupt:
             first = next(i for i, c in enumerate(codes) if c[0] == CODE_KIND_CODE)
-            kind, pair, tlast, tuser, code = codes[first + 3]
-            codes[first + 3] = (kind, pair, tlast, tuser, code ^ (1 << 40))
+            kind, pair, flag, tlast, tuser, code = codes[first + 3]
+            codes[first + 3] = (kind, pair, flag, tlast, tuser, code ^ (1 << 40))
 
         with open(code_path, "w") as handle:
-            handle.write("// Generated by %s; do not edit\n" % COMMAND)
+            handle.write("// Generated by %s; do not edit\n" % command)
             handle.write("// %s: %s\n" % (self.name, self.summary()))
             for note in self.notes:
                 handle.write("// %s\n" % note)
             if corrupt:
                 handle.write("// Bad input: bit 40 of the fourth code is inverted, so the bench must fail\n")
-            for kind, pair, tlast, tuser, code in codes:
-                word = (kind << 132) | (pair << 131) | (tlast << 129) | (tuser << 128) | code
+            for kind, pair, flag, tlast, tuser, code in codes:
+                word = (kind << 132) | (pair << 131) | (flag << 130) | (tlast << 129) | (tuser << 128) | code
                 handle.write("%034x\n" % word)
             handle.write("%034x\n" % (CODE_KIND_END << 132))
 
@@ -426,6 +576,71 @@
     return "%s%s%s" % (TRIAL_NAMES[winner], "=" if tie else ">", TRIAL_NAMES[runner_up])
 
 
+# ---- PALETTE_BIAS blocks ----------------------------------------------------
+
+def gap_cost(errors, winner, gap):
+    """Distance of a block's errors from A0's winner being the given trial
+    with the palette's error exactly gap above it."""
+    cost = abs(errors[0] - errors[winner] - gap)
+    for other in range(1, TRIALS):
+        if other == winner:
+            continue
+        margin = 1 if other < winner else 0
+        cost += max(0, errors[winner] - errors[other] + margin)
+    return cost
+
+
+def find_gap_block(winner, gap, rng, budget=100000, patience=1500):
+    spent = 0
+    while spent < budget:
+        x = start_block(rng)
+        errors = fmc_model.encode_block(x)[1]
+        cost = gap_cost(errors, winner, gap)
+        spent += 1
+        stuck = 0
+        while cost > 0 and stuck < patience and spent < budget:
+            y = changed_block(x, rng)
+            y_errors = fmc_model.encode_block(y)[1]
+            y_cost = gap_cost(y_errors, winner, gap)
+            spent += 1
+            stuck = 0 if y_cost < cost else stuck + 1
+            if y_cost <= cost:
+                x, errors, cost = y, y_errors, y_cost
+        if cost == 0:
+            return x
+    raise SystemExit("no block found with %s winning and the palette %d above it" % (TRIAL_NAMES[winner], gap))
+
+
+GAP_BLOCKS = {}
+
+
+def gap_blocks(targets):
+    """A block for each (winner, gap), searched once with a fixed seed."""
+    rng = random.Random(2027)
+    for target in sorted(set(targets) - set(GAP_BLOCKS)):
+        GAP_BLOCKS[target] = find_gap_block(target[0], target[1], rng)
+    blocks = []
+    for winner, gap in targets:
+        x = GAP_BLOCKS[(winner, gap)]
+        errors = fmc_model.encode_block(x)[1]
+        if fmc_model.select(errors) != winner or errors[0] - errors[winner] != gap:
+            raise SystemExit("block for %s with gap %d ranks otherwise" % (TRIAL_NAMES[winner], gap))
+        blocks.append(x)
+    return blocks
+
+
+# The palette lies 1 to 255 above the lowest error, so the code of every one of
+# these blocks shows whether PALETTE_BIAS was 0 or 255.
+FULL_RANGE = [(1, 1), (2, 255), (3, 128), (1, 200), (2, 2), (3, 255), (1, 64), (3, 1)]
+
+# Between 18 and 130 above, for writes of 17 and 130
+MID_RANGE = [(1, 18), (2, 130), (3, 18), (1, 130), (3, 77), (2, 18)]
+
+# Each side of the rule at PALETTE_BIAS of 1, 128, 254 and 255, for every
+# trial as A0's winner
+EDGE_GAPS = [1, 2, 128, 129, 254, 255, 256]
+
+
 # ---- Runs -------------------------------------------------------------------
 
 def run_workload():
@@ -895,8 +1110,234 @@
     return run
 
 
+# ---- Stepping B0 runs ---------------------------------------------------------
+
+def bias_frame(run, blocks, plan):
+    """One block row of the given blocks with timed PALETTE_BIAS writes.
+
+    plan maps a block of the row to a list of (beats, value): the write
+    follows that many pixel beats of line 1 after the block's last beat.
+    Every edge must be known, so that the bench can check the distance.
+    """
+    width = 8 * len(blocks)
+    per_line = width // 2
+    image = BlockImage(blocks)
+    frame = run.frames + 1
+    pending = []
+    for index in range(2 * per_line):
+        line, beat = divmod(index, per_line)
+        code = run.pixel(image.beat(frame, line, beat), start=index == 0, tlast=beat == per_line - 1)["code"]
+        if code is not None:
+            for beats, value in plan.get(code.column, []):
+                pending.append((index + beats, value, code))
+        for item in [item for item in pending if item[0] == index]:
+            run.write(2, item[1], reference=item[2])
+            pending.remove(item)
+    if pending:
+        raise SystemExit("%s: writes planned after the end of the frame" % run.name)
+
+
+def boundary_plan(points, first_block, values):
+    """Blocks for (beats, lane) points in order, each at least three blocks
+    after the one before, with the values taken in turn."""
+    plan = {}
+    block = first_block
+    for number, (beats, lane) in enumerate(points):
+        while block % 2 != lane:
+            block += 1
+        plan[block] = [(beats, values[number % len(values)])]
+        block += 3
+    return plan, block
+
+
+def run_bias_max():
+    run = Run("bias_max", 11, "B0")
+    image = Image(11)
+    edge_row = gap_blocks([(winner, gap) for gap in EDGE_GAPS for winner in range(1, TRIALS)])
+    edge_row.append(edge_row[0])
+    edge_width = 8 * len(edge_row)
+    edge_image = BlockImage(edge_row)
+    run.reset(low=3)
+    run.ready_always()
+    run.gaps_none()
+
+    # Largest value, then 1, 128 and 254, each on the blocks either side of it
+    run.write(2, 255)
+    run.geometry(edge_width, 2)
+    run.frame(edge_image, edge_width, 2)
+    for value in (1, 128, 254, 255):
+        run.write(2, value)
+        run.frame(edge_image, edge_width, 2)
+
+    # Writes that must change nothing: upper byte set, other index bits
+    for index, value in [(2, 0x0100), (2, 0x01FF), (2, 0xFF00), (2, 0x8001), (0x82, 1), (0x42, 1), (3, 1)]:
+        run.write(index, value)
+    run.frame(edge_image, edge_width, 2)
+
+    # Random traffic, mostly at 255, with writes of 1 and 254 between frames
+    rng = run.random
+    while len(run.stim) < 12000:
+        choice = rng.random()
+        if choice < 0.08:
+            run.ready_random(rng.choice([0.2, 0.5, 0.8, 1.0]))
+        elif choice < 0.12:
+            run.gaps_random(rng.choice([0.0, 0.1, 0.4, 0.8]), rng.randint(1, 6))
+        elif choice < 0.15:
+            run.stall(rng.choice([10, 200, 1500]))
+        elif choice < 0.27:
+            width = rng.choice([16, 32, 48, 64, 96, 128, 256, edge_width])
+            height = rng.choice([2, 2, 4, 6, 8])
+            run.geometry(width, height)
+        elif choice < 0.37:
+            run.write(2, rng.choice([1, 254, 255, 255, 255]))
+            if rng.random() < 0.5:
+                run.geometry(edge_width, 2)
+                run.frame(edge_image, edge_width, 2)
+        elif choice < 0.40:
+            run.write(rng.choice([2, 3, 0x82]), rng.choice([0x100, 0x1FE, 0xFF80, 7]))
+        elif choice < 0.43:
+            run.stray_beats(rng.randint(1, 12))
+        elif choice < 0.45:
+            run.idle(rng.randint(1, 40))
+        elif choice < 0.65:
+            w, h = run.model.shadow_width, run.model.shadow_height
+            run.frame(image, w, h, beats=rng.randint(1, min(w * h // 2, 3000)))
+        else:
+            w, h = run.model.shadow_width, run.model.shadow_height
+            if w * h // 2 > 4000:
+                run.frame(image, w, h, beats=rng.randint(1, 4000))
+            else:
+                run.frame(image, w, h)
+
+    run.ready_always()
+    run.drain()
+    return run
+
+
+def run_boundary():
+    run = Run("boundary", 12, "B0")
+    run.reset(low=3)
+    run.ready_always()
+    run.gaps_none()
+
+    # 0 and 255 in turn: the block T is at C - 7, C - 6 and C - 5 of a write
+    # (6, 5 and 4 beats between), in each lane and in both directions
+    points = [(6, 0), (6, 1), (5, 0), (5, 1), (4, 0), (4, 1),
+              (6, 1), (6, 0), (5, 1), (5, 0), (4, 1), (4, 0)]
+    plan, used = boundary_plan(points, 1, [255, 0])
+    row = gap_blocks(FULL_RANGE)
+    blocks = [row[column % len(row)] for column in range(used + 3 + (used + 3) % 2)]
+    run.geometry(8 * len(blocks), 2)
+    bias_frame(run, blocks, plan)
+
+    # 17 and 130 in turn on blocks between them, a write right after a
+    # block's last beat, and two writes in reach of one block, of which the
+    # first applies and the second (C - 7) does not
+    points = [(6, 0), (5, 1), (4, 0), (6, 1), (5, 0), (4, 1)]
+    plan, used = boundary_plan(points, 2, [17, 130])
+    plan[used + 1] = [(0, 17)]
+    plan[used + 4] = [(1, 130), (5, 17)]
+    row = gap_blocks(MID_RANGE)
+    blocks = [row[column % len(row)] for column in range(used + 8)]
+    if len(blocks) % 2:
+        blocks.append(row[0])
+    run.write(2, 130)
+    run.geometry(8 * len(blocks), 2)
+    bias_frame(run, blocks, plan)
+
+    run.drain()
+    return run
+
+
+def run_stall_write():
+    run = Run("stall_write", 13, "B0")
+    row = gap_blocks(FULL_RANGE)
+    image = BlockImage([row[column % len(row)] for column in range(240)])
+    run.reset(low=3)
+    run.ready_always()
+    run.gaps_none()
+    run.geometry(1920, 2)
+    run.frame(image, 1920, 2)
+    run.drain()
+
+    # The code stream stops, staging fills at full width and the input is
+    # held; the write is presented while it is held.
+    run.geometry(1920, 16)
+    run.pixel(image.beat(run.frames + 1, 0, 0), start=True)
+    run.stall(8000)
+    run.write_when_held(960 * 12, 2, 255)
+    for index in range(1, 960 * 16):
+        run.pixel(image.beat(run.frames, index // 960, index % 960), tlast=index % 960 == 959)
+
+    run.geometry(1920, 2)
+    run.frame(image, 1920, 2)
+    run.write(2, 0)
+    run.frame(image, 1920, 2)
+    run.drain()
+    return run
+
+
+def run_bias_reset():
+    run = Run("reset", 14, "B0")
+    row = gap_blocks(FULL_RANGE)
+    image = BlockImage(row)
+    width = 8 * len(row)
+    low_row = gap_blocks([(1, 200), (2, 201), (3, 200), (1, 255), (3, 1), (2, 2)])
+    low_image = BlockImage(low_row)
+    low_width = 8 * len(low_row)
+    run.reset(low=3)
+    run.ready_always()
+    run.gaps_none()
+
+    # 255, then a reset in mid-traffic: the blocks after it are judged at 0
+    run.write(2, 255)
+    run.geometry(width, 4)
+    run.frame(image, width, 4)
+    run.frame(image, width, 4, beats=width // 2 * 3 + 5)
+    run.reset(low=3, delay=2)
+    run.geometry(width, 4)
+    run.frame(image, width, 4)
+
+    # A write in the first cycle after the reset ends
+    run.reset(low=4)
+    run.write(2, 200)
+    run.geometry(low_width, 2)
+    run.frame(low_image, low_width, 2)
+
+    # A write transferred just before a reset is lost
+    run.write(2, 255)
+    run.reset(low=3)
+    run.geometry(width, 2)
+    run.frame(image, width, 2)
+
+    # The same from random traffic
+    run.ready_random(0.6)
+    run.gaps_random(0.3, 3)
+    for count in range(4):
+        run.write(2, 255)
+        run.geometry(width, 4)
+        run.frame(image, width, 4)
+        run.frame(image, width, 4, beats=run.random.randint(1, width * 2))
+        run.reset(low=3 + count % 2, delay=run.random.randint(0, 12))
+        if count % 2:
+            run.write(2, 200)
+            run.geometry(low_width, 2)
+            run.frame(low_image, low_width, 2)
+        else:
+            run.geometry(width, 2)
+            run.frame(image, width, 2)
+
+    run.ready_always()
+    run.drain()
+    return run
+
+
 # ---- Main -------------------------------------------------------------------
 
+# A0 cases that stepping B0 runs at PALETTE_BIAS 0 against A0's expected codes
+B0_REUSED = ["workload", "random_s1", "random_s2", "random_s3", "selector", "framing"]
+
+
 def main():
     directory = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
     runs = [run_workload(), run_small(), run_early_close(), run_descriptor(), run_config(),
@@ -912,6 +1353,19 @@
     bad.name = "bad_code"
     bad.write_files(directory, corrupt=True)
     print("%-12s bench self-check input (one code bit inverted)" % bad.name)
+
+    # Stepping B0 keeps 0 unless a write to index 2 with a zero upper byte
+    # arrives, and at 0 it selects as A0.
+    for run in runs:
+        if run.name in B0_REUSED and run.bias_writes:
+            raise SystemExit("%s: %d PALETTE_BIAS writes, so B0 cannot reuse its codes" % (run.name, run.bias_writes))
+    print("%-12s %s take no PALETTE_BIAS write; B0 reuses their codes" % ("b0", ", ".join(B0_REUSED)))
+
+    b0_directory = os.path.join(directory, B0_FOLDER)
+    os.makedirs(b0_directory, exist_ok=True)
+    for run in [run_bias_max(), run_boundary(), run_stall_write(), run_bias_reset()]:
+        run.write_files(b0_directory)
+        print("%-12s %6d records  %s" % ("b0/" + run.name, len(run.stim), run.summary()))
     return 0
 
 
--- a/tb/fmc_enc_tb.sv
+++ b/tb/fmc_enc_tb.sv
@@ -25,6 +25,11 @@
   // (interface section 6).
   localparam int FRAME_RETIRE_SLACK  = 24;
 
+  // A PALETTE_BIAS write transferred at edge C applies to blocks whose last
+  // beat was transferred at edge C - BIAS_REACH or later.
+  localparam int BIAS_REACH          = 6;
+  localparam int BIAS_WRITE_DEPTH    = 4096;
+
   localparam int WATCHDOG_QUIET      = 20000;
   localparam int WATCHDOG_EDGES      = 2000000;
   localparam int TAIL_CYCLES         = 64;
@@ -48,6 +53,8 @@
 
   localparam logic [3:0] CODE_KIND_CODE     = 4'h0;
   localparam logic [3:0] CODE_KIND_BOUNDARY = 4'h1;
+  localparam logic [3:0] CODE_KIND_HELD_OLD = 4'h2;
+  localparam logic [3:0] CODE_KIND_HELD_NEW = 4'h3;
 
   // ---- Ports ----------------------------------------------------------------
 
@@ -91,6 +98,8 @@
 
   string        test_name;
   string        case_name;
+  string        case_folder;
+  string        cases_dir;
   int           seed;
   real          period_ns;
 
@@ -213,6 +222,9 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
     case_name = (test_name == "random") ? $sformatf("random_s%0d", seed) : test_name;
+    cases_dir = "tests/cases/";
+    if ($value$plusargs("cases=%s", case_folder))
+      cases_dir = {cases_dir, case_folder, "/"};
     random_state[RANDOM_GAP] = 32'h9e3779b9 ^ seed;
     random_state[RANDOM_READY] = 32'h7f4a7c15 ^ (seed * 7);
     random_state[RANDOM_JUNK] = 32'h2545f491 ^ (seed * 13);
@@ -224,8 +236,8 @@
     if (test_name == "") begin
       stop_run("no +test=NAME given");
     end else begin
-      $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
-      $readmemh({"tests/cases/", case_name, ".codes.hex"}, codes);
+      $readmemh({cases_dir, case_name, ".stim.hex"}, stim);
+      $readmemh({cases_dir, case_name, ".codes.hex"}, codes);
       check_files();
     end
     if (stopped)
@@ -247,7 +259,7 @@
       case (stim[i][103:100])
         KIND_END:      stim_end = i;
         KIND_UNLOADED: begin
-          stop_run($sformatf("tests/cases/%s.stim.hex is missing or ends without an end record", case_name));
+          stop_run($sformatf("%s%s.stim.hex is missing or ends without an end record", cases_dir, case_name));
           return;
         end
         KIND_PIXEL, KIND_WRITE, KIND_IDLE, KIND_RESET, KIND_READY_MODE, KIND_STALL, KIND_GAP_MODE,
@@ -269,12 +281,19 @@
       case (codes[i][135:132])
         KIND_END:           code_end = i;
         CODE_KIND_CODE:     ;
+        CODE_KIND_HELD_OLD: begin
+          if (codes[i + 1][135:132] != CODE_KIND_HELD_NEW) begin
+            stop_run($sformatf("code record %0d of the held write has no record for the new value", i));
+            return;
+          end
+          i++;
+        end
         CODE_KIND_BOUNDARY: begin
           segment_start[segment_count] = i + 1;
           segment_count++;
         end
         default: begin
-          stop_run($sformatf("tests/cases/%s.codes.hex is missing or has an unknown record at %0d", case_name, i));
+          stop_run($sformatf("%s%s.codes.hex is missing or has an unknown record at %0d", cases_dir, case_name, i));
           return;
         end
       endcase
@@ -305,6 +324,8 @@
   real          idle_start_ns;
   real          idle_end_ns;
   bit           quiet_allowed;
+  bit           presented_held;
+  int           held_present_edge;
 
   // ---- Stimulus driver ------------------------------------------------------
 
@@ -341,6 +362,7 @@
     record_index = 0;
     presenting = 1'b0;
     presented = '0;
+    presented_held = 1'b0;
     beat_done_edge = -1;
     rise_edge = -100;
     reset_number = -1;
@@ -372,6 +394,7 @@
   task automatic present(input logic [103:0] record);
     presenting = 1'b1;
     presented = record;
+    presented_held = 1'b0;
     s_axis_tvalid = 1'b1;
     s_axis_tdata = record[47:0];
     s_axis_tuser = record[99:98];
@@ -487,6 +510,8 @@
             hunt_active = 1'b0;
           end else if (!s_axis_tready) begin
             present(hunt_write);
+            presented_held = 1'b1;
+            held_present_edge = edge_count + 1;
             hunt_active = 1'b0;
             held_writes++;
             return;
@@ -663,6 +688,18 @@
   real          busy_start_ns;
   real          busy_end_ns;
 
+  int           last_pixel_edge;
+  int           bias_write_edge [BIAS_WRITE_DEPTH];
+  int           bias_write_value [BIAS_WRITE_DEPTH];
+  int           bias_writes;
+  int           timed_writes;
+  int           held_write_edge;
+  int           held_last_beat_edge;
+  int           held_old_codes;
+  int           held_new_codes;
+  int           held_last_old_edge;
+  int           held_first_new_edge;
+
   task automatic monitor_init();
     frames_started = 0;
     codes_checked = 0;
@@ -676,6 +713,16 @@
     busy_end_ns = -1.0;
     quiet_cycles = 0;
     ready_low_cycles = 0;
+    last_pixel_edge = -1;
+    bias_writes = 0;
+    timed_writes = 0;
+    held_present_edge = -1;
+    held_write_edge = -1;
+    held_last_beat_edge = -1;
+    held_old_codes = 0;
+    held_new_codes = 0;
+    held_last_old_edge = -1;
+    held_first_new_edge = -1;
     for (int i = 0; i < CODE_DEPTH; i++) begin
       block_edge[i] = -1;
       first_valid[i] = -1;
@@ -720,11 +767,44 @@
     frame_total[frame] = count;
   endtask
 
+  // A timed write names a block and its planned distance from that block's
+  // last beat, so a boundary test cannot pass with its write misplaced.
+  task automatic take_write(input logic [103:0] record);
+    int reference;
+    int planned;
+    reference = record[91:72];
+    planned = record[71:52];
+
+    if (record[39:32] == 8'd2 && bias_writes < BIAS_WRITE_DEPTH) begin
+      bias_write_edge[bias_writes] = edge_count;
+      bias_write_value[bias_writes] = record[15:0];
+      bias_writes++;
+    end
+
+    if (reference != 0) begin
+      if (block_edge[reference - 1] < 0)
+        fail($sformatf("register write transferred before the last beat of code record %0d", reference - 1));
+      else if (edge_count - block_edge[reference - 1] != planned)
+        fail($sformatf("register write transferred %0d edges after the last beat of code record %0d, planned %0d",
+                       edge_count - block_edge[reference - 1], reference - 1, planned));
+      else
+        timed_writes++;
+    end
+
+    if (presented_held) begin
+      held_write_edge = edge_count;
+      held_last_beat_edge = last_pixel_edge;
+    end
+  endtask
+
   task automatic take_beat(input logic [103:0] record);
     int reference;
+    if (record[103:100] == KIND_WRITE)
+      take_write(record);
     if (record[103:100] != KIND_PIXEL)
       return;
     reference = record[91:72];
+    last_pixel_edge = edge_count;
 
     if (record[95])
       close_frame(record[71:52]);
@@ -756,10 +836,83 @@
     end
   endtask
 
+  function automatic string mode_name(input logic [127:0] code);
+    case (code[127:126])
+      2'b10:   return "palette";
+      2'b01:   return "haar";
+      2'b00:   return $sformatf("dpcm step %0d", code[125:123]);
+      default: return "no mode";
+    endcase
+  endfunction
+
+  // The block's place relative to the first PALETTE_BIAS write after its
+  // last beat, if that is within reach, else to the last write before it
+  task automatic report_bias(input int index, input logic [135:0] record);
+    int nearest;
+    int offset;
+    string side;
+    nearest = -1;
+    for (int i = 0; i < bias_writes; i++) begin
+      if (bias_write_edge[i] < block_edge[index])
+        nearest = i;
+      else if (bias_write_edge[i] <= block_edge[index] + BIAS_REACH + 2) begin
+        nearest = i;
+        break;
+      end
+    end
+    if (nearest < 0) begin
+      $display("BIAS code record %0d, lane %0d: no PALETTE_BIAS write transferred", index, record[131]);
+      return;
+    end
+    offset = block_edge[index] - bias_write_edge[nearest];
+    side = offset >= -BIAS_REACH ? "new" : "old";
+    $display("BIAS code record %0d, lane %0d: last beat at C%s%0d of the write of %0d at edge C = %0d, %s value: got %s, expected %s",
+             index, record[131], offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, bias_write_value[nearest],
+             bias_write_edge[nearest], side, mode_name(m_axis_tdata), mode_name(record[127:0]));
+  endtask
+
+  // A block in reach of the held write has a record for each value; the
+  // write's transfer edge decides which one applies.
+  task automatic choose_held(input int index, output logic [135:0] record);
+    bit new_value;
+    new_value = held_write_edge >= 0 && held_write_edge <= block_edge[index] + BIAS_REACH;
+    record = new_value ? codes[index + 1] : codes[index];
+    record[131:128] = codes[index][131:128];
+    if (new_value) begin
+      held_new_codes++;
+      if (held_first_new_edge < 0 || block_edge[index] < held_first_new_edge)
+        held_first_new_edge = block_edge[index];
+    end else begin
+      held_old_codes++;
+      if (block_edge[index] > held_last_old_edge)
+        held_last_old_edge = block_edge[index];
+    end
+  endtask
+
+  function automatic bit is_code(input logic [135:0] record);
+    return record[135:132] == CODE_KIND_CODE || record[135:132] == CODE_KIND_HELD_OLD;
+  endfunction
+
+  function automatic int code_records(input logic [135:0] record);
+    return record[135:132] == CODE_KIND_HELD_OLD ? 2 : 1;
+  endfunction
+
+  function automatic int previous_code(input int index);
+    if (index > 0 && codes[index - 1][135:132] == CODE_KIND_CODE)
+      return index - 1;
+    if (index > 1 && codes[index - 1][135:132] == CODE_KIND_HELD_NEW)
+      return index - 2;
+    return -1;
+  endfunction
+
   task automatic take_code();
     logic [135:0] record;
-    record = codes[expect_index];
-    if (record[135:132] != CODE_KIND_CODE) begin
+    int index;
+    index = expect_index;
+    record = codes[index];
+    if (record[135:132] == CODE_KIND_HELD_OLD && block_edge[index] >= 0)
+      choose_held(index, record);
+    if (!is_code(codes[index])) begin
       fail($sformatf("code %h arrived with nothing expected (tuser %0d, tlast %0d)",
                      m_axis_tdata, m_axis_tuser, m_axis_tlast));
       return;
@@ -772,6 +925,8 @@
     end
     if (block_edge[expect_index] < 0)
       fail($sformatf("code record %0d arrived before its block's last beat", expect_index));
+    else if (record[130])
+      report_bias(index, record);
 
     while (drain_frame < frames_started && frame_closed[drain_frame] != 0
            && frame_sent[drain_frame] == frame_total[drain_frame])
@@ -788,7 +943,7 @@
     transfer_edge[expect_index] = edge_count;
     sent[record[131]]++;
     codes_checked++;
-    expect_index++;
+    expect_index += code_records(codes[index]);
   endtask
 
   // A block whose earlier codes have all left by its staging write, with the
@@ -797,16 +952,18 @@
     int block;
     int last_edge;
     bit idle;
-    while (latency_index < code_end && codes[latency_index][135:132] == CODE_KIND_CODE
+    int previous;
+    while (latency_index < code_end && is_code(codes[latency_index])
            && block_edge[latency_index] >= 0
            && edge_count >= block_edge[latency_index] + IDLE_VALID_EDGE + 1) begin
       block = latency_index;
       last_edge = block_edge[block];
       if (edge_count == last_edge + IDLE_VALID_EDGE + 1) begin
         idle = ready_low_edge <= last_edge;
-        if (codes[block - 1][135:132] == CODE_KIND_CODE)
-          idle = idle && transfer_edge[block - 1] >= 0
-                 && transfer_edge[block - 1] <= last_edge + STAGING_WRITE_EDGE;
+        previous = previous_code(block);
+        if (previous >= 0)
+          idle = idle && transfer_edge[previous] >= 0
+                 && transfer_edge[previous] <= last_edge + STAGING_WRITE_EDGE;
         if (idle) begin
           idle_blocks++;
           if (first_valid[block] != edge_count) begin
@@ -821,7 +978,7 @@
           end
         end
       end
-      latency_index++;
+      latency_index += code_records(codes[block]);
     end
   endtask
 
@@ -958,6 +1115,16 @@
              held_cycles, ready_low_cycles);
     if (held_writes > 0)
       $display("INFO: %0d register writes presented while the input was held", held_writes);
+    if (timed_writes > 0)
+      $display("INFO: %0d register writes transferred at their planned edges", timed_writes);
+    if (held_old_codes + held_new_codes > 0) begin
+      $display("INFO: held write presented at edge %0d and transferred at edge C = %0d, last pixel beat before it at %0d",
+               held_present_edge, held_write_edge, held_last_beat_edge);
+      $display("INFO: held write: %0d codes at the old value (latest last beat at C-%0d), %0d at the new value (earliest at C+%0d)",
+               held_old_codes, held_write_edge - held_last_old_edge, held_new_codes, held_first_new_edge - held_write_edge);
+      if (held_old_codes == 0 || held_new_codes == 0)
+        fail("held write: the checked codes lie on one side of its boundary only");
+    end
 
     if (measure_used) begin
       if (first_beat_edge < 0 || last_beat_edge < first_beat_edge || measured_blocks == 0) begin
