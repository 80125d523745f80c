ECO 1, per-frame drop count: FRAME_DROPS in the reference model, its self-check and the case generator

diff --git a/model/blr_model.py b/model/blr_model.py
index 62addea..00b95e3 100644
--- a/model/blr_model.py
+++ b/model/blr_model.py
@@ -9,6 +9,7 @@ APRON = 7
 GRANT_OFFSET = 30
 OUTPUT_OFFSET = 16
 LATENCY = GRANT_OFFSET + OUTPUT_OFFSET
+DROP_OFFSET = 4
 IGNORE_AFTER_RESET = 4
 MAX_WIDTH = 480
 DEFAULT_LINES = 1080
@@ -44,6 +45,7 @@ REG_EDGES = 0x03
 REG_GAIN = 0x04
 REG_DROPS = 0x05
 REG_STATUS = 0x06
+REG_FRAME_DROPS = 0x07
 
 STATUS_CADENCE = 0x01
 STATUS_LINE_LENGTH = 0x02
@@ -52,6 +54,13 @@ STATUS_LONG_FRAME = 0x08
 STATUS_LINE_PERIOD = 0x10
 
 DROPS_MAX = 0xFFFFFFFF
+FRAME_COUNT_MASK = 0xFFFFFF
+FRAME_NUMBER_MASK = 0xFF
+
+# The testbench raises a request at the first falling reg_clk edge after its
+# record's cycle, and the block performs the access 4 clk cycles after the even
+# cycle at or before the record's cycle.
+READ_DELAY = 4
 
 
 # Pixel words
@@ -312,6 +321,8 @@ class Record:
     is_end: bool = False
     reset_which: int = 0
     reset_length: int = 0
+    frame_read: bool = False
+    hold: int = 0
 
 
 def beat(cycle, word, tuser=0, tlast=0):
@@ -326,6 +337,14 @@ def checkpoint(cycle, is_end=False):
     return Record(cycle, KIND_CHECK, data=1 if is_end else 0, is_end=is_end)
 
 
+def frame_read(cycle, hold=0):
+    return Record(cycle, KIND_CHECK, data=(hold << 16) | 2, frame_read=True, hold=hold)
+
+
+def access_cycle(cycle):
+    return cycle - cycle % 2 + READ_DELAY
+
+
 def reset(cycle, which, length):
     return Record(cycle, KIND_RESET, data=(length << 16) | which, reset_which=which, reset_length=length)
 
@@ -358,6 +377,8 @@ def parse_stim_lines(lines):
         record = Record(cycle, kind, (value >> 93) & 1, (value >> 92) & 1, (value >> 64) & 0x3F, data)
         if kind == KIND_CHECK:
             record.is_end = bool(data & 1)
+            record.frame_read = bool(data & 2)
+            record.hold = (data >> 16) & 0xFFFF
         if kind == KIND_RESET:
             record.reset_which = data & 1
             record.reset_length = (data >> 16) & 0xFFFF
@@ -478,6 +499,7 @@ class Result:
     frames: list
     lines: list
     unpredictable: list
+    frame_loads: list
 
 
 # Input stage
@@ -688,12 +710,12 @@ class BlockModel:
                 unpredictable.append(pixel)
         outputs = [p for p in pixels if not p.killed]
         outputs.sort(key=lambda p: p.output_cycle)
-        drop_events = [(p.start + 3, p.drops) for p in outputs if p.drops]
+        drop_events = [(p.start + DROP_OFFSET, p.drops) for p in outputs if p.drops]
         status_events = sorted(stage.status_events + timer_status)
-        summary = self.register_timeline(records, stage, drop_events, status_events)
+        summary = self.register_timeline(records, stage, outputs, status_events)
         write_cycles = {w.cycle: w.bank for w in stage.writes}
         return Result(outputs, summary, drop_events, status_events, stage.sof_cycles,
-                      write_cycles, stage.frames, lines, unpredictable)
+                      write_cycles, stage.frames, lines, unpredictable, self.registers.loads)
 
     # memory words
     def build_memory(self, writes):
@@ -819,46 +841,62 @@ class BlockModel:
         pixel.dont_care = pixel.centre_stale or any(t.stale for t in pixel.taps if t.grant_k >= 0)
 
     # registers
-    def register_timeline(self, records, stage, drop_events, status_events):
+    # Writes and FRAME_DROPS reads are placed in the cycle in which the block
+    # performs them, ahead of that cycle's drops and status bits: a cleared count
+    # then takes the drops of its own cycle, and a read returns the value from
+    # before a load.
+    def register_timeline(self, records, stage, outputs, status_events):
         events = []
         for cycle in stage.reset_cycles:
             events.append((cycle, 0, "reset", None))
