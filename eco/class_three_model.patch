diff -u a/model/edt_model.py b/model/edt_model.py
--- a/model/edt_model.py
+++ b/model/edt_model.py
@@ -63,6 +63,7 @@
 LANE_GAIN_BASE = _package["LANE_GAIN_BASE"]
 LANE_PIXEL_THRESHOLD = _package["LANE_PIXEL_THRESHOLD"]
 LANE_CLASS2_THRESHOLD = _package["LANE_CLASS2_THRESHOLD"]
+LANE_CLASS3_THRESHOLD = _package["LANE_CLASS3_THRESHOLD"]
 LANE_CANDIDATES_FOUND = _package["LANE_CANDIDATES_FOUND"]
 LANE_CANDIDATES_DROPPED = _package["LANE_CANDIDATES_DROPPED"]
 LANE_FRAMING_ERRORS = _package["LANE_FRAMING_ERRORS"]
@@ -87,6 +88,26 @@
 # Cycles before a core reset within which outputs may be lost.
 RESET_FLUSH_CYCLES = 48
 
+# A class threshold written while pixels run has settled once its word has
+# waited for the ring input edge, passed the entry node and the lane nodes up
+# to its own, and gone through the handshake. A candidate is classed in the
+# lane output stage, this many cycles after its completing beat, or later
+# when it queues.
+RING_PERIOD_NS = 40
+CORE_PERIOD_NS = 12
+WRITE_APPLY_CYCLES = 10
+CLASS_STAGE_CYCLES = 10
+CLASS_QUEUE_SLACK = 8
+
+
+def write_settle_cycles(lane):
+    """Cycles from a threshold write being sent to lane's register holding it.
+
+    The word reaches lane's node in the ring cycle lane + 2 after it enters,
+    and the bench may hold it up to two ring cycles before it enters."""
+    ring_cycles = lane + 4
+    return -(-ring_cycles * RING_PERIOD_NS // CORE_PERIOD_NS) + WRITE_APPLY_CYCLES
+
 
 def lane_registers():
     registers = {}
@@ -95,6 +116,7 @@
         registers[LANE_GAIN_BASE + i] = ("GAIN[%d]" % i, GAIN_BITS, 256, True)
     registers[LANE_PIXEL_THRESHOLD] = ("PIXEL_THRESHOLD", PIXEL_BITS, 0, True)
     registers[LANE_CLASS2_THRESHOLD] = ("CLASS2_THRESHOLD", REGISTER_DATA_BITS, 0xFFFF, True)
+    registers[LANE_CLASS3_THRESHOLD] = ("CLASS3_THRESHOLD", REGISTER_DATA_BITS, 0xFFFF, True)
     registers[LANE_CANDIDATES_FOUND] = ("CANDIDATES_FOUND", REGISTER_DATA_BITS, 0, False)
     registers[LANE_CANDIDATES_DROPPED] = ("CANDIDATES_DROPPED", REGISTER_DATA_BITS, 0, False)
     registers[LANE_FRAMING_ERRORS] = ("FRAMING_ERRORS", REGISTER_DATA_BITS, 0, False)
@@ -210,7 +232,10 @@
     return centre > window[1][0] and centre >= window[1][2]
 
 
-def charge_class(total, class2_threshold):
+def charge_class(total, class2_threshold, class3_threshold=0xFFFF):
+    """Class 3 above its own threshold whatever the class-two threshold holds."""
+    if total > class3_threshold:
+        return 3
     return 2 if total > class2_threshold else 1
 
 
@@ -246,6 +271,7 @@
         self.column = column
         self.optional = False
         self.latency = False
+        self.alternative = None
 
     def __repr__(self):
         if self.kind == "segment":
@@ -278,6 +304,8 @@
     def __init__(self):
         self.registers = {unit: {} for unit in REGISTER_MAP}
         self.outputs = []
+        self.in_flight = {}
+        self.alternatives = {}
         self.reset_core(0, initial=True)
 
     # resets
@@ -328,6 +356,20 @@
         if writable:
             self.registers[unit][address] = data & ((1 << width) - 1)
 
+    def write_in_flight(self, unit, address, data, cycle):
+        """A class threshold written while pixels run, sent in the given cycle.
+
+        Candidates classed before it keep the old value, those classed after it
+        has settled take the new one, and those in between may take either."""
+        assert address in (LANE_CLASS2_THRESHOLD, LANE_CLASS3_THRESHOLD) and unit >= 1
+        assert unit not in self.in_flight, "one write in flight per lane"
+        self.in_flight[unit] = (address, data & 0xFFFF, cycle)
+
+    def settle_writes(self):
+        for unit, (address, data, cycle) in self.in_flight.items():
+            self.write(unit, address, data)
+        self.in_flight = {}
+
     def read(self, unit, address):
         if not address_used(unit, address):
             return 0
@@ -447,9 +489,20 @@
             if not is_local_maximum(window):
                 continue
             total = sum(sum(line) for line in window)
-            threshold = self.registers[1 + lane][LANE_CLASS2_THRESHOLD]
-            record = event_record(charge_class(total, threshold), centre.number, column, total)
+            registers = self.registers[1 + lane]
+            klass = charge_class(total, registers[LANE_CLASS2_THRESHOLD], registers[LANE_CLASS3_THRESHOLD])
             beat = (column + 1) // BEAT_PIXELS
+            if 1 + lane in self.in_flight:
+                address, data, sent = self.in_flight[1 + lane]
+                changed = dict(registers)
+                changed[address] = data
+                new = charge_class(total, changed[LANE_CLASS2_THRESHOLD], changed[LANE_CLASS3_THRESHOLD])
+                classed = below.beat_cycle[beat] + CLASS_STAGE_CYCLES
+                if classed > sent + write_settle_cycles(lane):
+                    klass = new
+                elif classed + CLASS_QUEUE_SLACK >= sent and new != klass:
+                    self.alternatives[(centre.number, column)] = event_record(new, centre.number, column, total)
+            record = event_record(klass, centre.number, column, total)
             candidates.append((column, lane, record, below.beat_cycle[beat], below.beat_index[beat]))
         return candidates
 
@@ -486,7 +539,9 @@
                 self.count(0, TILE_EVENTS_REJECTED)
                 continue
             self.count(0, TILE_EVENTS_SENT)
-            self.outputs.append(Output("event", record, beat_cycle, beat_index, number, column))
+            output = Output("event", record, beat_cycle, beat_index, number, column)
+            output.alternative = self.alternatives.pop((number, column), None)
+            self.outputs.append(output)
         if contended:
             self.inexact = True
         self.history[number] = None if contended else kept
@@ -608,6 +663,26 @@
             cycle += 1
     assert events(tile) == [(2, 1, 11, SUM_SATURATION), (1, 1, 31, 1300)], events(tile)
 
+    # class three: off after reset, at its threshold and one above, and below
+    # the class-two threshold, where it takes every sum above it
+    assert tile.read(1, LANE_CLASS3_THRESHOLD) == 0xFFFF
+    assert charge_class(9 * PIXEL_MAX, 0, 0xFFFF) == 2
+    assert charge_class(9 * PIXEL_MAX, 0, 9 * PIXEL_MAX - 1) == 3
+    assert charge_class(2000, 1000, 2000) == 2
+    assert charge_class(2001, 1000, 2000) == 3
+    assert charge_class(1000, 1000, 2000) == 1
+    assert charge_class(600, 1000, 500) == 3
+    assert charge_class(500, 1000, 500) == 1
+    tile = Tile()
+    tile.write(1, LANE_CLASS2_THRESHOLD, 1300)
+    tile.write(1, LANE_CLASS3_THRESHOLD, 36000)
+    cycle = 0
+    for number, line in enumerate(image):
+        for beat in range(BEATS_PER_ROW):
+            tile.beat(cycle, cycle, beat == 0, beat == 0 and number == 0, line[beat * 8:beat * 8 + 8])
+            cycle += 1
+    assert events(tile) == [(3, 1, 11, SUM_SATURATION), (1, 1, 31, 1300)], events(tile)
+
     # correction: offset, gain, clamp and pixel threshold
     assert correct(100, 100, 256, 0) == 0
     assert correct(101, 100, 256, 0) == 1
diff -u a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,6 +15,11 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
 
+# Cases of the class-three change: those that differ from the frozen
+# design's cases, and the change's own, in a folder of their own
+CHANGE_FOLDER = "class_three"
+CHANGE_HEADER = "generated by model/make_cases.py with eco/class_three_model.patch applied, and must not be edited"
+
 # access flags, as the testbench reads them
 CHECK_EXACT = 0
 CHECK_EITHER = 1
@@ -32,6 +37,7 @@
 OPTIONAL = 0x8
 LATENCY = 0x4
 BACK_TO_BACK = 0x2
+EITHER_CLASS = 0x1
 
 # reset selections
 CORE = 1
@@ -275,7 +281,7 @@
         self.timing_exact = False
 
     # ring accesses
-    def access(self, unit, address, command, data=0, hops=0, flags=0, check=None, low=None, high=None, tag=None, apply=True):
+    def access(self, unit, address, command, data=0, hops=0, flags=0, check=None, low=None, high=None, tag=None, apply=True, in_flight=False):
         word = m.ring_word(command, hops, unit, address, data)
         unserved = m.ring_pass(word)
         owner = m.ring_owner(word)
@@ -286,7 +292,8 @@
         elif command == m.COMMAND_WRITE:
             served = m.ring_served(word)
             value = data
-            self.check_quiet(unit, address)
+            if not in_flight:
+                self.check_quiet(unit, address)
             if apply:
                 self.tile.write(unit, address, data)
         else:
@@ -314,7 +321,7 @@
             return
         if unit == 0:
             affects = address == m.TILE_MATCH_ENABLE
-        elif address in (m.LANE_PIXEL_THRESHOLD, m.LANE_CLASS2_THRESHOLD):
+        elif address in (m.LANE_PIXEL_THRESHOLD, m.LANE_CLASS2_THRESHOLD, m.LANE_CLASS3_THRESHOLD):
             affects = True
         elif address < m.LANE_CLASS2_THRESHOLD:
             local = address & 0x7F
@@ -327,6 +334,26 @@
     def write(self, unit, address, data, **options):
         self.access(unit, address, m.COMMAND_WRITE, data, **options)
 
+    def pixels_with_writes(self, beats, writes):
+        """Beats in the background with class thresholds written while they run.
+
+        writes holds (cycles after the first beat, unit, address, data). Each
+        write is sent without waiting for its reply, so that the next one keeps
+        its place in the pixel stream."""
+        start = self.now + 1
+        for after, unit, address, data in writes:
+            self.tile.write_in_flight(unit, address, data, start + after)
+        first = self.pixels(beats, background=True)
+        elapsed = 0
+        for after, unit, address, data in sorted(writes):
+            self.idle(after - elapsed)
+            elapsed = after
+            self.write(unit, address, data, flags=ASYNC, apply=False, in_flight=True)
+        self.emit("join")
+        self.pixels_wait()
+        self.tile.settle_writes()
+        return first
+
     def read(self, unit, address, **options):
         self.access(unit, address, m.COMMAND_READ, **options)
 
@@ -359,7 +386,7 @@
         self.timing_exact = False
 
     # register access
-    def program_lane(self, lane, offsets=None, gains=None, pixel_threshold=None, class2_threshold=None):
+    def program_lane(self, lane, offsets=None, gains=None, pixel_threshold=None, class2_threshold=None, class3_threshold=None):
         unit = 1 + lane
         for i in range(m.LOCAL_COLUMNS):
             if offsets is not None:
@@ -370,8 +397,10 @@
             self.write(unit, m.LANE_PIXEL_THRESHOLD, pixel_threshold)
         if class2_threshold is not None:
             self.write(unit, m.LANE_CLASS2_THRESHOLD, class2_threshold)
+        if class3_threshold is not None:
+            self.write(unit, m.LANE_CLASS3_THRESHOLD, class3_threshold)
 
-    def program(self, offsets=None, gains=None, pixel_thresholds=None, class2_thresholds=None):
+    def program(self, offsets=None, gains=None, pixel_thresholds=None, class2_thresholds=None, class3_thresholds=None):
         """Calibration by quadrant column; halo copies get the neighbour's values."""
         self.begin_batch()
         for lane in range(m.LANES):
@@ -381,6 +410,7 @@
                 gains,
                 None if pixel_thresholds is None else pixel_thresholds[lane],
                 None if class2_thresholds is None else class2_thresholds[lane],
+                None if class3_thresholds is None else class3_thresholds[lane],
             )
         self.end_batch()
 
