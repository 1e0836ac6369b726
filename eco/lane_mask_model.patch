diff -u a/model/edt_model.py b/model/edt_model.py
--- a/model/edt_model.py
+++ b/model/edt_model.py
@@ -62,6 +62,7 @@
 LANE_OFFSET_BASE = _package["LANE_OFFSET_BASE"]
 LANE_GAIN_BASE = _package["LANE_GAIN_BASE"]
 LANE_PIXEL_THRESHOLD = _package["LANE_PIXEL_THRESHOLD"]
+LANE_MASK_BIT = _package["LANE_MASK_BIT"]
 LANE_CLASS2_THRESHOLD = _package["LANE_CLASS2_THRESHOLD"]
 LANE_CLASS3_THRESHOLD = _package["LANE_CLASS3_THRESHOLD"]
 LANE_CANDIDATES_FOUND = _package["LANE_CANDIDATES_FOUND"]
@@ -100,6 +101,13 @@
 CLASS_QUEUE_SLACK = 8
 
 
+# Edges after a beat's west-port cycle at which the lane loads the beat's
+# thresholded pixels (stage 5) and the pair flags of the candidates that the
+# beat completes (stage 8).
+THRESHOLD_EDGE = 5
+PAIR_FLAG_EDGE = 8
+
+
 def write_settle_cycles(lane):
     """Cycles from a threshold write being sent to lane's register holding it.
 
@@ -291,6 +299,7 @@
         self.corrected = [[None] * LOCAL_COLUMNS for _ in range(LANES)]
         self.beat_cycle = []
         self.beat_index = []
+        self.masked = []
         self.end_cycle = None
         self.next_start_cycle = None
 
@@ -306,6 +315,7 @@
         self.outputs = []
         self.in_flight = {}
         self.alternatives = {}
+        self.timed = []
         self.reset_core(0, initial=True)
 
     # resets
@@ -315,6 +325,7 @@
         for unit, registers in REGISTER_MAP.items():
             for address, (name, width, reset, writable) in registers.items():
                 self.registers[unit][address] = reset
+        self.timed = []
         self.last_start = None
         self.in_frame = False
         self.row = None
@@ -353,8 +364,14 @@
         if not address_used(unit, address):
             return
         name, width, reset, writable = REGISTER_MAP[unit][address]
-        if writable:
-            self.registers[unit][address] = data & ((1 << width) - 1)
+        if not writable:
+            return
+        value = data & ((1 << width) - 1)
+
+        # The lane mask is bit 15 of the pixel threshold's register, and bits 14:12 stay 0.
+        if unit >= 1 and address == LANE_PIXEL_THRESHOLD:
+            value |= data & (1 << LANE_MASK_BIT)
+        self.registers[unit][address] = value
 
     def write_in_flight(self, unit, address, data, cycle):
         """A class threshold written while pixels run, sent in the given cycle.
@@ -365,6 +382,32 @@
         assert unit not in self.in_flight, "one write in flight per lane"
         self.in_flight[unit] = (address, data & 0xFFFF, cycle)
 
+    def write_at(self, unit, data, edge):
+        """A PIXEL_THRESHOLD write that the lane loads at the given clk edge.
+
+        Pixels thresholded and pair flags loaded at that edge take the old
+        value, those at any later edge the new one."""
+        assert unit >= 1
+        self.timed.append((edge, unit, data))
+        self.timed.sort(key=lambda write: write[0])
+
+    def apply_timed(self, before):
+        """Applies the timed writes loaded before the given edge."""
+        while self.timed and self.timed[0][0] < before:
+            edge, unit, data = self.timed.pop(0)
+            self.write(unit, LANE_PIXEL_THRESHOLD, data)
+
+    def settle_timed(self):
+        self.apply_timed(float("inf"))
+
+    def lane_masked(self, unit, edge):
+        """The mask that pair flags loaded at the given edge meet."""
+        value = self.registers[unit][LANE_PIXEL_THRESHOLD]
+        for write_edge, write_unit, data in self.timed:
+            if write_unit == unit and write_edge < edge:
+                value = data
+        return bool(value >> LANE_MASK_BIT & 1)
+
     def settle_writes(self):
         for unit, (address, data, cycle) in self.in_flight.items():
             self.write(unit, address, data)
@@ -386,6 +429,8 @@
     # pixel stream
     def beat(self, cycle, index, row_start, frame_start, pixels):
         """A beat with pix_valid high at the west port in the given cycle."""
+        self.apply_timed(cycle + THRESHOLD_EDGE)
+        self.beat_now = index
         if not (row_start or frame_start):
             if not self.in_frame:
                 return
@@ -459,11 +504,12 @@
                         pixels[k],
                         registers[LANE_OFFSET_BASE + local],
                         registers[LANE_GAIN_BASE + local],