-        for cycle, count in drop_events:
-            events.append((cycle, 1, "drops", count))
-        for cycle, bits in status_events:
-            events.append((cycle, 1, "status", bits))
+        for record in records:
+            if record.kind == KIND_CHECK and record.frame_read:
+                events.append((access_cycle(record.cycle), 1, "check", record))
         for record in stage.register_writes:
-            events.append((record.cycle, 2, "write", record))
+            events.append((access_cycle(record.cycle), 1, "write", record))
+        for pixel in outputs:
+            events.append((pixel.start + DROP_OFFSET, 2, "pixel", pixel))
+        for cycle, bits in status_events:
+            events.append((cycle, 2, "status", bits))
         for record in records:
-            if record.kind == KIND_CHECK:
+            if record.kind == KIND_CHECK and not record.frame_read:
                 cycle = float("inf") if record.is_end else record.cycle
-                events.append((cycle, 3, "check", record))
+                events.append((cycle, 4, "check", record))
         events.sort(key=lambda e: (e[0], e[1]))
         registers = RegisterFile()
         summary = []
         for cycle, _, kind, value in events:
             if kind == "reset":
                 registers.reset()
-            elif kind == "drops":
-                registers.add_drops(value)
+            elif kind == "pixel":
+                registers.add_drops(value.drops)
+                registers.count_frame_drops(value, cycle)
             elif kind == "status":
                 registers.set_status(value)
             elif kind == "write":
                 registers.write(value.addr, value.data)
+            elif value.frame_read:
+                summary.append((0, 0, registers.read(REG_FRAME_DROPS)))
             else:
-                summary.append((registers.read(REG_DROPS), registers.read(REG_STATUS)))
+                summary.append((registers.read(REG_DROPS), registers.read(REG_STATUS),
+                                registers.read(REG_FRAME_DROPS)))
         self.registers = registers
         return summary
 
 
 class RegisterFile:
     def __init__(self):
+        self.loads = []
         self.reset()
 
     def reset(self):
         self.live = Settings()
         self.drops = 0
         self.status = 0
+        self.running = 0
+        self.frame_drops = 0
+        self.frame_number = 0
+        self.open_frame = None
 
     def write(self, addr, value):
         if addr == REG_DROPS:
@@ -872,7 +910,7 @@ class RegisterFile:
         values = {
             REG_ID: BLOCK_ID, REG_WIDTH: self.live.width, REG_LINES: self.live.lines,
             REG_EDGES: self.live.edges, REG_GAIN: self.live.gain, REG_DROPS: self.drops,
-            REG_STATUS: self.status,
+            REG_STATUS: self.status, REG_FRAME_DROPS: self.frame_number << 24 | self.frame_drops,
         }
         return values.get(addr, 0)
 
@@ -882,6 +920,27 @@ class RegisterFile:
     def set_status(self, bits):
         self.status |= bits
 
+    # Pixel 0 of a frame's output line 0 closes the frame still open and opens its
+    # own. Pixel W - 1 of line H - 1 closes its own frame, unless that frame was
+    # closed already, as when the next frame came early.
+    def count_frame_drops(self, pixel, cycle):
+        first = pixel.y == 0 and pixel.x == 0
+        last = pixel.y == pixel.settings.lines - 1 and pixel.x == pixel.settings.width - 1
+        if first and self.open_frame is not None:
+            self.load_frame_drops(cycle)
+        self.running += pixel.drops
+        if first:
+            self.open_frame = pixel.frame
+        elif last and self.open_frame == pixel.frame:
+            self.load_frame_drops(cycle)
+            self.open_frame = None
+
+    def load_frame_drops(self, cycle):
+        self.frame_drops = self.running & FRAME_COUNT_MASK
+        self.frame_number = (self.frame_number + 1) & FRAME_NUMBER_MASK
+        self.running = 0
+        self.loads.append((cycle, self.frame_number << 24 | self.frame_drops))
+
 
 # Expectation files
 
@@ -898,7 +957,7 @@ def expect_lines(pixels):
 
 
 def summary_lines(summary):
-    return [f"{drops << 32 | status:016x}" for drops, status in summary]
+    return [f"{frame_drops << 64 | drops << 32 | status:024x}" for drops, status, frame_drops in summary]
 
 
 # Debug dump
@@ -940,8 +999,9 @@ def main():
         records = parse_stim_lines(handle.readlines())
     print(f"running {len(records)} stimulus records with LANES = {args.lanes}")
     result = BlockModel(args.lanes).run(records)
