#!/usr/bin/env python3
# Mondego-EDT reference model

import os
import re
import sys

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "edt_pkg.sv")


def clog2(value):
    return max(0, (value - 1).bit_length())


def read_package(path=PACKAGE):
    """Evaluates the localparams of edt_pkg in the order they are declared."""
    with open(path) as f:
        text = re.sub(r"//.*", "", f.read())
    declaration = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    literal = re.compile(r"\d*'([hdb])([0-9a-fA-F_]+)")
    radix = {"h": 16, "d": 10, "b": 2}
    values = {}
    for name, expression in declaration.findall(text):
        expression = literal.sub(lambda match: str(int(match.group(2).replace("_", ""), radix[match.group(1)])), expression)
        expression = expression.replace("$clog2", "clog2").replace("/", "//")
        values[name] = eval(expression, {"__builtins__": {}, "clog2": clog2}, dict(values))
    return values


_package = read_package()

# sizes
LANE_COLUMNS = _package["LANE_COLUMNS"]
if LANE_COLUMNS % 8 or not 48 <= LANE_COLUMNS <= 80:
    raise ValueError("LANE_COLUMNS %d is outside 48 to 80 in steps of 8" % LANE_COLUMNS)
LANES = _package["LANES"]
QUADRANT_COLUMNS = _package["QUADRANT_COLUMNS"]
BEAT_PIXELS = _package["BEAT_PIXELS"]
BEATS_PER_ROW = _package["BEATS_PER_ROW"]
LOCAL_COLUMNS = _package["LOCAL_COLUMNS"]
MAX_ROWS = _package["MAX_ROWS"]
PIXEL_BITS = _package["PIXEL_BITS"]
GAIN_BITS = _package["GAIN_BITS"]
REGISTER_DATA_BITS = _package["REGISTER_DATA_BITS"]
PIXEL_MAX = (1 << PIXEL_BITS) - 1
SUM_SATURATION = (1 << _package["RECORD_SUM_BITS"]) - 1
HISTORY_SLOTS = _package["HISTORY_SLOTS"]
DEADLINE_CYCLES = _package["DEADLINE_CYCLES"]
RING_STAGES = LANES + 2
READ_HOLD_CYCLES = _package["READ_HOLD_CYCLES"]
RESET_RELEASE_CYCLES = _package["RESET_RELEASE_CYCLES"]
LANE_QUEUE_DEPTH = _package["LANE_QUEUE_DEPTH"]

# ring commands
COMMAND_IDLE = _package["COMMAND_IDLE"]
COMMAND_WRITE = _package["COMMAND_WRITE"]
COMMAND_READ = _package["COMMAND_READ"]
COMMAND_DONE = _package["COMMAND_DONE"]
MISSING_UNIT_REPLY = _package["MISSING_UNIT_REPLY"]

# lane registers
LANE_OFFSET_BASE = _package["LANE_OFFSET_BASE"]
LANE_GAIN_BASE = _package["LANE_GAIN_BASE"]
LANE_PIXEL_THRESHOLD = _package["LANE_PIXEL_THRESHOLD"]
LANE_CLASS2_THRESHOLD = _package["LANE_CLASS2_THRESHOLD"]
LANE_CANDIDATES_FOUND = _package["LANE_CANDIDATES_FOUND"]
LANE_CANDIDATES_DROPPED = _package["LANE_CANDIDATES_DROPPED"]
LANE_FRAMING_ERRORS = _package["LANE_FRAMING_ERRORS"]
LANE_OVERRUN_BEATS = _package["LANE_OVERRUN_BEATS"]

# tile registers
TILE_MATCH_ENABLE = _package["TILE_MATCH_ENABLE"]
TILE_EVENTS_SENT = _package["TILE_EVENTS_SENT"]
TILE_EVENTS_REJECTED = _package["TILE_EVENTS_REJECTED"]
TILE_EVENTS_DROPPED = _package["TILE_EVENTS_DROPPED"]
TILE_FRAMING_ERRORS = _package["TILE_FRAMING_ERRORS"]