@@ -431,7 +461,7 @@
                 output.latency = True
 
     # files
-    def write_files(self, folder):
+    def write_files(self, folder, header=HEADER):
         os.makedirs(folder, exist_ok=True)
         expected = self.tile.outputs
         if len(expected) > EXPECTED_ENTRIES:
@@ -454,14 +484,14 @@
         if len(entries) > BEAT_FILE_ENTRIES:
             raise ValueError("%s: %d beat entries" % (self.name, len(entries)))
         with open(os.path.join(folder, "beats.hex"), "w") as f:
-            f.write("// %s\n" % HEADER)
+            f.write("// %s\n" % header)
             for gap, repeat, data, row_start, frame_start in entries:
                 assert gap < 65536
                 entry = (gap << 112) | (repeat << 100) | (int(row_start) << 97) | (int(frame_start) << 96) | data
                 f.write("%032x\n" % entry)
 
         with open(os.path.join(folder, "script.txt"), "w") as f:
-            f.write("# %s\n" % HEADER)
+            f.write("# %s\n" % header)
             f.write("size %x %x %x\n" % (len(entries), len(self.beats), len(expected)))
             f.write("watchdog %x\n" % self.watchdog_us)
             for line in self.lines:
@@ -469,7 +499,7 @@
             f.write("end\n")
 
         with open(os.path.join(folder, "expected.hex"), "w") as f:
-            f.write("// %s\n" % HEADER)
+            f.write("// %s\n" % header)
             for output in expected:
                 kind = {"event": 1, "end": 2, "segment": 3, "any": 4}[output.kind]
                 flags = 0
@@ -480,10 +510,17 @@
                 if getattr(output, "back_to_back", False):
                     flags |= BACK_TO_BACK
                 beat = output.beat if output.beat is not None else 0
+
+                # An event classed while its threshold changes may take either
+                # class; the bench takes the other from the beat field's top bits.
+                if output.alternative is not None:
+                    assert not output.latency and beat < 1 << 20
+                    flags |= EITHER_CLASS
+                    beat |= (output.alternative >> 30) << 22 | m.lane_of_column(output.column) << 20
                 f.write("%016x\n" % ((kind << 60) | (flags << 56) | (beat << 32) | output.data))
 
         with open(os.path.join(folder, "noise.hex"), "w") as f:
-            f.write("// %s\n" % HEADER)
+            f.write("// %s\n" % header)
             for word, reply in self.noise:
                 f.write("%08x%08x\n" % (word, reply))
 
@@ -1247,7 +1284,7 @@
     case.say("ring: unused addresses of every unit")
     unused = {0: [0x001, 0x00F, 0x014, 0x0FF, 0x100, 0x110, 0x1FF]}
     for lane in range(m.LANES):