-    print(f"{len(result.pixels)} output pixels, final DROPS {result.summary[-1][0]} "
-          f"STATUS 0x{result.summary[-1][1]:02x}")
+    drops, status, frame_drops = result.summary[-1]
+    print(f"{len(result.pixels)} output pixels, final DROPS {drops} STATUS 0x{status:02x} "
+          f"FRAME_DROPS 0x{frame_drops:08x}")
 
     expect_path = os.path.join(args.case, "expect.hex")
     if os.path.exists(expect_path):
diff --git a/model/check_model.py b/model/check_model.py
index 2b9d404..d73f887 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -99,7 +99,68 @@ def check_flat():
     same = all(p.weight_sum == 256 and p.sums == [256 * c for c in bm.pixel_colours(word)]
                for p in result.pixels)
     expect("static picture: output equals input", same, True)
-    expect("static picture: no drops", result.summary[-1], (0, 0))
+    expect("static picture: no drops", result.summary[-1][:2], (0, 0))
+    expect("static picture: FRAME_DROPS of frame 1", result.summary[-1][2], 0x01000000)
+
+
+# Check FRAME_DROPS on two blurred frames through the whole model
+def blurred_frames(reads=(), frames=2, lines=8, width=16, period=100):
+    rng = np.random.default_rng(5)
+    records = [bm.reg_write(10, bm.REG_WIDTH, width), bm.reg_write(50, bm.REG_LINES, lines)]
+    starts = []
+    start = 501
+    for frame in range(frames):
+        starts.append([start + period * n for n in range(lines)])
+        for n, line_start in enumerate(starts[-1]):
+            for column in range(width + 14):
+                vx, vy = (int(v) for v in rng.integers(-16, 16, size=2))
+                word = bm.pack_pixel(column, n, frame, 0, 500, vx, vy, 7)
+                records.append(bm.beat(line_start + 2 * column, word, int(n == 0 and column == 0),
+                                       int(column == width + 13)))
+        start += lines * period + 300
+    records += [bm.frame_read(cycle) for cycle in reads]
+    records.append(bm.checkpoint(start + 2000, is_end=True))
+    return bm.BlockModel().run(records), starts
+
+
+def check_frame_drops():
+    result, starts = blurred_frames()
+    closing = [s[-1] + 7 * 100 + bm.GRANT_OFFSET + 3 * 15 + bm.DROP_OFFSET for s in starts]
+    counts = [sum(p.drops for p in result.pixels if p.frame == f) for f in range(2)]
+    expect("FRAME_DROPS loads in the drop cycle of each last pixel", [c for c, _ in result.frame_loads], closing)
+    expect("FRAME_DROPS loads count and frame number", [w for _, w in result.frame_loads],
+           [1 << 24 | counts[0], 2 << 24 | counts[1]])
+    expect("blurred frames drop taps", min(counts) > 0, True)
+    expect("FRAME_DROPS at the end", result.summary[-1][2], 2 << 24 | counts[1])
+
+    # reads performed in the cycle of the first load and in the cycle after it
+    first = closing[0]
+    result, _ = blurred_frames(reads=(first - bm.READ_DELAY, first - bm.READ_DELAY + 2))
+    expect("a read in the cycle of a load returns the old value", result.summary[0][2], 0)
+    expect("a read after a load returns the new value", result.summary[1][2], 1 << 24 | counts[0])
+
+    # an early frame: frame A's late last line closes nothing
+    registers = bm.RegisterFile()
+    settings = bm.Settings(width=16, lines=10)
+
+    def count(frame, y, x, drops):
+        pixel = bm.PixelTrace(frame, y, x, 0, 0, 0)
+        pixel.settings = settings
+        pixel.drops = drops
+        registers.count_frame_drops(pixel, len(registers.loads))
+
+    count(0, 0, 0, 1)
+    count(0, 5, 3, 2)
+    count(1, 0, 0, 4)
+    count(0, 9, 15, 5)
+    count(1, 9, 15, 1)
+    expect("early frame: A closed by B's pixel 0, B by its last pixel", [w for _, w in registers.loads],
+           [0x01000003, 0x0200000a])
+    registers.reset()
+    expect("rst_n clears FRAME_DROPS", registers.read(bm.REG_FRAME_DROPS), 0)
+    count(2, 0, 0, 3)
+    count(2, 9, 15, 0)
+    expect("the first frame after rst_n loads frame number 1", registers.read(bm.REG_FRAME_DROPS), 0x01000003)
 
 
 # Check the vectorized grant rules against the scalar ones
@@ -186,6 +247,7 @@ def main():
     check_tap_offsets()
     check_booth()
     check_flat()
+    check_frame_drops()
     check_grant_rules()
     check_formats()
     check_normalizer()
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ca7f418..68eb9ec 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,6 +15,9 @@ ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_DIR = os.path.join(ROOT, "tests", "cases")
 REGISTER_GUARD = 400
 LEAD_IN = 64