# Drop prediction, counted at the east port: a start in cycle T closes the
# row before it for words that would leave in cycle T+B or later. A row
# whose ideal order leaves less than the margin, or whose lane burst is
# longer than the queue holds, is marked contended and checked loosely.
PREDICTED_LATENCY = 15
DEADLINE_EAST = DEADLINE_CYCLES + 2
DEADLINE_MARGIN = 3
LANE_BURST_LIMIT = LANE_QUEUE_DEPTH

# Cycles before a core reset within which outputs may be lost.
RESET_FLUSH_CYCLES = 48


def lane_registers():
    registers = {}
    for i in range(LOCAL_COLUMNS):
        registers[LANE_OFFSET_BASE + i] = ("OFFSET[%d]" % i, PIXEL_BITS, 0, True)
        registers[LANE_GAIN_BASE + i] = ("GAIN[%d]" % i, GAIN_BITS, 256, True)
    registers[LANE_PIXEL_THRESHOLD] = ("PIXEL_THRESHOLD", PIXEL_BITS, 0, True)
    registers[LANE_CLASS2_THRESHOLD] = ("CLASS2_THRESHOLD", REGISTER_DATA_BITS, 0xFFFF, True)
    registers[LANE_CANDIDATES_FOUND] = ("CANDIDATES_FOUND", REGISTER_DATA_BITS, 0, False)
    registers[LANE_CANDIDATES_DROPPED] = ("CANDIDATES_DROPPED", REGISTER_DATA_BITS, 0, False)
    registers[LANE_FRAMING_ERRORS] = ("FRAMING_ERRORS", REGISTER_DATA_BITS, 0, False)
    registers[LANE_OVERRUN_BEATS] = ("OVERRUN_BEATS", REGISTER_DATA_BITS, 0, False)
    return registers


def tile_registers():
    return {
        TILE_MATCH_ENABLE: ("MATCH_ENABLE", 1, 1, True),
        TILE_EVENTS_SENT: ("EVENTS_SENT", REGISTER_DATA_BITS, 0, False),
        TILE_EVENTS_REJECTED: ("EVENTS_REJECTED", REGISTER_DATA_BITS, 0, False),
        TILE_EVENTS_DROPPED: ("EVENTS_DROPPED", REGISTER_DATA_BITS, 0, False),
        TILE_FRAMING_ERRORS: ("FRAMING_ERRORS", REGISTER_DATA_BITS, 0, False),
    }


# name, width, reset value and writability of every used address, by unit
REGISTER_MAP = {0: tile_registers()}
for _lane in range(LANES):
    REGISTER_MAP[1 + _lane] = lane_registers()


def address_used(unit, address):
    return unit in REGISTER_MAP and address in REGISTER_MAP[unit]


def opens_handshake(unit, address, command):
    """Accesses served through the core handshake; the rest are served on their pass."""
    if not address_used(unit, address):
        return False
    writable = REGISTER_MAP[unit][address][3]
    return command == COMMAND_READ or writable


def first_pass(word, node_busy=False, core_in_reset=False, sample_held=False):
    """Outcome of a word's pass through the tile: 'served', 'unserved' or 'passes'.

    sample_held means the node holds the sample of this same read."""
    owner = ring_owner(word)
    if owner is None:
        return "passes"
    if owner == "exit":
        return "served"
    command, hops, unit, address, data = ring_fields(word)
    if not opens_handshake(unit, address, command):
        return "served"
    if core_in_reset:
        return "unserved"
    if command == COMMAND_READ:
        return "served" if sample_held else "unserved"
    return "unserved" if node_busy else "served"


def register_reset_value(unit, address):
    if not address_used(unit, address):
        return 0
    return REGISTER_MAP[unit][address][2]