-                        registers[LANE_PIXEL_THRESHOLD],
+                        registers[LANE_PIXEL_THRESHOLD] & PIXEL_MAX,
                     )
         row.beats += 1
         row.beat_cycle.append(cycle)
         row.beat_index.append(index)
+        row.masked.append([self.lane_masked(1 + lane, cycle + PAIR_FLAG_EDGE) for lane in range(LANES)])
 
     def end_row(self, row, cycle):
         """Row ends at the lanes: the row above it is complete."""
@@ -478,6 +524,9 @@
             candidates = self.find_candidates(above, centre, row)
         self.close_row(centre, row, candidates, cycle)
 
+        # The end-of-row word is timed from the beat that ended the row below.
+        self.outputs[-1].closing_beat = self.beat_now
+
     def find_candidates(self, above, centre, below):
         candidates = []
         for column in range(1, QUADRANT_COLUMNS - 1):
@@ -488,6 +537,10 @@
             window = [[source.corrected[lane][local + d] for d in (-1, 0, 1)] for source in (above, centre, below)]
             if not is_local_maximum(window):
                 continue
+
+            # A masked lane neither queues nor counts the candidate.
+            if below.masked[(column + 1) // BEAT_PIXELS][lane]:
+                continue
             total = sum(sum(line) for line in window)
             registers = self.registers[1 + lane]
             klass = charge_class(total, registers[LANE_CLASS2_THRESHOLD], registers[LANE_CLASS3_THRESHOLD])
@@ -683,6 +736,54 @@
             cycle += 1
     assert events(tile) == [(3, 1, 11, SUM_SATURATION), (1, 1, 31, 1300)], events(tile)
 
+    # lane mask bit, its reset value and read-back
+    tile = Tile()
+    assert tile.read(2, LANE_PIXEL_THRESHOLD) == 0
+    tile.write(2, LANE_PIXEL_THRESHOLD, 0xF123)
+    assert tile.read(2, LANE_PIXEL_THRESHOLD) == 0x8123
+    tile.write(2, LANE_PIXEL_THRESHOLD, 0x7FFF)
+    assert tile.read(2, LANE_PIXEL_THRESHOLD) == 0x0FFF
+
+    # A masked lane sends and counts none of its candidates, and its rows
+    # still end. Its neighbours keep their events, halo columns included,
+    # and a larger pixel in the masked lane still stops a neighbour's maximum.
+    def hit(image, row, column, peak, level):
+        for dr in (-1, 0, 1):
+            for dc in (-1, 0, 1):
+                image[row + dr][column + dc] = peak if (dr, dc) == (0, 0) else level
+
+    C = LANE_COLUMNS
+    image = blank(8)
+    hit(image, 2, C - 1, 500, 40)
+    hit(image, 2, C + 6, 600, 40)
+    hit(image, 2, 2 * C, 700, 40)
+    image[5][C - 1] = 300
+    image[5][C] = 400
+    tile = image_tile(image, offsets={(2, LANE_PIXEL_THRESHOLD): 0x8000})
+    assert events(tile) == [(1, 2, C - 1, 820), (1, 2, 2 * C, 1020)], events(tile)
+    assert ends(tile) == list(range(7))
+    assert [tile.read(1 + lane, LANE_CANDIDATES_FOUND) for lane in range(LANES)] == [1, 0, 1, 0]
+    image[5][C] = 0
+    tile = image_tile(image, offsets={(2, LANE_PIXEL_THRESHOLD): 0x8000})
+    assert events(tile)[-1] == (1, 5, C - 1, 300), events(tile)
+
+    # A write loaded at edge 180 clears the mask and raises the threshold.
+    # Beat 0 of row 3 loads its pair flags at that edge and keeps the old
+    # mask, and beat 4 is the first whose pixels meet the new threshold.
+    image = blank(6)
+    for beat in range(5):
+        hit(image, 2, 8 * beat + 3, 900, 50)
+    tile = Tile()
+    tile.write(1, LANE_PIXEL_THRESHOLD, 0x8000)
+    tile.write_at(1, 60, 100 + 3 * BEATS_PER_ROW + PAIR_FLAG_EDGE)
+    for number, line in enumerate(image):
+        for beat in range(BEATS_PER_ROW):
+            cycle = 100 + number * BEATS_PER_ROW + beat
+            tile.beat(cycle, cycle, beat == 0 and number > 0, beat == 0 and number == 0, line[beat * 8:beat * 8 + 8])
+    tile.settle_timed()
+    assert [(c, t) for k, r, c, t in events(tile)] == [(11, 1300), (19, 1300), (27, 1300), (35, 1150)], events(tile)
+    assert tile.read(1, LANE_PIXEL_THRESHOLD) == 60
+
     # correction: offset, gain, clamp and pixel threshold
     assert correct(100, 100, 256, 0) == 0
     assert correct(101, 100, 256, 0) == 1
diff -u a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,10 +15,13 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
 
-# Cases of the class-three change: those that differ from the frozen
-# design's cases, and the change's own, in a folder of their own
-CHANGE_FOLDER = "class_three"
-CHANGE_HEADER = "generated by model/make_cases.py with eco/class_three_model.patch applied, and must not be edited"
+# Cases of the lane mask: those that differ from the cases that the
+# class-three bench reads, and the mask's own, in a folder of their own
+RELEASED_FOLDER = "class_three"
+RELEASED_HEADER = "generated by model/make_cases.py with eco/class_three_model.patch applied, and must not be edited"
+CHANGE_FOLDER = "lane_mask"
+CHANGE_HEADER = ("generated by model/make_cases.py with eco/class_three_model.patch and eco/lane_mask_model.patch applied,"
+                 " and must not be edited")
 
 # access flags, as the testbench reads them
 CHECK_EXACT = 0
@@ -38,6 +41,11 @@
 LATENCY = 0x4
 BACK_TO_BACK = 0x2
 EITHER_CLASS = 0x1
+ROW_CLOSE = 0x1  # on end-of-row words, where EITHER_CLASS never stands
+
+# Without contention an end-of-row word is shown at most this many cycles
+# after the beat that ends the row below at the lanes.
+ROW_CLOSE_CYCLES = 16
 
 # reset selections
 CORE = 1
@@ -128,6 +136,54 @@
     tile.inexact = False
 
 
+# The bench's sync command ends on a ring edge 10 ns after a core edge, so
+# every later ring edge lies at least 2 ns from a core edge. A raw word is
+# driven at the next ring falling edge and sampled at the rising edge after
+# it, raw_go returns seven ring edges later, and lane L's node opens the
+# handshake L + 1 ring edges after the sample. The lane loads the register
+# two clk edges after the first clk edge that follows: one for the second
+# synchroniser flop, one for the write.
+SYNC_PHASE_NS = 10
+RAW_RETURN_RING_CYCLES = 7
+WRITE_EDGES = 2
+
+
+class BenchClock:
+    """The bench's time after a sync, in ns, with clk edge n at 12n."""
+
+    def __init__(self, edge):
+        self.ring_edge = edge * CORE_PERIOD_NS + SYNC_PHASE_NS
+        self.time = self.ring_edge
+
+    def copy(self):
+        clock = BenchClock(0)
+        clock.ring_edge = self.ring_edge
+        clock.time = self.time
+        return clock
+
+    @staticmethod
+    def edge_after(time):
+        return time // CORE_PERIOD_NS + 1
+
+    def idle(self, cycles):
+        """Waits for cycles clk edges; returns the last one."""
+        if cycles == 0:
+            return None
+        edge = self.edge_after(self.time) + cycles - 1
+        self.time = edge * CORE_PERIOD_NS
+        return edge
+
+    def send(self, lane):
+        """Sends a raw write to lane; returns the clk edge at which the lane loads it."""
+        half = m.RING_PERIOD_NS // 2
+        fall = self.ring_edge + half
+        fall += m.RING_PERIOD_NS * ((self.time - fall) // m.RING_PERIOD_NS + 1)
+        sampled = fall + half
+        self.time = sampled + RAW_RETURN_RING_CYCLES * m.RING_PERIOD_NS
+        node = sampled + (lane + 1) * m.RING_PERIOD_NS
+        return self.edge_after(node) + WRITE_EDGES
+
+
 class Case:
     """One testbench run: script, pixel beats, expected east-edge words and ring noise."""
 
@@ -144,6 +200,8 @@
         self.strict = True
         self.watchdog_us = watchdog_us
         self.noise = self.make_noise()
+        self.clock = None
+        self.timed = []
 
     # script
     def emit(self, *words):
@@ -354,6 +412,58 @@
         self.tile.settle_writes()
         return first
 
+    def sync(self):
+        """The bench's sync; the first beat of the next block is in cycle now + 1."""
+        self.emit("sync")
+        self.clock = BenchClock(self.now)
+        self.clock.idle(1)
+        self.timing_exact = False
+
+    def timed_idle(self, lane, low, high):
+        """Idle cycles before the next timed write that make lane load it at an edge from low to high."""
+        for idle in range(4096):
+            clock = self.clock.copy()
+            clock.idle(idle)
+            edge = clock.send(lane)
+            if low <= edge <= high:
+                return idle, edge
+            if edge > high:
+                break
+        raise ValueError("%s: no write to lane %d loads at edges %d to %d" % (self.name, lane, low, high))
+
+    def timed_write(self, lane, data, low, high=None):
+        """A PIXEL_THRESHOLD write that lane loads at an edge from low to high,
+        sent as a raw word after a sync while the block's beats run."""
+        idle, edge = self.timed_idle(lane, low, low if high is None else high)
+        self.clock.idle(idle)
+        assert self.clock.send(lane) == edge
+        self.tile.write_at(1 + lane, data, edge)
+        word = m.ring_word(m.COMMAND_WRITE, 0, 1 + lane, m.LANE_PIXEL_THRESHOLD, data)
+        self.timed.append((idle, word))
+        return edge
+
+    def timed_write_at_beat(self, beats, index, lane, data):
+        """The block's first timed write, loaded at the edge that loads the
+        pair flags of beats[index]; the block's first beat waits to meet it."""
+        target = beat_cycles(beats, self.now + 1)[index] + m.PAIR_FLAG_EDGE
+        idle, edge = self.timed_idle(lane, target, target + 4)
+        beats[0].gap += edge - target
+        assert beat_cycles(beats, self.now + 1)[index] + m.PAIR_FLAG_EDGE == edge
+        return self.timed_write(lane, data, edge)
+
+    def pixels_timed(self, beats):
+        """Beats from the cycle after a sync, with the timed writes planned since."""
+        first = self.pixels(beats, background=True)
+        for idle, word in self.timed:
+            if idle:
+                self.emit("idle", idle)
+            self.raw(word, m.ring_served(word))
+            self.raw_go()
+        self.timed = []
+        self.pixels_wait()
+        self.tile.settle_timed()
+        return first
+
     def read(self, unit, address, **options):
         self.access(unit, address, m.COMMAND_READ, **options)
 
@@ -460,6 +570,24 @@
             if output.kind == "event" and latency:
                 output.latency = True
 
+    def mark_rows(self, first_output):
+        """Holds the end-of-row words from first_output on to the row-close
+        bound, except where the row's own events, or a loose row before it,
+        could push them past it."""
+        last = {}
+        loose = set()
+        marked = 0
+        for output in self.tile.outputs[first_output:]:
+            if output.kind == "event" and output.optional:
+                loose.add(output.row)
+            elif output.kind == "event":
+                last[output.row] = max(output.cycle + m.PREDICTED_LATENCY, last.get(output.row, -1) + 1)
+            elif output.kind == "end" and not output.optional and not {output.row, output.row - 1} & loose:
+                if last.get(output.row, -1) < output.cycle + ROW_CLOSE_CYCLES:
+                    output.row_close = True
+                    marked += 1
+        return marked
+
     # files
     def write_files(self, folder, header=HEADER):
         os.makedirs(folder, exist_ok=True)
@@ -510,6 +638,9 @@
                 if getattr(output, "back_to_back", False):
                     flags |= BACK_TO_BACK
                 beat = output.beat if output.beat is not None else 0
+                if getattr(output, "row_close", False):
+                    flags |= ROW_CLOSE
+                    beat = output.closing_beat
 
                 # An event classed while its threshold changes may take either
                 # class; the bench takes the other from the beat field's top bits.
@@ -1894,21 +2025,416 @@
     return case
 
 
+def lane_beats(lane):
+    """Beats whose windows hold the lane's own centres 8j+3 and 8j+6."""
+    return [lane * C // 8 + k for k in range(C // 8)]
+
+
+def beat_cycles(beats, start):
+    cycles = []
+    cycle = start
+    for beat in beats:
+        cycle += beat.gap
+        cycles.append(cycle)
+        cycle += 1
+    return cycles
+
+
+def point_hits(image, row, lane, beats, value):
+    """Single-pixel hits of the lane in one row, at 8j+3 on even rows and 8j+6
+    on odd ones, so that hits in neighbouring rows never touch."""
+    for index, beat in enumerate(beats):
+        column = 8 * beat + (3 if row % 2 == 0 else 6)
+        assert m.lane_of_column(column) == lane
+        image[row][column] = value + index
+
+
+def case_lane_mask():
+    # Start with the class-three case, so that the bench keeps twelve runs.
+    case = case_class_three()
+    case.name = "lane_mask"
+    case.watchdog_us = 8000
+    rnd = case.random
+    lanes = list(range(m.LANES))
+    units = [1 + lane for lane in lanes]
+    masked = 1 << m.LANE_MASK_BIT
+
+    # hits in every lane, two of each lane's beats a row
+    def background(image, rows, skip=None):
+        for row in rows:
+            for lane in lanes:
+                if lane != skip:
+                    point_hits(image, row, lane, sorted(rnd.sample(lane_beats(lane), 2)), 200 + 40 * lane + 3 * row)
+
+    case.say("lane mask: every lane register after a core reset, every lane unmasked")
+    case.reset(CORE)
+    case.write(0, m.TILE_MATCH_ENABLE, 0)
+    case.read_all(units=units)
+    image = blank(16)
+    background(image, range(1, 15))
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.read_counters()
+
+    # Release 1.0 hosts that set bits 15:12 now mask the lane. From here on,
+    # the end-of-row words of rows without contention are held to the
+    # row-close bound, which a row that waits for a lost marker of a masked
+    # lane misses.
+    case.emit("row_close", ROW_CLOSE_CYCLES)
+    case.say("lane mask: PIXEL_THRESHOLD read back with the mask, bits 14:12 ignored")
+    values = [0xF014, 0x701E, masked, 0x0028]
+    case.program(pixel_thresholds=values)
+    case.read_all(units=units)
+    image = blank(24)
+    row = 2
+    for lane in lanes:
+        for k, ring in enumerate(([19, 20, 21, 29, 30, 31, 39, 40], [41, 18, 30, 20, 40, 31, 29, 21])):
+            add_hit(image, row, lane * C + 10 + 16 * k, 600 + 10 * lane + k, ring)
+        row += 3
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.mark_rows(start)
+    case.read_counters()
+    case.program(pixel_thresholds=[0xFFFF, 0x8FFF, 0x1000, 0x4ABC])
+    case.read_all(units=units)
+    case.program(pixel_thresholds=[0] * 4)
+    case.read_all(units=units)
+
+    # Halo pixels are pixel data: a masked lane's columns still shape its
+    # neighbours' sums and maxima.
+    for lane in lanes:
+        case.say("lane mask: lane %d masked, events next to it and at the quadrant edges" % lane)
+        case.program(pixel_thresholds=[masked if other == lane else 0 for other in lanes])
+        image = blank(60)
+        row = 2
+        for boundary in (C, 2 * C, 3 * C):
+            for centre in (boundary - 2, boundary - 1, boundary, boundary + 1):
+                add_hit(image, row, centre, 900, [100 + 30 * (k % 3) + 7 * (k // 3) + centre % 5 for k in range(8)])
+                row += 3
+            image[row][boundary - 1] = 600
+            image[row][boundary] = 650
+            row += 2
+            image[row][boundary - 1] = 700
+            image[row][boundary] = 450
+            row += 2
+        for column in (1, W - 2):
+            add_hit(image, row, column, 800, [50 + k for k in range(8)])
+            row += 3
+        assert row < len(image) - 1
+        start = len(case.tile.outputs)
+        case.pixels(frame_beats(image))
+        case.drain()
+        case.mark_rows(start)
+        case.read_counters()
+
+    # A dense row in a masked lane queues nothing, so nothing is dropped.
+    case.say("lane mask: a dense row in masked lane 2, counters unchanged")
+    case.program(pixel_thresholds=[0, 0, masked, 0])
+    image = blank(12)
+    background(image, range(1, 11), skip=2)
+    for k in range(C // 2):
+        image[6][2 * C + 1 + 2 * k] = 300 + k
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.mark_rows(start)
+    case.read_counters()
+
+    # Rows still close on the markers of masked lanes, so the other lanes'
+    # events keep their latency.
+    case.say("lane mask: lanes 1 and 3 masked, rows closed by their markers")
+    case.program(pixel_thresholds=[0, masked, 0, masked])
+    image = blank(2 * C + 4)
+    for row in range(2, len(image) - 2, 2):
+        lane = 0 if row % 4 == 2 else 2
+        column = lane * C + 1 + (row * 5) % (C - 2)
+        image[row][column] = 500 + row
+        background(image, [row + 1], skip=lane)
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.mark(start, latency=True)
+    case.mark_rows(start)
+    case.read_counters()
+    case.emit("figure_latency", 17)
+
+    case.say("lane mask: every lane masked, end-of-row words only")
+    case.program(pixel_thresholds=[masked] * 4)
+    image = blank(16)
+    background(image, range(1, 15))
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.mark_rows(start)
+    case.read_counters()
+
+    # The same-edge rule. Each block starts from a sync, so that the write
+    # loads at an edge that the case knows, and the first beat is placed
+    # so that the pair flags of the lane's first candidate load there. That
+    # edge also thresholds the beat three beats later, so every write raises
+    # the threshold from 0 to 60, and the row-3 pixels of 50 under each hit
+    # are kept up to that beat and cleared after it. A setting write hides
+    # row 2's sums, so the mask is cleared again within row 4, whose hits
+    # have the same row-3 pixels above them.
+    for lane in lanes:
+        first = lane_beats(lane)[0]
+        run = lane_beats(lane)
+        for clear in (True, False):
+            if clear:
+                case.say("lane mask: lane %d cleared at the edge of its first candidate's pair flags, threshold raised to 60" % lane)
+                case.program(pixel_thresholds=[masked if other == lane else 0 for other in lanes])
+                data = 60
+            else:
+                case.say("lane mask: lane %d set at the edge of its first candidate's pair flags, threshold raised to 60, cleared in row 4" % lane)
+                case.program(pixel_thresholds=[0] * 4)
+                data = masked | 60
+            image = blank(12)
+            for beat in run:
+                add_hit(image, 2, 8 * beat + 3, 900 + beat, [100] * 5 + [50] * 3)
+                if not clear:
+                    add_hit(image, 4, 8 * beat + 3, 950 + beat, [0] * 3 + [100] * 5)
+            background(image, [5, 8], skip=None)
+            background(image, [2], skip=lane)
+            beats = frame_beats(image)
+            case.sync()
+            edge = case.timed_write_at_beat(beats, 3 * B + first, lane, data)
+            if not clear:
+                cycles = beat_cycles(beats, case.now + 1)
+                case.timed_write(lane, 60, cycles[3 * B + run[-1]] + m.PAIR_FLAG_EDGE + 1, cycles[5 * B + first] + m.PAIR_FLAG_EDGE - 1)
+            start = len(case.tile.outputs)
+            case.pixels_timed(beats)
+            case.drain()
+            case.mark_rows(start)
+            case.read_counters()
+            case.read(1 + lane, m.LANE_PIXEL_THRESHOLD)
+
+            # The candidate at the write's edge keeps the old mask, the next one takes the new.
+            events = [output for output in case.tile.outputs[start:] if output.kind == "event" and m.lane_of_column(output.column) == lane]
+            sent = [output.column for output in events if output.row == 2]
+            assert sent == [8 * beat + 3 for beat in (run[1:] if clear else run[:1])], sent
+
+            # Row-3 pixels thresholded at the write's edge keep the old threshold.
+            row = 2 if clear else 4
+            sums = dict((output.column, m.record_fields(output.data)[3]) for output in events if output.row == row)
+            for beat in run[1:] if clear else run:
+                expected = (900 if clear else 950) + beat + 500 + (150 if beat <= first + 3 else 0)
+                assert sums[8 * beat + 3] == expected, (beat, sums, edge)
+
+    # Set and cleared in mid-row and between rows, in each lane in turn
+    for lane in lanes:
+        case.say("lane mask: lane %d set and cleared in mid-row and between rows" % lane)
+        case.program(pixel_thresholds=[0] * 4)
+        image = blank(16)
+        for row in range(1, 15):
+            point_hits(image, row, lane, lane_beats(lane), 400 + 8 * row)
+        background(image, range(1, 15), skip=lane)
+        beats = frame_beats(image)
+        case.sync()
+        cycles = beat_cycles(beats, case.now + 1)
+        first = lane_beats(lane)[0]
+
+        def pair_edge(row, k):
+            return cycles[(row + 1) * B + first + k] + m.PAIR_FLAG_EDGE
+
+        case.timed_write(lane, masked, pair_edge(3, 1), pair_edge(3, 4))
+        case.timed_write(lane, 0, pair_edge(6, 5) + 1, pair_edge(7, 0) - 1)
+        case.timed_write(lane, masked, pair_edge(9, 5) + 1, pair_edge(10, 0) - 1)
+        case.timed_write(lane, 0, pair_edge(12, 1), pair_edge(12, 4))
+        start = len(case.tile.outputs)
+        case.pixels_timed(beats)
+        case.drain()
+        case.mark_rows(start)
+        case.read_counters()
+
+        # Rows 3 and 12 are split, rows 4 to 6 and 10 to 11 are masked whole.
+        sent = {}
+        for output in case.tile.outputs[start:]:
+            if output.kind == "event" and m.lane_of_column(output.column) == lane:
+                sent[output.row] = sent.get(output.row, 0) + 1
+        counts = [sent.get(row, 0) for row in range(1, 15)]
+        assert 0 < counts[2] < 6 and 0 < counts[11] < 6, counts
+        assert counts[3:6] == [0] * 3 and counts[9:11] == [0] * 2 and counts[6:9] == [6] * 3, counts
+
+    # A burst of sixteen candidates is queued before the mask loads at the
+    # pair flags of its last beat, and all of it leaves and is counted.
+    case.say("lane mask: lane 1 masked behind a queued burst of sixteen candidates")
+    case.program(pixel_thresholds=[0] * 4)
+    image = blank(12)
+    beats_of_lane = lane_beats(1)
+    for beat in beats_of_lane[1:5]:
+        for offset in (-1, 1, 3, 5):
+            image[4][8 * beat + offset] = 300 + 8 * beat + offset
+    image[4][8 * beats_of_lane[5] + 3] = 360
+    background(image, [1, 7, 9], skip=1)
+    point_hits(image, 7, 1, beats_of_lane[:3], 380)
+    beats = frame_beats(image, deadline_stretch(8 * beats_of_lane[1] - 1, 16))
+    case.sync()
+    case.timed_write_at_beat(beats, 5 * B + beats_of_lane[4], 1, masked)
+    case.pixels_timed(beats)
+    case.drain()
+    case.read_counters()
+
+    # A core reset clears every mask. The masks are written again after the
+    # read-back, so that each node's handshake data still holds bit 15 when
+    # the reset comes.
+    case.say("lane mask: core reset with every lane masked")
+    case.program(pixel_thresholds=[masked | 10] * 4)
+    case.read_all(units=units)
+    case.program(pixel_thresholds=[masked | 10] * 4)
+    case.reset(CORE)
+    case.write(0, m.TILE_MATCH_ENABLE, 0)
+    case.read_all(units=units)
+    image = blank(16)
+    background(image, range(1, 15))
+    case.pixels(frame_beats(image))
+    case.drain()
+    case.read_counters()
+
+    # A masked candidate never reaches the repeat match, so it takes no
+    # history slot and rejects nothing in the next frame. Each pair of frames
+    # runs first unmasked and then masked, in the rows that it names.
+    case.say("lane mask: repeat rejection next to masked lane 1 and two lanes from masked lane 0")
+    case.reset(CORE)
+    neighbour = [(10, 2 * C - 1)]
+    neighbour_next = [(10, 2 * C)]
+    slots = [(16, 5), (16, 9), (16, 13), (16, 3 * C + 6)]
+    slots_next = [(16, 3 * C + 7)]
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(lone_hits(24, neighbour + slots)))
+    case.pixels(frame_beats(lone_hits(24, neighbour_next + slots_next)))
+    case.drain()
+    case.read_counters()
+    unmasked = [(output.row, output.column) for output in case.tile.outputs[start:] if output.kind == "event"]
+    assert unmasked == neighbour + slots + slots_next, unmasked
+
+    case.program(pixel_thresholds=[0, masked, 0, 0])
+    start = len(case.tile.outputs)
+    case.pixels(frame_beats(lone_hits(24, neighbour)))
+    case.pixels(frame_beats(lone_hits(24, neighbour_next)))
+    case.drain()
+    case.program(pixel_thresholds=[masked, 0, 0, 0])
+    case.pixels(frame_beats(lone_hits(24, slots)))
+    case.pixels(frame_beats(lone_hits(24, slots_next)))
+    case.drain()
+    case.mark_rows(start)
+    case.read_counters()
+    sent = [(output.row, output.column) for output in case.tile.outputs[start:] if output.kind == "event"]
+    assert sent == neighbour_next + slots[3:], sent
+
+    # Candidates of a masked lane take no merge cycles, so lane 3's
+    # candidates that a dense row of lane 2 (row 6) or lane 1 (row 12) would
+    # hold back past the list deadline are sent when that lane is masked.
+    # Rows that the model leaves loose are settled by the plan's merge timing.
+    case.write(0, m.TILE_MATCH_ENABLE, 0)
+    image = blank(20)
+    for k in range(16):
+        image[6][2 * C + 9 + 2 * k] = 300 + k
+        image[12][2 * C - 31 + 2 * k] = 300 + k
+    for k in range(4):
+        image[12][2 * C + 1 + 2 * k] = 400 + k
+    for k in range(12):
+        image[6][3 * C + 1 + 2 * k] = 500 + k
+        image[12][3 * C + 1 + 2 * k] = 500 + k
+    for masked_lane in (None, 2, 1):
+        if masked_lane is None:
+            case.say("lane mask: lane 3 behind dense rows of lanes 1 and 2, unmasked")
+        else:
+            case.say("lane mask: lane 3 behind dense rows of lanes 1 and 2, lane %d masked" % masked_lane)
+        case.program(pixel_thresholds=[masked if lane == masked_lane else 0 for lane in lanes])
+        start = len(case.tile.outputs)
+        case.pixels(frame_beats(image))
+        case.mark_rows(start)
+        loose = loose_rows(case, start)
+        passed = dict((row, merge_passed(case, start, row)) for row in (6, 12))
+        for row in set(passed) - loose:
+            assert passed[row] == len(row_events(case, start, row)), (masked_lane, row, passed[row])
+        settle_rows(case, start, dict((row, passed[row]) for row in loose))
+        case.drain()
+        case.read_counters()
+        for row in (6, 12):
+            lane_three = [output for output in row_events(case, start, row) if output.column >= 3 * C]
+            held = (row == 6 and masked_lane != 2) or (row == 12 and masked_lane != 1)
+            assert (len(lane_three) < 12) == held, (masked_lane, row, len(lane_three))
+
+    # A ring reset alone keeps the core registers, so the mask stays set.
+    case.say("lane mask: ring_rst_n alone in mid-frame with lane 2 masked")
+    case.program(pixel_thresholds=[10, 10, masked | 10, 10])
+    image = blank(30)
+    background(image, range(1, 29))
+    start = len(case.tile.outputs)
+    case.pixels_with_reset(frame_beats(image), 12 * B, RING)
+    case.drain()
+    case.mark_rows(start)
+    case.read_all(units=units)
+    case.read_counters()
+
+    # A masked lane still counts framing errors and overrun beats.
+    case.say("lane mask: framing errors and overrun beats in masked lane 3")
+    case.program(pixel_thresholds=[0, 0, 0, masked])
+    image = blank(12)
+    background(image, range(1, 11))
+    beats = []
+    for number, line in enumerate(image):
+        count = {4: B // 2, 7: B + 5}.get(number, B)
+        row = row_beats(line, count=count, start="frame" if number == 0 else "row")
+        if number == 5:
+            row[0].gap = B - B // 2
+        beats += row
+    start = len(case.tile.outputs)
+    case.pixels(beats)
+    case.drain()
+    case.mark_rows(start)
+    case.read_counters()
+    case.emit("figure_row_close")
+    return case
+
+
+def row_events(case, first_output, row):
+    return [output for output in case.tile.outputs[first_output:] if output.kind == "event" and output.row == row]
+
+
+def loose_rows(case, first_output):
+    return set(output.row for output in case.tile.outputs[first_output:] if output.kind == "event" and output.optional)
+
+
+def merge_passed(case, first_output, row):
+    """Candidates of a row, in column order, that reach the merge register
+    before the row's deadline by the plan's merge timing.
+
+    A candidate reaches it 12 cycles after its beat at the earliest, and one
+    a cycle, and the deadline's end-of-row word takes its cycle B - 1 cycles
+    after the start of the row after next."""
+    deadline = case.tile.rows[row + 2].start_cycle + B - 1
+    merge = None
+    passed = 0
+    for output in row_events(case, first_output, row):
+        merge = output.cycle + 12 if merge is None else max(output.cycle + 12, merge + 1)
+        passed += merge < deadline
+    return passed
+
+
 CASES_BY_NAME = {}
 for _function in (case_workload, case_latency, case_classes, case_repeat, case_drops, case_halo, case_framing, case_ring, case_resets, case_reset_sweep, case_random,
-                  case_class_three):
+                  case_class_three, case_lane_mask):
     CASES_BY_NAME[_function.__name__[len("case_"):]] = _function
 
 
 def generate(folder, names, frozen):
-    """Writes into folder/class_three each case that differs from the frozen design's case in frozen."""
+    """Writes into folder/lane_mask each case that differs from the case that
+    release 1.0 runs: the class-three folder's copy in frozen, else the frozen one."""
     for name in names:
         case = CASES_BY_NAME[name]()
+        released = os.path.join(frozen, RELEASED_FOLDER, name)
+        header = RELEASED_HEADER
+        if not os.path.isdir(released):
+            released = os.path.join(frozen, name)
+            header = HEADER
         with tempfile.TemporaryDirectory() as scratch:
-            case.write_files(scratch)
-            kept = os.path.isdir(os.path.join(frozen, name)) and not compare(os.path.join(frozen, name), scratch)
+            case.write_files(scratch, header)
+            kept = os.path.isdir(released) and not compare(released, scratch)
         if kept:
-            print(case.summary() + "  as frozen")
+            print(case.summary() + "  as released")
             continue
         case.write_files(os.path.join(folder, CHANGE_FOLDER, name), CHANGE_HEADER)
         print(case.summary() + "  in " + CHANGE_FOLDER)
@@ -1927,7 +2453,7 @@
 
 
 def main():
-    parser = argparse.ArgumentParser(description="Writes the class-three change's testbench cases under tests/cases/class_three.")
+    parser = argparse.ArgumentParser(description="Writes the lane mask's testbench cases under tests/cases/lane_mask.")
     parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
     parser.add_argument("--cases", default=CASES, help="the frozen design's cases folder (default %(default)s)")
     parser.add_argument("names", nargs="*", help="cases to write (all by default)")
@@ -1942,7 +2468,7 @@
         generate(cases, names, cases)
         return 0
 
-    # compare a fresh generation with the committed change cases
+    # compare a fresh generation with the committed lane-mask cases
     changed = os.path.join(cases, CHANGE_FOLDER)
     with tempfile.TemporaryDirectory() as folder:
         generate(folder, list(CASES_BY_NAME), cases)
@@ -1955,9 +2481,9 @@
     for difference in differences:
         print(difference)
     if differences:
-        print("%s differs from model/make_cases.py with the class-three patch" % changed)
+        print("%s differs from model/make_cases.py with the lane-mask patch" % changed)
         return 1
-    print("%s matches model/make_cases.py with the class-three patch" % changed)
+    print("%s matches model/make_cases.py with the lane-mask patch" % changed)
     return 0
 
 