+READ_SPACING = 100
+READ_CLEARANCE = 40
+RESET_READ_CLEARANCE = 150
 
 
 # Pixel arrays
@@ -52,6 +55,7 @@ class Case:
         self.checks = []
         self.drop_meetings = {}
         self.line_start_resets = set()
+        self.read_meetings = {}
 
     def write(self, cycle, addr, value):
         self.records.append(bm.reg_write(cycle, addr, value))
@@ -67,6 +71,19 @@ class Case:
     def checkpoint(self, cycle):
         self.records.append(bm.checkpoint(cycle))
 
+    def read_frame_drops(self, cycle, hold=0):
+        self.records.append(bm.frame_read(cycle, hold))
+
+    # Place a FRAME_DROPS read so that the block performs it `offset` cycles after
+    # a load, or holds reg_req over the load when `hold` is given.
+    def read_at_load(self, load, offset=0, hold=0):
+        cycle = load + offset - bm.READ_DELAY
+        if cycle % 2:
+            raise SystemExit(f"{self.name}: a read {offset} cycles from the load in cycle {load} "
+                             f"needs an odd record cycle")
+        self.read_frame_drops(cycle, hold)
+        self.read_meetings[cycle] = load
+
     def reset(self, cycle, which, length):
         self.records.append(bm.reset(cycle, which, length))
 
@@ -97,6 +114,7 @@ def guard_violations(case, result):
     sof = [r.cycle for r in case.records if r.kind == bm.KIND_BEAT and r.tuser]
     drop_cycles = [c for c, n in result.drop_events]
     status_cycles = [c for c, bits in result.status_events]
+    load_cycles = [c for c, word in result.frame_loads]
     resets = [(r.cycle, r.cycle + r.reset_length) for r in case.records if r.kind == bm.KIND_RESET]
     beats = sorted(r.cycle for r in case.records if r.kind == bm.KIND_BEAT)
     outputs = set(p.output_cycle for p in result.pixels)
@@ -116,12 +134,15 @@ def guard_violations(case, result):
             for low, high in resets:
                 if low <= record.cycle < high:
                     problems.append(f"write at {record.cycle} inside a reset")
-        if record.kind == bm.KIND_CHECK and not record.is_end:
+        if record.kind == bm.KIND_CHECK and not record.is_end and not record.frame_read:
             if near(record.cycle, drop_cycles) or near(record.cycle, status_cycles):
                 problems.append(f"checkpoint at {record.cycle} near a drop or status change")
+            if [c for c in load_cycles if record.cycle <= c < record.cycle + REGISTER_GUARD]:
+                problems.append(f"checkpoint at {record.cycle} near a FRAME_DROPS load")
             for low, high in resets:
                 if low - REGISTER_GUARD < record.cycle < high + REGISTER_GUARD:
                     problems.append(f"checkpoint at {record.cycle} near a reset")
+    problems += frame_read_violations(case, load_cycles, resets)
     for record in case.records:
         if record.kind == bm.KIND_RESET and record.reset_which == bm.RESET_CLK:
             cycle = record.cycle
@@ -136,6 +157,35 @@ def guard_violations(case, result):
     return problems
 
 
+# A FRAME_DROPS read must find the port idle, so that the block performs it in a
+# known cycle. Unless it is placed on a load, no load may come near it. After a
+# reset the port starts it only once both domains are running again.
+def frame_read_violations(case, load_cycles, resets):
+    problems = []
+    accesses = [r.cycle for r in case.records
+                if r.kind == bm.KIND_WRITE or (r.kind == bm.KIND_CHECK and not r.is_end)]
+    for record in case.records:
+        if record.kind != bm.KIND_CHECK or not record.frame_read:
+            continue
+        cycle = record.cycle
+        if [c for c in accesses if c != cycle and abs(c - cycle) < READ_SPACING]:
+            problems.append(f"FRAME_DROPS read at {cycle} near another register access")
+        if any(low <= cycle < high for low, high in resets):
+            problems.append(f"FRAME_DROPS read at {cycle} inside a reset")
+        after_reset = any(high <= cycle < high + READ_SPACING for low, high in resets)
+        if cycle in case.read_meetings:
+            load = case.read_meetings[cycle]
+            if load not in load_cycles or after_reset:
+                problems.append(f"FRAME_DROPS read at {cycle} misses its load in cycle {load}")
+            continue
+        clearance = RESET_READ_CLEARANCE if after_reset else READ_CLEARANCE
+        if [c for c in load_cycles if cycle <= c < cycle + clearance]:
+            problems.append(f"FRAME_DROPS read at {cycle} near a load")
+        if record.hold:
+            problems.append(f"FRAME_DROPS read at {cycle} holds reg_req over no load")
+    return problems
+
+
 def write_case(case):
     start = time.time()
     model = bm.BlockModel(case.lanes, case.skew)