# ring words
def ring_word(command, hops, unit, address, data):
    return ((command & 3) << 30) | ((hops & 3) << 28) | ((unit & 7) << 25) | ((address & 0x1FF) << 16) | (data & 0xFFFF)


def ring_fields(word):
    return ((word >> 30) & 3, (word >> 28) & 3, (word >> 25) & 7, (word >> 16) & 0x1FF, word & 0xFFFF)


def ring_pass(word):
    """Word as it leaves the tile when no stage serves it."""
    command, hops, unit, address, data = ring_fields(word)
    return ring_word(command, hops - 1, unit, address, data)


def ring_served(word, data=None):
    """Word as it leaves the tile when its node serves it."""
    command, hops, unit, address, old = ring_fields(word)
    return ring_word(COMMAND_DONE, hops - 1, unit, address, old if data is None else data)


def ring_owner(word):
    """Stage that serves the word: a unit 0 to 4, 'exit', or None."""
    command, hops, unit, address, data = ring_fields(word)
    if hops != 0 or command not in (COMMAND_WRITE, COMMAND_READ):
        return None
    if unit > LANES:
        return "exit"
    return unit


# correction and detection
def correct(raw, offset, gain, pixel_threshold):
    difference = raw - offset
    if difference <= 0:
        return 0
    value = min(PIXEL_MAX, (difference * gain) >> 8)
    if value < pixel_threshold:
        return 0
    return value


def is_local_maximum(window):
    """window[row][column] is the 3x3 neighbourhood, centre at [1][1]."""
    centre = window[1][1]
    if centre == 0:
        return False
    for column in range(3):
        if not centre > window[0][column]:
            return False
        if not centre >= window[2][column]:
            return False
    return centre > window[1][0] and centre >= window[1][2]


def charge_class(total, class2_threshold):
    return 2 if total > class2_threshold else 1


def event_record(klass, row, column, total):
    return (klass << 30) | (row << 22) | (column << 13) | min(total, SUM_SATURATION)


def end_of_row_word(row):
    return row << 22


def record_fields(record):
    return ((record >> 30) & 3, (record >> 22) & 0xFF, (record >> 13) & 0x1FF, record & 0x1FFF)


def lane_of_column(column):
    return column // LANE_COLUMNS


def local_index(lane, column):
    return column - (lane * LANE_COLUMNS - 1)


class Output:
    """One word expected at the east edge."""

    def __init__(self, kind, data, cycle, beat, row, column=None):
        self.kind = kind
        self.data = data
        self.cycle = cycle
        self.beat = beat
        self.row = row
        self.column = column
        self.optional = False
        self.latency = False

    def __repr__(self):
        if self.kind == "segment":
            return "segment"
        if self.kind == "end":
            return "end_of_row(%d)" % self.row
        return "event(class %d, row %d, column %d, sum %d)" % record_fields(self.data)


class Row:
    """A row as received by every lane in the current frame."""

    def __init__(self, number, start_cycle):
        self.number = number
        self.start_cycle = start_cycle
        self.beats = 0
        self.corrected = [[None] * LOCAL_COLUMNS for _ in range(LANES)]
        self.beat_cycle = []
        self.beat_index = []
        self.end_cycle = None
        self.next_start_cycle = None

    def reached(self, column):
        return self.beats > column // BEAT_PIXELS