-        unused[1 + lane] = [m.LANE_OFFSET_BASE + m.LOCAL_COLUMNS, 0x07F, m.LANE_GAIN_BASE + m.LOCAL_COLUMNS, 0x0FF, 0x102, 0x103, 0x10F, 0x114, 0x1FF]
+        unused[1 + lane] = [m.LANE_OFFSET_BASE + m.LOCAL_COLUMNS, 0x07F, m.LANE_GAIN_BASE + m.LOCAL_COLUMNS, 0x0FF, 0x103, 0x104, 0x10F, 0x114, 0x1FF]
     for unit in unused:
         while len(unused[unit]) < 14:
             address = rnd.randrange(512)
@@ -1650,16 +1687,231 @@
     return case
 
 
+def hit_with_sum(image, row, column, total):
+    """A hit whose 3x3 sum is exactly total, with an even ring below its peak."""
+    level = max(1, -(-(total - m.PIXEL_MAX) // 8), min(300, total // 20))
+    peak = total - 8 * level
+    if level < peak <= m.PIXEL_MAX:
+        add_hit(image, row, column, peak, [level] * 8)
+        return
+
+    # Near the largest sum, put the remainder on the neighbours below and to the right.
+    rest = total - m.PIXEL_MAX
+    ring = [rest // 8 + (1 if k >= 8 - rest % 8 else 0) for k in range(8)]
+    assert max(ring[:4]) < m.PIXEL_MAX and max(ring) <= m.PIXEL_MAX and total <= MAXIMUM_SUM, total
+    add_hit(image, row, column, m.PIXEL_MAX, ring)
+
+
+# Largest sum of a local maximum: the neighbours above and to the left lie
+# below the peak, those below and to the right may equal it.
+MAXIMUM_SUM = 9 * m.PIXEL_MAX - 4
+
+
+def case_class_three():
+    case = Case("class_three", 22, watchdog_us=3000)
+    rnd = case.random
+    unit_of = [1 + lane for lane in range(m.LANES)]
+    case.say("class three: every register at reset, the new threshold off")
+    case.read_all()
+
+    # Frames repeat the same hit places, so repeat rejection stays off.
+    case.write(0, m.TILE_MATCH_ENABLE, 0)
+
+    # hits with given sums on even rows, columns staggered so that no two
+    # neighbourhoods touch; sums[lane] lists the lane's sums in column order
+    def sum_rows(sums, rows):
+        image = blank(rows)
+        row = 2
+        for index in range(max(len(values) for values in sums)):
+            for lane, values in enumerate(sums):
+                if index < len(values):
+                    column = lane * C + 4 + 12 * (index % 4) + 4 * ((row // 2) % 2)
+                    hit_with_sum(image, row, column, values[index])
+            if index % 4 == 3:
+                row += 2
+        assert row < rows - 1
+        return image
+
+    # saturated and large sums stay class 2 while the threshold is at reset
+    case.say("class three: threshold at reset, sums up to the largest")
+    class2 = [1000, 1500, 2000, 1200]
+    case.program(class2_thresholds=class2)
+    large = [MAXIMUM_SUM, MAXIMUM_SUM - 1, 32768, 20000, 8192, 8191, 4096, 2500]
+    case.pixels(frame_beats(sum_rows([large] * 4, 24)))
+    case.drain()
+    case.read_counters()
+
+    # just below, at and just above the threshold, a different one in each lane
+    case.say("class three: sums one below, at and one above each lane's threshold")
+    class3 = [3000, 0x1234, 0x2710, 0x7FFF]
+    case.program(class3_thresholds=class3)
+    case.read_all(units=unit_of)
+    sums = []
+    for lane in range(m.LANES):
+        low = class3[lane]
+        high = class2[lane]
+        sums.append([low - 1, low, low + 1, high - 1, high, high + 1, low + 2, MAXIMUM_SUM])
+    case.pixels(frame_beats(sum_rows(sums, 24)))
+    case.drain()
+    case.read_counters()
+
+    # the top of the compare: the largest sum against its neighbours, and the
+    # largest register value, which turns class three off again
+    case.say("class three: threshold at the largest sum and at its maximum")
+    case.program(class3_thresholds=[MAXIMUM_SUM - 1, MAXIMUM_SUM, 0xFFFF, 0x8000])
+    case.read_all(units=unit_of)
+    top = [MAXIMUM_SUM, MAXIMUM_SUM - 1, 0x8000, 0x8001, 0x7FFF, 20000]
+    case.pixels(frame_beats(sum_rows([top] * 4, 24)))
+    case.drain()
+    case.read_counters()
+
+    # At or below the class-two threshold, class three takes every sum above
+    # it and class two is never given.
+    case.say("class three: threshold at and below the class-two threshold")
+    case.program(class2_thresholds=[2000, 1500, 0xFFFF, 1200], class3_thresholds=[1000, 1500, 700, 0])
+    below = [[999, 1000, 1001, 1999, 2000, 2001, 5000],
+             [1499, 1500, 1501, 3000],
+             [699, 700, 701, 36000],
+             [20, 1199, 1200, 1201, 4000]]
+    case.pixels(frame_beats(sum_rows(below, 24)))
+    case.drain()
+    case.read_counters()
+
+    # three-electron events at the lane boundaries and the quadrant's edges,
+    # classed by the threshold of the lane that owns the centre column
+    case.say("class three: halo columns and quadrant edges")
+    class3 = [2000, 2400, 2800, 3200]
+    case.program(class2_thresholds=[1000] * 4, class3_thresholds=class3)
+    image = blank(48)
+    row = 2
+    for offset in (-2, -1, 0, 1):
+        for delta in (1, 0):
+            for boundary in (C, 2 * C, 3 * C):
+                column = boundary + offset
+                hit_with_sum(image, row, column, class3[m.lane_of_column(column)] + delta)
+            row += 3
+    for column in (1, W - 2):
+        for delta in (1, 0, -800):
+            hit_with_sum(image, row, column, class3[m.lane_of_column(column)] + delta)
+            row += 3
+    assert row < len(image) - 1
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.read_counters()
+
+    # A write while pixels run: each event takes the old or the new value
+    # whole, and in each lane the new value never gives way to the old one.
+    case.say("class three: threshold written in mid-frame, in each lane in turn")
+    case.program(class2_thresholds=[1000] * 4, class3_thresholds=[0xFFFF] * 4)
+    pattern = [1800, 1200, 1600, 900] * 30
+    frame = frame_beats(sum_rows([pattern] * 4, 64))
+    writes = [(8 * B + 11 * B * lane + rnd.randrange(B), 1 + lane, m.LANE_CLASS3_THRESHOLD, 1500) for lane in range(m.LANES)]
+    case.pixels_with_writes(frame, writes)
+    case.drain()
+    case.read_counters()
+    case.read_all(units=unit_of)
+
+    case.say("class three: threshold lowered below the class-two threshold in mid-frame")
+    writes = [(8 * B + 11 * B * lane + rnd.randrange(B), 4 - lane, m.LANE_CLASS3_THRESHOLD, 800) for lane in range(m.LANES)]
+    case.pixels_with_writes(frame, writes)
+    case.drain()
+    case.read_counters()
+
+    # Bytes of the threshold sit behind separate clock gates in the routed
+    # lane. Old and new values class these sums alike, and a mix of their
+    # bytes (0x0600 or 0x0AFF) does not.
+    case.say("class three: threshold written from 0x0A00 to 0x06FF in mid-frame")
+    case.program(class2_thresholds=[1000] * 4, class3_thresholds=[0x0A00] * 4)
+    frame = frame_beats(sum_rows([[1600, 2700] * 60] * 4, 64))
+    writes = [(8 * B + 11 * B * lane + rnd.randrange(B), 1 + lane, m.LANE_CLASS3_THRESHOLD, 0x06FF) for lane in range(m.LANES)]
+    case.pixels_with_writes(frame, writes)
+    case.drain()
+    case.read_counters()
+    case.read_all(units=unit_of)
+
+    # isolated three-electron events in every lane, for the latency bound
+    case.say("class three: latency of isolated class-3 events")
+    case.program(class3_thresholds=[3000] * 4)
+    columns = []
+    for lane in range(m.LANES):
+        columns += [lane * C + 1, lane * C + 8 * rnd.randrange(1, C // 8 - 1) + rnd.randrange(8), lane * C + C - 2]
+    image = blank(2 * len(columns) + 4)
+    for index, column in enumerate(columns):
+        hit_with_sum(image, 2 + 2 * index, column, 3001 + 100 * index)
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.mark(start, latency=True)
+    case.read_counters()
+    case.emit("figure_latency", 17)
+
+    # Repeat rejection with class-3 history. Each previous-frame row holds
+    # three class-3 events, so all its slots are class 3, and each is probed
+    # once in the next frame within one row and column, with classes 1 to 3.
+    case.say("class three: repeat rejection against class-3 history")
+    case.pixels(frame_beats(blank(4)))
+    case.drain()
+    case.write(0, m.TILE_MATCH_ENABLE, 1)
+    case.program(class2_thresholds=[1000] * 4, class3_thresholds=[3000] * 4)
+    history = {4: [20, 90, 160], 12: [40, 110, 180], 20: [30, 100, 150]}
+    probe_sums = [800, 2000, 5000]
+    previous = blank(40)
+    current = blank(40)
+    probe = 0
+    for row, places in history.items():
+        for column in places:
+            hit_with_sum(previous, row, column, 5000)
+            hit_with_sum(current, row + probe // 3 - 1, column + probe % 3 - 1, probe_sums[(probe + probe // 3) % 3])
+            probe += 1
+
+    # Class-3 events two columns away are sent, and a class-1 or class-2
+    # entry rejects a class-3 event.
+    for column in (30, 110):
+        hit_with_sum(previous, 28, column, 5000)
+    hit_with_sum(current, 28, 32, 5000)
+    hit_with_sum(current, 27, 112, 5000)
+    hit_with_sum(current, 29, 108, 5000)
+    hit_with_sum(previous, 34, 60, 800)
+    hit_with_sum(previous, 34, 140, 2000)
+    hit_with_sum(current, 35, 61, 5000)
+    hit_with_sum(current, 33, 139, 5000)
+    rejected = case.tile.read(0, m.TILE_EVENTS_REJECTED)
+    case.pixels(frame_beats(previous))
+    case.pixels(frame_beats(current))
+    case.drain()
+    assert case.tile.read(0, m.TILE_EVENTS_REJECTED) - rejected == 11, case.tile.read(0, m.TILE_EVENTS_REJECTED) - rejected
+    case.read_counters()
+
+    # a core reset returns the threshold to its reset value
+    case.say("class three: core reset")
+    case.reset(CORE)
+    case.read_all(units=unit_of)
+    case.write(0, m.TILE_MATCH_ENABLE, 0)
+    case.program(class2_thresholds=[1000] * 4)
+    case.pixels(frame_beats(sum_rows([large] * 4, 24)))
+    case.drain()
+    case.read_counters()
+    return case
+
+
 CASES_BY_NAME = {}
-for _function in (case_workload, case_latency, case_classes, case_repeat, case_drops, case_halo, case_framing, case_ring, case_resets, case_reset_sweep, case_random):
+for _function in (case_workload, case_latency, case_classes, case_repeat, case_drops, case_halo, case_framing, case_ring, case_resets, case_reset_sweep, case_random,
+                  case_class_three):
     CASES_BY_NAME[_function.__name__[len("case_"):]] = _function
 
 
-def generate(folder, names):
+def generate(folder, names, frozen):
+    """Writes into folder/class_three each case that differs from the frozen design's case in frozen."""
     for name in names:
         case = CASES_BY_NAME[name]()
-        case.write_files(os.path.join(folder, name))
-        print(case.summary())
+        with tempfile.TemporaryDirectory() as scratch:
+            case.write_files(scratch)
+            kept = os.path.isdir(os.path.join(frozen, name)) and not compare(os.path.join(frozen, name), scratch)
+        if kept:
+            print(case.summary() + "  as frozen")
+            continue
+        case.write_files(os.path.join(folder, CHANGE_FOLDER, name), CHANGE_HEADER)
+        print(case.summary() + "  in " + CHANGE_FOLDER)
 
 
 def compare(expected, actual):
@@ -1675,29 +1927,37 @@
 
 
 def main():
-    parser = argparse.ArgumentParser(description="Writes the testbench cases under tests/cases.")
+    parser = argparse.ArgumentParser(description="Writes the class-three change's testbench cases under tests/cases/class_three.")
     parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
+    parser.add_argument("--cases", default=CASES, help="the frozen design's cases folder (default %(default)s)")
     parser.add_argument("names", nargs="*", help="cases to write (all by default)")
     arguments = parser.parse_args()
     names = arguments.names or list(CASES_BY_NAME)
+    cases = arguments.cases
+    if not os.path.isdir(cases):
+        print("%s is missing" % cases)
+        return 1
 
     if not arguments.check:
-        generate(CASES, names)
+        generate(cases, names, cases)
         return 0
 
-    # compare a fresh generation with the committed cases
+    # compare a fresh generation with the committed change cases
+    changed = os.path.join(cases, CHANGE_FOLDER)
     with tempfile.TemporaryDirectory() as folder:
-        generate(folder, list(CASES_BY_NAME))
-        if not os.path.isdir(CASES):
-            print("tests/cases is missing")
+        generate(folder, list(CASES_BY_NAME), cases)
+        fresh = os.path.join(folder, CHANGE_FOLDER)
+        os.makedirs(fresh, exist_ok=True)
+        if not os.path.isdir(changed):
+            print("%s is missing" % changed)
             return 1
-        differences = compare(CASES, folder)
+        differences = compare(changed, fresh)
     for difference in differences:
-        print(os.path.relpath(difference, ROOT))
+        print(difference)
     if differences:
-        print("tests/cases differs from model/make_cases.py")
+        print("%s differs from model/make_cases.py with the class-three patch" % changed)
         return 1
-    print("tests/cases matches model/make_cases.py")
+    print("%s matches model/make_cases.py with the class-three patch" % changed)
     return 0
 
 