@@ -165,10 +215,11 @@ def write_case(case):
     last_record = max(r.cycle for r in case.records)
     cycles = max(last_pixel, last_record) + 100
     dont_care = sum(p.dont_care for p in result.pixels)
-    drops, status = result.summary[-1]
-    print(f"  {case.name:12s} pixels {len(result.pixels):6d} dont_care {dont_care:5d} "
+    drops, status, frame_drops = result.summary[-1]
+    print(f"  {case.name:24s} pixels {len(result.pixels):6d} dont_care {dont_care:5d} "
           f"cycles {cycles:6d} drops {drops:6d} status 0x{status:02x} "
-          f"checkpoints {len(result.summary) - 1} size {size / 1024:7.1f} KiB "
+          f"frame_drops 0x{frame_drops:08x} loads {len(result.frame_loads)} "
+          f"reads {len(result.summary) - 1} size {size / 1024:7.1f} KiB "
           f"({time.time() - start:.1f} s)", flush=True)
     return case.name, len(result.pixels), dont_care, cycles, drops, status, size, result
 
@@ -695,7 +746,7 @@ def case_registers(lanes, skew):
     starts_3, _ = case.frame(start, words, (period,))
     clear = starts_3[y + bm.APRON] + bm.GRANT_OFFSET + 3 * x
     case.write(clear, bm.REG_DROPS, 0)
-    case.drop_meetings[clear] = clear + 3
+    case.drop_meetings[clear] = clear + bm.DROP_OFFSET
     case.checkpoint(clear + REGISTER_GUARD + 10)
     case.end()
     return case
@@ -857,6 +908,353 @@ def check_first_line(frame_index, count):
     return check
 
 
+# FRAME_DROPS cases
+
+def first_pixel_load(starts):
+    return starts[bm.APRON] + bm.GRANT_OFFSET + bm.DROP_OFFSET
+
+
+def last_pixel_load(starts, width):
+    span = starts[-1] - starts[-8]
+    return starts[-1] + span + bm.GRANT_OFFSET + 3 * (width - 1) + bm.DROP_OFFSET
+
+
+def last_output_cycle(starts, width):
+    return last_pixel_load(starts, width) - bm.DROP_OFFSET + bm.OUTPUT_OFFSET
+
+
+def even(cycle):
+    return cycle + cycle % 2
+
+
+# Grants depend on the centre word and on the banks that the writer and the
+# centre fetches take, not on the neighbours' content, so one trial run gives
+# the busy banks of every slot, and each candidate centre can be tried alone.
+def drops_with_word(model, pixel, word):
+    _, vx, vy, coc = bm.pixel_fields(word)
+    settings = pixel.settings
+    offsets = bm.kernel_offsets(vx, vy, coc, model.lanes, pixel.x, pixel.y)
+    classes = bm.classify_taps(offsets, pixel.x, pixel.y, settings.width, settings.lines, settings.edges)
+    pending = []
+    for tap, ((dx, dy), kind) in enumerate(zip(offsets, classes), start=1):
+        if kind == bm.TAP_FETCH:
+            slot = (pixel.slot + dy) % bm.SLOTS
+            pending.append((tap, bm.bank_of(slot, pixel.x + bm.APRON + dx, model.skew)))
+    _, dropped = bm.grant_slot(pending, pixel.busy, model.lanes, model.rule)
+    return len(dropped)
+
+
+def fit_dropping_words(case, build, words, targets):
+    trial = Case(case.name, 0, case.lanes, case.skew)
+    trial.records = list(case.records)
+    build(trial, words)
+    model = bm.BlockModel(case.lanes, case.skew)
+    result = model.run(trial.records)
+    pixels = {(p.frame, p.y, p.x): p for p in result.pixels}
+    shapes = [(vx, vy, coc) for vx in range(-16, 16) for vy in range(-16, 16) for coc in range(16)]
+    for frame, y, x in targets:
+        for index in case.rng.permutation(len(shapes)):
+            colours = [int(c) for c in case.rng.integers(0, 1024, size=4)]
+            word = bm.pack_pixel(*colours, int(case.rng.integers(200, 800)), *shapes[index])
+            if drops_with_word(model, pixels[(frame, y, x)], word):
+                words[frame][y, x + bm.APRON] = word
+                break
+        else:
+            raise SystemExit(f"{case.name}: no centre drops taps at frame {frame} line {y} x {x}")
+
+
+def frame_pixels(result, frame_index):
+    return {(p.y, p.x): p for p in result.pixels if p.frame == frame_index}
+
+
+def check_drops_at(frame_index, spots, label):
+    def check(result):
+        pixels = frame_pixels(result, frame_index)
+        return [f"{label}: frame {frame_index} pixel {spot} is not sent or drops no tap"
+                for spot in spots if spot not in pixels or not pixels[spot].drops]
+    return check
+
+
+def check_load_count(count):
+    def check(result):
+        if len(result.frame_loads) != count:
+            return [f"{len(result.frame_loads)} FRAME_DROPS loads, planned {count}"]
+        return []
+    return check
+
+
+def case_frame_drops_back_to_back(lanes, skew):
+    case = Case("frame_drops_back_to_back", 114, lanes, skew)
+    width, lines, period = 480, 8, 1440
+    columns = width + 14
+    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
+
+    # Frame B follows A with no blanking, so B's output line 0 starts 3 W after A's
+    # last line, and the drops of A's pixels 477 to 479 come in S0' - 5, S0' - 2
+    # and S0' + 1 of B's pixel 0.
+    start = cycle + REGISTER_GUARD
+    start += 1 - start % 2
+    words = [random_words(case.rng, (lines, columns), speed=4, coc_max=3) for _ in range(2)]
+
+    def build(target, words):
+        starts_a, next_start = target.frame(start, words[0], (period,))
+        starts_b, _ = target.frame(next_start, words[1], (period,))
+        return starts_a, starts_b
+
+    targets = [(0, lines - 1, x) for x in range(width - 3, width)] + [(1, 0, 0)]
+    fit_dropping_words(case, build, words, targets)
+    starts_a, starts_b = build(case, words)
+
+    load_a = last_pixel_load(starts_a, width)
+    case.read_at_load(load_a, 0)
+    case.read_frame_drops(even(load_a + 300))
+    case.checks.append(check_drops_at(0, [(lines - 1, x) for x in range(width - 3, width)], "A's last pixels"))
+    case.checks.append(check_drops_at(1, [(0, 0)], "B's first pixel"))
+    case.checks.append(check_load_count(2))
+
+    def check_meeting(result):
+        last = frame_pixels(result, 0)[(lines - 1, width - 1)]
+        first = frame_pixels(result, 1)[(0, 0)]
+        if last.start + bm.DROP_OFFSET != first.start + 1:
+            return [f"A's last drops in {last.start + bm.DROP_OFFSET}, B's S0 {first.start}, planned S0 + 1"]
+        return []
+    case.checks.append(check_meeting)
+    case.end()
+    return case
+
+
+def case_frame_drops_number(lanes, skew):
+    case = Case("frame_drops_number", 115, lanes, skew)
+    width, lines, period = 16, 8, 100
+    blur = lambda: random_words(case.rng, (lines, width + 14), speed=14, coc_max=7)
+    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
+
+    # Six frames, each closed by its last pixel. The loads of frames 4 and 6 must
+    # fall in even cycles and that of frame 5 in an odd one, so the reads can meet
+    # them.
+    start = cycle + REGISTER_GUARD
+    loads = []
+    for index in range(6):
+        wanted = {3: 0, 4: 1, 5: 0}.get(index)
+        starts = [start + period * n for n in range(lines)]
+        if wanted is not None and last_pixel_load(starts, width) % 2 != wanted:
+            start += 1
+        starts, _ = case.frame(start, blur(), (period,))
+        loads.append(last_pixel_load(starts, width))
+        start = starts[-1] + period + 300
+
+    # read frame 1, skip frame 2, read frame 3
+    case.read_frame_drops(even(loads[0] + 200))
+    case.read_frame_drops(even(loads[2] + 200))
+
+    # read in the cycle of frame 4's load and in the cycle after frame 5's
+    case.read_at_load(loads[3], 0)
+    case.read_frame_drops(even(loads[3] + 200))
+    case.read_at_load(loads[4], 1)
+
+    # hold reg_req high over frame 6's load
+    case.read_at_load(loads[5], -20, hold=16)
+    case.read_frame_drops(even(loads[5] + 200))
+
+    # writes to DROPS, STATUS and FRAME_DROPS leave FRAME_DROPS as it is
+    quiet = even(loads[5] + 500)
+    case.write(quiet, bm.REG_DROPS, 0)
+    case.write(quiet + 40, bm.REG_STATUS, 0x1F)
+    case.write(quiet + 80, bm.REG_FRAME_DROPS, 0xFFFFFFFF)
+    case.read_frame_drops(quiet + 200)
+    case.checkpoint(quiet + 320)
+    case.checks.append(check_load_count(6))
+    case.end()
+    return case
+
+
+def case_frame_drops_stop(lanes, skew):
+    case = Case("frame_drops_stop", 116, lanes, skew)
+    width, lines, period = 32, 10, 200
+    blur = lambda: random_words(case.rng, (lines, width + 14), speed=12, coc_max=7)
+    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
+
+    # frame 1, then a read in the vertical blanking after its last pixel
+    starts_1, _ = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
+    blanking = even(last_output_cycle(starts_1, width) + 20)
+    case.read_frame_drops(blanking)
+
+    # frame 2 is the last, read as its last pixels leave and after them
+    start = blanking + 600
+    start += last_pixel_load([start + period * n for n in range(lines)], width) % 2
+    starts_2, _ = case.frame(start, blur(), (period,))
+    load = last_pixel_load(starts_2, width)
+    case.read_at_load(load, 2)
+    case.read_frame_drops(even(last_output_cycle(starts_2, width) + 120))
+    case.checks.append(check_load_count(2))
+    case.end()
+    return case
+
+
+def case_frame_drops_early(lanes, skew):
+    case = Case("frame_drops_early", 117, lanes, skew)
+    width = 16
+    columns = width + 14
+    blur = lambda n: random_words(case.rng, (n, columns), speed=14, coc_max=7)
+    cycle = case.settings(LEAD_IN, width=width, lines=16, edges=0, gain=64)
+
+    # Frame G (16 lines, 600 apart) is followed early by frame F (200 apart), whose
+    # output line 0 starts before G's lines 13 to 15. Those lines take F's
+    # settings, so G's line 15 ends on pixel W - 1 of line H - 1 while F is open,
+    # and F's own line 15 starts during it. One late beat in each keeps both out
+    # of the bench's latency figures.
+    start = cycle + REGISTER_GUARD
+    words = [blur(16), blur(16)]
+
+    def build(target, words):
+        starts_g = late_beat_frame(target, start, words[0], 600)
+        starts_f = late_beat_frame(target, starts_g[-1] + 1250, words[1], 200)
+        return starts_g, starts_f
+
+    fit_dropping_words(case, build, words, [(0, y, x) for y in (13, 14, 15) for x in (0, width - 1)])
+    starts_g, starts_f = build(case, words)
+    close_g = first_pixel_load(starts_f)
+    case.read_frame_drops(even(close_g + 100))
+    case.read_frame_drops(even(starts_f[-1] + 200))
+    close_f = last_pixel_load(starts_f, width)
+    case.read_frame_drops(even(close_f + 100))
+
+    def check_late_lines(result):
+        problems = []
+        pixels_g = frame_pixels(result, 0)
+        opening = frame_pixels(result, 1)[(0, 0)].start
+        late = [y for y in range(16) if (y, 0) in pixels_g and pixels_g[(y, 0)].start > opening]
+        if late != [13, 14, 15] or not all(pixels_g[(y, x)].drops for y in late for x in (0, width - 1)):
+            problems.append(f"G's late lines are {late}, planned 13 to 15 with drops")
+        last = pixels_g.get((15, width - 1))
+        if last is None or not last.start - 3 * (width - 1) < starts_f[-1] < last.start + bm.DROP_OFFSET:
+            problems.append("F's line 15 does not start during G's line 15")
+        return problems
+    case.checks.append(check_late_lines)
+
+    # Frame J (10 lines) is followed by K so closely that K's output line 0
+    # starts 36 cycles after J's line 9, which is cut before its pixel W - 1.
+    cycle = case.settings(close_f + 600, lines=10)
+    starts_j = late_beat_frame(case, cycle + REGISTER_GUARD, blur(10), 200)
+    starts_k, _ = case.frame(starts_j[-1] + 106, blur(10), (190,))
+    close_j = first_pixel_load(starts_k)
+    case.read_frame_drops(even(close_j + 100))
+    case.checks.append(check_cut_line(2, 9, 12))
+    case.checks.append(check_load_count(4))
+    case.end()
+    return case
+
+
+def check_cut_line(frame_index, y, count):
+    def check(result):
+        line = [p for p in result.pixels if p.frame == frame_index and p.y == y]
+        if len(line) != count:
+            return [f"frame {frame_index}: output line {y} has {len(line)} pixels, planned {count}"]
+        return []
+    return check
+
+
+def case_frame_drops_short(lanes, skew):
+    case = Case("frame_drops_short", 118, lanes, skew)
+    width, lines, period = 16, 12, 200
+    blur = lambda n: random_words(case.rng, (n, width + 14), speed=14, coc_max=7)
+    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
+
+    # frame P is whole, frame S has 9 of its 12 lines, frame E has 3, frame N is whole
+    words = [blur(lines), blur(9), blur(3), blur(lines)]
+
+    def build(target, words):
+        starts_p, start = target.frame(cycle + REGISTER_GUARD, words[0], (period,))
+        starts_s, start = target.frame(start + 400, words[1], (period,))
+        _, start = target.frame(start + 400, words[2], (period,))
+        start += 2000
+        start += (start + 7 * period) % 2
+        starts_n, _ = target.frame(start, words[3], (period,))
+        return starts_s, starts_n
+
+    fit_dropping_words(case, build, words, [(3, 0, 0)])
+    starts_s, starts_n = build(case, words)
+
+    # FRAME_DROPS holds frame P until N's pixel 0 closes S
+    case.read_frame_drops(even(starts_s[8] + bm.LATENCY + 3 * width + 200))
+    case.read_at_load(first_pixel_load(starts_n), 0)
+    case.read_frame_drops(even(first_pixel_load(starts_n) + 200))
+    case.checks.append(check_cut_line(1, 1, width))
+    case.checks.append(check_load_count(3))
+    case.end()
+    return case
+
+
+def case_frame_drops_tuser(lanes, skew):
+    case = Case("frame_drops_tuser", 119, lanes, skew)
+    width, lines, period = 16, 12, 200
+    blur = lambda n: random_words(case.rng, (n, width + 14), speed=14, coc_max=7)
+    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
+
+    # frame B's line 10 is cut after 12 beats by the TUSER beat of frame C
+    words = [blur(lines), blur(11), blur(lines)]
+
+    def build(target, words):
+        _, start = target.frame(cycle + REGISTER_GUARD, words[0], (period,))
+        starts_b, _ = target.frame(start + 400, words[1][:10], (period,))
+        line_10 = starts_b[-1] + period
+        target.line(line_10, words[1][10][:12], tlast=False)
+        starts_c, _ = target.frame(line_10 + 2 * 12, words[2], (period,))
+        return line_10, starts_c
+
+    fit_dropping_words(case, build, words, [(2, 0, 0)])
+    line_10, starts_c = build(case, words)
+
+    case.read_frame_drops(even(line_10 + bm.LATENCY + 3 * width + 600))
+    case.read_frame_drops(even(first_pixel_load(starts_c) + 200))
+    case.checks.append(check_cut_line(1, 3, width))
+    case.checks.append(check_load_count(3))
+    case.end()
+    return case
+
+
+def case_frame_drops_resets(lanes, skew):
+    case = Case("frame_drops_resets", 120, lanes, skew)
+    width, lines, period = 16, 8, 150
+    reset_length = 16
+    blur = lambda: random_words(case.rng, (lines, width + 14), speed=14, coc_max=7)
+
+    def program(cycle):
+        return case.settings(cycle, width=width, lines=lines, edges=0, gain=64)
+
+    # frame 1 closes, then reg_rst_n spans frame 2's load and a read follows it at once
+    cycle = program(LEAD_IN)
+    starts_1, start = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
+    case.read_frame_drops(even(last_pixel_load(starts_1, width) + 200))
+    starts_2, start = case.frame(start + 300, blur(), (period,))
+    load_2 = last_pixel_load(starts_2, width)
+    case.reset(load_2 - 30, bm.RESET_REG, 60)
+    case.read_frame_drops(load_2 + 30)
+
+    # rst_n in frame 3's output line 3, with a read right after it
+    starts_3, _ = case.frame(start + 300, blur(), (period,))
+    reset_cycle = starts_3[-1] + 3 * period + bm.LATENCY + 3 * (width // 2)
+    while reset_cycle % 3 != (starts_3[-1] + bm.LATENCY + 2) % 3:
+        reset_cycle += 1
+    case.reset(reset_cycle, bm.RESET_CLK, reset_length)
+    rise = reset_cycle + reset_length
+    case.read_frame_drops(rise)
+
+    # the first frame after rst_n loads frame number 1
+    cycle = program(rise + 200)
+    starts_4, _ = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
+    case.read_frame_drops(even(last_pixel_load(starts_4, width) + 200))
+    case.checks.append(check_load_count(3))
+
+    def check_cut_frame(result):
+        if not sum(p.drops for p in result.pixels if p.frame == 2):
+            return ["frame 3 drops no tap before rst_n"]
+        return []
+    case.checks.append(check_cut_frame)
+    case.end()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "shapes": case_shapes,
@@ -871,6 +1269,13 @@ CASES = {
     "line_resets": case_line_resets,
     "registers": case_registers,
     "errors": case_errors,
+    "frame_drops_back_to_back": case_frame_drops_back_to_back,
+    "frame_drops_number": case_frame_drops_number,
+    "frame_drops_stop": case_frame_drops_stop,
+    "frame_drops_early": case_frame_drops_early,
+    "frame_drops_short": case_frame_drops_short,
+    "frame_drops_tuser": case_frame_drops_tuser,
+    "frame_drops_resets": case_frame_drops_resets,
 }
 
 