class Tile:
    """The tile as seen at its ports and registers."""

    def __init__(self):
        self.registers = {unit: {} for unit in REGISTER_MAP}
        self.outputs = []
        self.reset_core(0, initial=True)

    # resets
    def reset_core(self, cycle, initial=False):
        if not initial:
            self.flush_open_row()
        for unit, registers in REGISTER_MAP.items():
            for address, (name, width, reset, writable) in registers.items():
                self.registers[unit][address] = reset
        self.last_start = None
        self.in_frame = False
        self.row = None
        self.rows = {}
        self.frame_count = 0
        self.history = {}
        self.last_end_row = None
        self.previous_history = None
        self.previous_last_end_row = None
        self.merge_free = 0
        self.lane_totals = [0] * LANES
        self.inexact = False
        self.dense = False
        if initial:
            return
        for output in self.outputs:
            if output.kind != "segment" and output.cycle >= cycle - RESET_FLUSH_CYCLES:
                output.optional = True
        self.outputs.append(Output("segment", 0, cycle, None, None))

    def flush_open_row(self):
        """Events completed inside a row that a reset cuts may or may not leave."""
        if not self.in_frame or self.row is None or self.row < 2:
            return
        below = self.rows[self.row]
        if below.end_cycle is not None:
            return
        candidates = self.find_candidates(self.rows[self.row - 2], self.rows[self.row - 1], below)
        for column, lane, record, beat_cycle, beat_index in candidates:
            output = Output("event", record, beat_cycle, beat_index, self.row - 1, column)
            output.optional = True
            self.outputs.append(output)

    # registers
    def write(self, unit, address, data):
        if not address_used(unit, address):
            return
        name, width, reset, writable = REGISTER_MAP[unit][address]
        if writable:
            self.registers[unit][address] = data & ((1 << width) - 1)

    def read(self, unit, address):
        if not address_used(unit, address):
            return 0
        return self.registers[unit][address]

    def count(self, unit, address, amount=1):
        self.registers[unit][address] = (self.registers[unit][address] + amount) & 0xFFFF

    def framing_error(self):
        self.count(0, TILE_FRAMING_ERRORS)
        for lane in range(LANES):
            self.count(1 + lane, LANE_FRAMING_ERRORS)

    # pixel stream
    def beat(self, cycle, index, row_start, frame_start, pixels):
        """A beat with pix_valid high at the west port in the given cycle."""
        if not (row_start or frame_start):
            if not self.in_frame:
                return
            row = self.rows[self.row]
            if row.end_cycle is not None:
                for lane in range(LANES):
                    self.count(1 + lane, LANE_OVERRUN_BEATS)
                return
            self.take_beat(row, cycle, index, pixels)
            if row.beats == BEATS_PER_ROW:
                self.end_row(row, cycle)
            return

        # A row start outside a frame is ignored and not counted.
        if not frame_start and not self.in_frame:
            return

        # the start ends the row being received
        cut = False
        if self.in_frame:
            row = self.rows[self.row]
            row.next_start_cycle = cycle
            if row.end_cycle is None:
                cut = True
                self.end_row(row, cycle)

        # frame starts are always accepted; row starts need spacing and a row left
        if frame_start:
            if cut:
                self.framing_error()
            self.begin_frame()
        else:
            spaced = cycle - self.last_start >= BEATS_PER_ROW
            if not spaced or self.row == MAX_ROWS - 1:
                self.framing_error()
                self.in_frame = False
                return
            if cut:
                self.framing_error()
            self.row += 1
        self.last_start = cycle

        # first beat of the new row
        row = Row(self.row, cycle)
        self.rows[self.row] = row
        self.take_beat(row, cycle, index, pixels)

    def begin_frame(self):
        if self.frame_count == 0:
            self.previous_history = None
            self.previous_last_end_row = None
        else:
            self.previous_history = self.history
            self.previous_last_end_row = self.last_end_row
        self.frame_count += 1
        self.history = {}
        self.last_end_row = None
        self.in_frame = True
        self.row = 0
        self.rows = {}

    def take_beat(self, row, cycle, index, pixels):
        beat = row.beats
        for lane in range(LANES):
            registers = self.registers[1 + lane]
            for k in range(BEAT_PIXELS):
                column = beat * BEAT_PIXELS + k
                local = local_index(lane, column)
                if 0 <= local < LOCAL_COLUMNS:
                    row.corrected[lane][local] = correct(
                        pixels[k],
                        registers[LANE_OFFSET_BASE + local],
                        registers[LANE_GAIN_BASE + local],
                        registers[LANE_PIXEL_THRESHOLD],
                    )
        row.beats += 1
        row.beat_cycle.append(cycle)
        row.beat_index.append(index)

    def end_row(self, row, cycle):
        """Row ends at the lanes: the row above it is complete."""
        row.end_cycle = cycle
        centre_number = row.number - 1
        if centre_number < 0:
            return
        above = self.rows.get(centre_number - 1)
        centre = self.rows[centre_number]
        candidates = []
        if above is not None:
            candidates = self.find_candidates(above, centre, row)
        self.close_row(centre, row, candidates, cycle)

    def find_candidates(self, above, centre, below):
        candidates = []
        for column in range(1, QUADRANT_COLUMNS - 1):
            if not (above.reached(column + 1) and centre.reached(column + 1) and below.reached(column + 1)):
                continue
            lane = lane_of_column(column)
            local = local_index(lane, column)
            window = [[source.corrected[lane][local + d] for d in (-1, 0, 1)] for source in (above, centre, below)]
            if not is_local_maximum(window):
                continue
            total = sum(sum(line) for line in window)
            threshold = self.registers[1 + lane][LANE_CLASS2_THRESHOLD]
            record = event_record(charge_class(total, threshold), centre.number, column, total)
            beat = (column + 1) // BEAT_PIXELS
            candidates.append((column, lane, record, below.beat_cycle[beat], below.beat_index[beat]))
        return candidates

    def close_row(self, centre, below, candidates, cycle):
        number = centre.number
        contended = self.predict_contention(number, candidates, below)

        # lane queues
        for column, lane, record, beat_cycle, beat_index in candidates:
            self.lane_totals[lane] += 1
            if not contended:
                self.count(1 + lane, LANE_CANDIDATES_FOUND)

        # repeat match and history
        matching = (
            self.registers[0][TILE_MATCH_ENABLE] == 1
            and self.previous_history is not None
            and self.previous_last_end_row is not None
        )
        kept = []
        # A contended row's events are optional, or for very dense rows any events of the row.
        if contended and self.dense:
            self.outputs.append(Output("any", end_of_row_word(number), cycle, None, number))
        for column, lane, record, beat_cycle, beat_index in candidates:
            if contended:
                if not self.dense:
                    output = Output("event", record, beat_cycle, beat_index, number, column)
                    output.optional = True
                    self.outputs.append(output)
                continue
            if len(kept) < HISTORY_SLOTS:
                kept.append(column)
            if matching and self.is_repeat(number, column):
                self.count(0, TILE_EVENTS_REJECTED)
                continue
            self.count(0, TILE_EVENTS_SENT)
            self.outputs.append(Output("event", record, beat_cycle, beat_index, number, column))
        if contended:
            self.inexact = True
        self.history[number] = None if contended else kept

        # end of row
        self.outputs.append(Output("end", end_of_row_word(number), cycle, None, number))
        self.last_end_row = number

    def is_repeat(self, number, column):
        for row in (number - 1, number, number + 1):
            if row < 0 or row > self.previous_last_end_row:
                continue
            kept = self.previous_history.get(row, [])
            if kept is None:
                raise ValueError("repeat match depends on contended row %d" % row)
            for other in kept:
                if abs(other - column) <= 1:
                    return True
        return False

    def predict_contention(self, number, candidates, below):
        """True when the row's drops cannot be predicted from the specification."""
        per_lane = [0] * LANES
        for column, lane, record, beat_cycle, beat_index in candidates:
            per_lane[lane] += 1
        if max(per_lane) > LANE_BURST_LIMIT:
            return True
        contended = False
        # The deadline counts from the start after row r+1's; a complete row is
        # taken to be followed by a start in the next cycle.
        if below.next_start_cycle is not None:
            deadline = below.next_start_cycle + DEADLINE_EAST
        else:
            deadline = below.end_cycle + 1 + DEADLINE_EAST
        for column, lane, record, beat_cycle, beat_index in candidates:
            emit = max(beat_cycle + PREDICTED_LATENCY, self.merge_free)
            self.merge_free = emit + 1
            if emit >= deadline - DEADLINE_MARGIN:
                contended = True
        # The list closes at its deadline, so a late row holds the merge no longer.
        self.merge_free = min(self.merge_free, deadline + 1)
        self.merge_free = max(self.merge_free, below.end_cycle + PREDICTED_LATENCY) + 1
        return contended

    # expected output
    def expected(self):
        return list(self.outputs)


# hand-worked checks
def self_test():
    def image_tile(image, offsets=None):
        tile = Tile()
        if offsets:
            for (unit, address), value in offsets.items():
                tile.write(unit, address, value)
        cycle = 100
        index = 0
        for number, line in enumerate(image):
            for beat in range(BEATS_PER_ROW):
                pixels = line[beat * 8:beat * 8 + 8]
                tile.beat(cycle, index, beat == 0 and number > 0, beat == 0 and number == 0, pixels)
                cycle += 1
                index += 1
        return tile

    def blank(rows):
        return [[0] * QUADRANT_COLUMNS for _ in range(rows)]

    def events(tile):
        return [record_fields(o.data) for o in tile.outputs if o.kind == "event"]

    def ends(tile):
        return [o.row for o in tile.outputs if o.kind == "end"]

    # single 3x3 blob
    image = blank(5)
    blob = [[10, 20, 10], [20, 100, 30], [10, 20, 10]]
    for dr in range(3):
        for dc in range(3):
            image[1 + dr][40 + dc] = blob[dr][dc]
    tile = image_tile(image)
    assert events(tile) == [(1, 2, 41, 230)], events(tile)
    assert ends(tile) == [0, 1, 2, 3]

    # equal neighbours give exactly one maximum, the upper left one
    image = blank(5)
    image[2][100] = image[2][101] = 50
    image[2][150] = image[3][150] = 60
    image[1][180] = image[2][179] = 70
    tile = image_tile(image)
    assert [(r, c) for k, r, c, s in events(tile)] == [(1, 180), (2, 100), (2, 150)], events(tile)

    # border rows and columns never give events
    image = blank(5)
    image[0][50] = 90
    image[4][60] = 90
    east = QUADRANT_COLUMNS - 1
    image[2][0] = 90
    image[2][east] = 90
    image[2][1] = 80
    image[3][east - 1] = 95
    tile = image_tile(image)
    assert events(tile) == [(1, 3, east - 1, 185)], events(tile)
    assert ends(tile) == [0, 1, 2, 3]

    # class at the threshold and one above, saturated sum
    image = blank(4)
    for dr in range(3):
        for dc in range(3):
            image[dr][10 + dc] = 4095 if (dr, dc) == (1, 1) else 4000
            image[dr][30 + dc] = 500 if (dr, dc) == (1, 1) else 100
    tile = Tile()
    tile.write(1, LANE_CLASS2_THRESHOLD, 1300)
    cycle = 0
    for number, line in enumerate(image):
        for beat in range(BEATS_PER_ROW):
            tile.beat(cycle, cycle, beat == 0, beat == 0 and number == 0, line[beat * 8:beat * 8 + 8])
            cycle += 1
    assert events(tile) == [(2, 1, 11, SUM_SATURATION), (1, 1, 31, 1300)], events(tile)

    # correction: offset, gain, clamp and pixel threshold
    assert correct(100, 100, 256, 0) == 0
    assert correct(101, 100, 256, 0) == 1
    assert correct(4095, 0, 1023, 0) == 4095
    assert correct(300, 100, 384, 0) == 300
    assert correct(300, 100, 384, 300) == 300
    assert correct(300, 100, 384, 301) == 0

    # framing: a frame start ends a row early, a close row start stops the frame
    def stream(tile, starts, cycle=0):
        """starts: (kind, beats, idle after) per row, kind 'frame' or 'row'."""
        index = 0
        for kind, beats, idle in starts:
            for beat in range(beats):
                tile.beat(cycle, index, kind == "row" and beat == 0, kind == "frame" and beat == 0, [0] * 8)
                cycle += 1
                index += 1
            cycle += idle
        return cycle

    row = BEATS_PER_ROW
    short = row * 5 // 8
    tile = Tile()
    stream(tile, [("frame", row, 0), ("row", short, row - short), ("row", row + 8, 0), ("row", 10, 0), ("frame", row, 0)])
    assert tile.read(0, TILE_FRAMING_ERRORS) == 2
    assert tile.read(1, LANE_OVERRUN_BEATS) == 8
    assert ends(tile) == [0, 1, 2]
    tile = Tile()
    stream(tile, [("frame", row, 0), ("row", row, 0), ("row", 2, 0), ("row", row, 0), ("row", row, 0)])
    assert tile.read(0, TILE_FRAMING_ERRORS) == 1 and ends(tile) == [0, 1] and not tile.in_frame
    tile = Tile()
    stream(tile, [("row", row, 0), ("frame", row, 0)] + [("row", row, 0)] * MAX_ROWS)
    assert tile.read(0, TILE_FRAMING_ERRORS) == 1 and ends(tile) == list(range(MAX_ROWS - 1))

    # repeat match: frames of 256, 256, 201 and 256 rows
    def frame(tile, rows, hits, cycle):
        image = blank(rows)
        for r, c in hits:
            image[r][c] = 500
        index = 0
        for number, line in enumerate(image):
            for beat in range(BEATS_PER_ROW):
                tile.beat(cycle, index, beat == 0 and number > 0, beat == 0 and number == 0, line[beat * 8:beat * 8 + 8])
                cycle += 1
                index += 1
        return cycle

    tile = Tile()
    cycle = frame(tile, MAX_ROWS, [(200, 100)], 0)
    cycle = frame(tile, MAX_ROWS, [], cycle)
    cycle = frame(tile, 201, [], cycle)
    frame(tile, MAX_ROWS, [(199, 101)], cycle)
    assert events(tile)[-1] == (1, 199, 101, 500) and tile.read(0, TILE_EVENTS_REJECTED) == 0
    tile = Tile()
    cycle = frame(tile, 24, [(5, 10), (5, 20), (5, 30), (5, 40)], 0)
    frame(tile, 24, [(6, 29), (4, 41), (5, 11)], cycle)
    assert [(r, c) for k, r, c, t in events(tile)][4:] == [(4, 41)] and tile.read(0, TILE_EVENTS_REJECTED) == 2

    # ring words and first passes
    assert first_pass(ring_word(COMMAND_READ, 0, 6, 0, 0)) == "served"
    assert first_pass(ring_word(COMMAND_WRITE, 0, 2, 0x1FF, 0), node_busy=True) == "served"
    assert first_pass(ring_word(COMMAND_WRITE, 0, 2, LANE_CANDIDATES_FOUND, 0), core_in_reset=True) == "served"
    assert first_pass(ring_word(COMMAND_READ, 0, 2, LANE_CANDIDATES_FOUND, 0)) == "unserved"
    assert first_pass(ring_word(COMMAND_WRITE, 0, 2, 5, 0), node_busy=True) == "unserved"
    assert first_pass(ring_word(COMMAND_WRITE, 1, 2, 5, 0)) == "passes"
    assert ring_pass(ring_word(COMMAND_READ, 0, 2, 5, 9)) == ring_word(COMMAND_READ, 3, 2, 5, 9)
    assert ring_served(ring_word(COMMAND_READ, 0, 2, 5, 9), 7) == ring_word(COMMAND_DONE, 3, 2, 5, 7)
    print("model self-test passed")


if __name__ == "__main__":
    if "--self-test" in sys.argv:
        self_test()
