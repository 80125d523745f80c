# Ponderosa-BLR reference model

import bisect
from dataclasses import dataclass, field

BANKS = 8
SLOTS = 16
APRON = 7
GRANT_OFFSET = 30
OUTPUT_OFFSET = 16
LATENCY = GRANT_OFFSET + OUTPUT_OFFSET
DROP_OFFSET = 4
IGNORE_AFTER_RESET = 4
MAX_WIDTH = 480
DEFAULT_LINES = 1080
DEFAULT_GAIN = 64
BLOCK_ID = 0x424C5201

GRAY_SKEW = (0, 1, 3, 2, 6, 7, 5, 4)
BANK_SKEW = (0, 2, 1, 3, 6, 4, 7, 5)
LINEAR_SKEW = (0, 1, 2, 3, 4, 5, 6, 7)

DIRECTIONS = ((16, 0), (15, 6), (11, 11), (6, 15), (0, 16), (-6, 15), (-11, 11), (-15, 6))
CONE_SLOPE = (256, 128, 85, 64, 51, 43, 37, 32)

# Tap tables for taps 1 .. TAPS-1 as (axis, coefficient, sign). Sign 0 marks the
# checkerboard tap, which takes + on even (x + y) and - on odd.
TAP_TABLES = {
    3: (("A", 16, 1), ("A", 16, -1), ("B", 16, 1), ("B", 16, -1),
        ("A", 32, 1), ("A", 32, -1), ("B", 32, 1), ("B", 32, -1)),
    4: (("A", 11, 1), ("A", 11, -1), ("B", 16, 1), ("B", 16, -1),
        ("A", 21, 1), ("A", 21, -1), ("B", 32, 1), ("B", 32, -1),
        ("A", 32, 1), ("A", 32, -1), ("A", 16, 0)),
    5: (("A", 8, 1), ("A", 8, -1), ("B", 11, 1), ("B", 11, -1),
        ("A", 16, 1), ("A", 16, -1), ("B", 21, 1), ("B", 21, -1),
        ("A", 24, 1), ("A", 24, -1), ("B", 32, 1), ("B", 32, -1),
        ("A", 32, 1), ("A", 32, -1)),
}

# register map
REG_ID = 0x00
REG_WIDTH = 0x01
REG_LINES = 0x02
REG_EDGES = 0x03
REG_GAIN = 0x04
REG_DROPS = 0x05
REG_STATUS = 0x06
REG_FRAME_DROPS = 0x07

STATUS_CADENCE = 0x01
STATUS_LINE_LENGTH = 0x02
STATUS_SHORT_FRAME = 0x04
STATUS_LONG_FRAME = 0x08
STATUS_LINE_PERIOD = 0x10

DROPS_MAX = 0xFFFFFFFF
FRAME_COUNT_MASK = 0xFFFFFF
FRAME_NUMBER_MASK = 0xFF

# The testbench raises a request at the first falling reg_clk edge after its
# record's cycle, and the block performs the access 4 clk cycles after the even
# cycle at or before the record's cycle, at a clk period of 10 ns.
READ_DELAY = 4

# testbench clocks
# clk falls at whole periods from time 0, the fall of cycle c at (c + 64) periods,
# and reg_clk rises 3.3 ns in. Times are in ps.
BENCH_FIRST_CYCLE = -64
REG_CLK_PERIOD_PS = 20000
REG_CLK_START_PS = 3300
DEFAULT_CLK_PERIOD_NS = 10.0
clk_period_ps = 10000


def set_clk_period(period_ns):
    global clk_period_ps
    clk_period_ps = round(period_ns * 1000)


# Pixel words

def pack_pixel(y=0, cb=0, cr=0, key=0, depth=0, vx=0, vy=0, coc=0):
    word = (y & 0x3FF) | (cb & 0x3FF) << 10 | (cr & 0x3FF) << 20 | (key & 0x3FF) << 30
    word |= (depth & 0x3FF) << 40 | (vx & 0x1F) << 50 | (vy & 0x1F) << 55 | (coc & 0xF) << 60
    return word


def signed5(value):
    return value - 32 if value & 0x10 else value


def pixel_fields(word):
    depth = (word >> 40) & 0x3FF
    vx = signed5((word >> 50) & 0x1F)
    vy = signed5((word >> 55) & 0x1F)
    coc = (word >> 60) & 0xF
    return depth, vx, vy, coc


def pixel_colours(word):
    return tuple((word >> shift) & 0x3FF for shift in (0, 10, 20, 30))


# Kernel

def direction_bin(vx, vy):
    ax = abs(vx)
    ay = abs(vy)
    if 5 * ay <= ax:
        base = 0
    elif 3 * ay <= 2 * ax:
        base = 1
    elif 2 * ay <= 3 * ax:
        base = 2
    elif ay <= 5 * ax:
        base = 3
    else:
        base = 4
    if base in (1, 2, 3) and (vx < 0) != (vy < 0):
        return 8 - base
    return base


def semi_axes(vx, vy, coc):
    bin_index = direction_bin(vx, vy)
    ux, uy = DIRECTIONS[bin_index]
    px, py = DIRECTIONS[(bin_index + 4) % 8]
    proj = abs(ux * vx + uy * vy)
    h = (proj + 16) >> 5
    a = min(7, max(h, coc))
    b = min(7, coc)
    return bin_index, a, b, (a * ux, a * uy), (b * px, b * py)


def scale_component(value, coef):
    magnitude = (coef * abs(value) + 256) >> 9
    return -magnitude if value < 0 else magnitude


def tap_offset(vector, coef, sign):
    return sign * scale_component(vector[0], coef), sign * scale_component(vector[1], coef)


def tap_sign(sign, x, y):
    if sign != 0:
        return sign
    return 1 if (x + y) % 2 == 0 else -1


def kernel_offsets(vx, vy, coc, lanes, x=0, y=0):
    _, _, _, vector_a, vector_b = semi_axes(vx, vy, coc)
    offsets = []
    for axis, coef, sign in TAP_TABLES[lanes]:
        vector = vector_a if axis == "A" else vector_b
        offsets.append(tap_offset(vector, coef, tap_sign(sign, x, y)))
    return offsets


# Tap tests

TAP_FETCH = "fetch"
TAP_DUPLICATE = "duplicate"
TAP_OUT_OF_FRAME = "out_of_frame"
TAP_OUT_OF_PICTURE = "out_of_picture"


def classify_taps(offsets, x, y, width, lines, edges):
    seen = {(0, 0)}
    classes = []
    for dx, dy in offsets:
        line = y + dy
        column = x + APRON + dx
        if (dx, dy) in seen:
            classes.append(TAP_DUPLICATE)
        elif line < 0 or line > lines - 1:
            classes.append(TAP_OUT_OF_FRAME)
        elif (edges & 1 and column < APRON) or (edges & 2 and column > width + APRON - 1):
            classes.append(TAP_OUT_OF_PICTURE)
        else:
            classes.append(TAP_FETCH)
        seen.add((dx, dy))
    return classes


# Bank map

def bank_of(slot, column, skew):
    return (column + skew[slot % 8]) % BANKS


def address_of(slot, column):
    return slot * 64 + (column >> 3)


# Grant rule

RULE_MOST_LOADED = "most_loaded"
RULE_TAP_ORDER = "tap_order"


def grant_capacity(k, lanes):
    return lanes - 1 if k == 0 else lanes


def grant_cycle_most_loaded(pending, free_banks, capacity):
    count = {}
    first = {}
    for tap, bank in pending:
        count[bank] = count.get(bank, 0) + 1
        if bank not in first or tap < first[bank]:
            first[bank] = tap
    eligible = [bank for bank in count if bank in free_banks]
    eligible.sort(key=lambda bank: (-count[bank], first[bank]))
    return sorted(first[bank] for bank in eligible[:capacity])


def grant_cycle_tap_order(pending, free_banks, capacity):
    taken = set()
    granted = []
    for tap, bank in sorted(pending):
        if len(granted) == capacity:
            break
        if bank in free_banks and bank not in taken:
            taken.add(bank)
            granted.append(tap)
    return granted


def grant_slot(pending, busy_banks, lanes, rule=RULE_MOST_LOADED):
    """pending: list of (tap, bank); busy_banks[k]: banks taken in macro cycle of grant k.
    Returns grants as (k, tap, bank, lane) and the dropped taps."""
    bank_of_tap = dict(pending)
    waiting = list(pending)
    grants = []
    for k in range(3):
        free_banks = set(range(BANKS)) - set(busy_banks[k])
        capacity = grant_capacity(k, lanes)
        if rule == RULE_MOST_LOADED:
            granted = grant_cycle_most_loaded(waiting, free_banks, capacity)
        else:
            granted = grant_cycle_tap_order(waiting, free_banks, capacity)
        first_lane = 1 if k == 0 else 0
        for lane, tap in enumerate(sorted(granted), start=first_lane):
            grants.append((k, tap, bank_of_tap[tap], lane))
        waiting = [(tap, bank) for tap, bank in waiting if tap not in granted]
    dropped = sorted(tap for tap, _ in waiting)
    return grants, dropped


# Fixed-width Booth product

def booth_digits(b, nb):
    digits_count = (nb + 2) // 2
    bits = [(b >> i) & 1 for i in range(2 * digits_count)]
    digits = []
    for j in range(digits_count):
        below = bits[2 * j - 1] if j > 0 else 0
        digits.append(-2 * bits[2 * j + 1] + bits[2 * j] + below)
    return digits


def booth(a, b, na, nb, drop):
    low_mask = (1 << drop) - 1
    kept = 0
    sigma = 0
    for j, digit in enumerate(booth_digits(b, nb)):
        magnitude = abs(digit) * a
        negative = digit < 0
        row = (-magnitude - 1 if negative else magnitude) << (2 * j)
        kept += row & ~low_mask
        if negative and 2 * j >= drop:
            kept += 1 << (2 * j)
        if digit != 0 and 2 * j < drop:
            sigma += 1
    compensation = (sigma + 1) >> 1
    return max(0, kept + (compensation << drop)) >> drop


# Weights

def word_extent(vx, vy, coc):
    return min(7, max(coc, (max(abs(vx), abs(vy)) + 1) >> 1))


def cone(distance, extent):
    return max(0, 256 - distance * CONE_SLOPE[extent])


def tap_weight(tap_word, centre_word, distance, gain):
    if distance == 0:
        return 256
    tap_depth, tap_vx, tap_vy, tap_coc = pixel_fields(tap_word)
    centre_depth, centre_vx, centre_vy, centre_coc = pixel_fields(centre_word)
    dz = tap_depth - centre_depth
    t = min(256, booth(abs(dz), gain, 10, 8, 4))
    fg = t if dz < 0 else 0
    bg = t if dz > 0 else 0
    mid = 256 - fg - bg
    cone_tap = cone(distance, word_extent(tap_vx, tap_vy, tap_coc))
    cone_centre = cone(distance, word_extent(centre_vx, centre_vy, centre_coc))
    cone_min = min(cone_tap, cone_centre)
    total = booth(fg, cone_tap, 9, 9, 8) + booth(bg, cone_centre, 9, 9, 8) + booth(mid, cone_min, 9, 9, 8)
    return min(256, total)


def accumulate(weighted_words):
    sums = [0, 0, 0, 0]
    total = 0
    for weight, word in weighted_words:
        total += weight
        for i, value in enumerate(pixel_colours(word)):
            sums[i] += weight * value
    return total, sums


# Stimulus records

KIND_BEAT = 0
KIND_WRITE = 1
KIND_CHECK = 2
KIND_RESET = 3

RESET_CLK = 0
RESET_REG = 1


@dataclass
class Record:
    cycle: int
    kind: int
    tuser: int = 0
    tlast: int = 0
    addr: int = 0
    data: int = 0
    is_end: bool = False
    reset_which: int = 0
    reset_length: int = 0
    frame_read: bool = False
    hold: int = 0


def beat(cycle, word, tuser=0, tlast=0):
    return Record(cycle, KIND_BEAT, tuser, tlast, 0, word)


def reg_write(cycle, addr, value):
    return Record(cycle, KIND_WRITE, addr=addr, data=value & 0xFFFFFFFF)


def checkpoint(cycle, is_end=False):
    return Record(cycle, KIND_CHECK, data=1 if is_end else 0, is_end=is_end)


def frame_read(cycle, hold=0):
    return Record(cycle, KIND_CHECK, data=(hold << 16) | 2, frame_read=True, hold=hold)


# The request rises at the first falling reg_clk edge after the record's cycle and
# starts at the next rising edge. The first clk edge after that loads the request
# synchronizer, the second its output, and the third ends the access cycle.
def access_cycle(cycle):
    period = clk_period_ps
    record_time = (cycle - BENCH_FIRST_CYCLE) * period
    fall = REG_CLK_START_PS + REG_CLK_PERIOD_PS // 2
    raise_time = fall + ((record_time - fall) // REG_CLK_PERIOD_PS + 1) * REG_CLK_PERIOD_PS
    start_time = raise_time + REG_CLK_PERIOD_PS // 2
    first_edge = (start_time - period // 2) // period + 1
    return first_edge + 2 + BENCH_FIRST_CYCLE


# record cycles whose access the block performs in the given cycle
def record_cycles_for(access):
    return [cycle for cycle in range(access - 16, access + 1) if access_cycle(cycle) == access]


def reachable(access):
    return bool(record_cycles_for(access))


def reset(cycle, which, length):
    return Record(cycle, KIND_RESET, data=(length << 16) | which, reset_which=which, reset_length=length)


def stim_lines(records):
    lines = []
    previous = 0
    for record in sorted(records, key=lambda r: r.cycle):
        gap = record.cycle - previous
        if not 0 <= gap < 1 << 16:
            raise ValueError(f"record gap {gap} at cycle {record.cycle} does not fit 16 bits")
        value = record.kind << 94 | record.tuser << 93 | record.tlast << 92 | gap << 76
        value |= (record.addr & 0x3F) << 64 | record.data & ((1 << 64) - 1)
        lines.append(f"{value:024x}")
        previous = record.cycle
    return lines


def parse_stim_lines(lines):
    records = []
    cycle = 0
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        kind = value >> 94
        cycle += (value >> 76) & 0xFFFF
        data = value & ((1 << 64) - 1)
        record = Record(cycle, kind, (value >> 93) & 1, (value >> 92) & 1, (value >> 64) & 0x3F, data)
        if kind == KIND_CHECK:
            record.is_end = bool(data & 1)
            record.frame_read = bool(data & 2)
            record.hold = (data >> 16) & 0xFFFF
        if kind == KIND_RESET:
            record.reset_which = data & 1
            record.reset_length = (data >> 16) & 0xFFFF
        records.append(record)
    return records


# Model state

@dataclass
class Settings:
    width: int = MAX_WIDTH
    lines: int = DEFAULT_LINES
    edges: int = 0
    gain: int = DEFAULT_GAIN


def write_setting(settings, addr, value):
    if addr == REG_WIDTH:
        settings.width = min(MAX_WIDTH, max(16, value & 0x1FF))
    elif addr == REG_LINES:
        settings.lines = max(8, value & 0x7FF)
    elif addr == REG_EDGES:
        settings.edges = value & 0x3
    elif addr == REG_GAIN:
        settings.gain = value & 0xFF


@dataclass
class Frame:
    index: int
    epoch: int
    sof_cycle: int
    settings: Settings
    line_start: dict = field(default_factory=dict)
    line_slot: dict = field(default_factory=dict)

    @property
    def stored(self):
        return len(self.line_start)


@dataclass
class MemoryWrite:
    cycle: int
    bank: int
    addr: int
    frame: int
    line: int
    column: int
    word: int


@dataclass
class OutputLine:
    frame: Frame
    y: int
    start: int
    settings: Settings = None
    count: int = 0


@dataclass
class TapTrace:
    tap: int
    dx: int
    dy: int
    kind: str
    line: int = 0
    column: int = 0
    slot: int = 0
    bank: int = 0
    addr: int = 0
    grant_k: int = -1
    lane: int = -1
    dropped: bool = False
    stale: bool = False
    word: int = 0
    weight: int = 0


@dataclass
class PixelTrace:
    frame: int
    y: int
    x: int
    start: int
    output_cycle: int
    slot: int
    centre_cycle: int = 0
    centre_bank: int = 0
    centre_addr: int = 0
    centre_word: int = 0
    centre_stale: bool = False
    direction: int = 0
    semi_a: int = 0
    semi_b: int = 0
    taps: list = field(default_factory=list)
    busy: list = field(default_factory=list)
    drops: int = 0
    weight_sum: int = 0
    sums: list = field(default_factory=list)
    dont_care: bool = False
    tuser: int = 0
    tlast: int = 0
    killed: bool = False
    settings: Settings = None


@dataclass
class Result:
    pixels: list
    summary: list
    drop_events: list
    status_events: list
    sof_cycles: list
    write_cycles: dict
    frames: list
    lines: list
    unpredictable: list
    frame_loads: list


# Input stage

class InputStage:
    def __init__(self, skew):
        self.skew = skew
        self.live = Settings()
        self.frames = []
        self.writes = []
        self.status_events = []
        self.sof_cycles = []
        self.reset_cycles = []
        self.register_writes = []
        self.epoch = 0
        self.clear_state()

    def clear_state(self):
        self.ignore_until = 0
        self.last_accepted = None
        self.frame = None
        self.line_open = False
        self.discarding = False
        self.column = 0
        self.line_index = 0
        self.next_slot = 0

    def set_status(self, cycle, bits):
        self.status_events.append((cycle, bits))

    def apply_reset(self, record):
        if record.reset_which != RESET_CLK:
            return
        cycle = record.cycle
        self.reset_cycles.append(cycle)
        self.writes = [w for w in self.writes if w.cycle < cycle]
        self.epoch += 1
        self.live = Settings()
        self.clear_state()
        self.ignore_until = cycle + record.reset_length + IGNORE_AFTER_RESET

    def in_reset(self, cycle):
        return cycle < self.ignore_until - IGNORE_AFTER_RESET and self.reset_cycles and cycle >= self.reset_cycles[-1]

    def apply_write(self, record):
        if self.in_reset(record.cycle):
            return
        self.register_writes.append(record)
        write_setting(self.live, record.addr, record.data)

    def start_frame(self, cycle):
        if self.frame is not None:
            if self.line_open:
                self.set_status(cycle, STATUS_LINE_LENGTH)
            if self.frame.stored < self.frame.settings.lines:
                self.set_status(cycle, STATUS_SHORT_FRAME)
        settings = Settings(**vars(self.live))
        self.frame = Frame(len(self.frames), self.epoch, cycle, settings)
        self.frames.append(self.frame)
        self.sof_cycles.append(cycle)
        self.discarding = False
        self.line_index = 0
        self.start_stored_line(cycle)

    def start_stored_line(self, cycle):
        frame = self.frame
        n = self.line_index
        if n >= 1 and cycle - frame.line_start[n - 1] < 3 * frame.settings.width:
            self.set_status(cycle, STATUS_LINE_PERIOD)
        frame.line_start[n] = cycle
        frame.line_slot[n] = self.next_slot
        self.next_slot = (self.next_slot + 1) % SLOTS
        self.column = 0
        self.line_open = True

    def start_next_line(self, cycle):
        self.line_index += 1
        if self.line_index >= self.frame.settings.lines:
            self.set_status(cycle, STATUS_LONG_FRAME)
            self.discarding = True
            return False
        self.start_stored_line(cycle)
        return True

    def store_beat(self, record):
        frame = self.frame
        width = frame.settings.width
        if self.column <= width + 13:
            slot = frame.line_slot[self.line_index]
            write_cycle = record.cycle + 2
            self.writes.append(MemoryWrite(write_cycle, bank_of(slot, self.column, self.skew),
                                           address_of(slot, self.column), frame.index,
                                           self.line_index, self.column, record.data))
        if self.column == width + 14:
            self.set_status(record.cycle, STATUS_LINE_LENGTH)
        if record.tlast:
            if self.column != width + 13:
                self.set_status(record.cycle, STATUS_LINE_LENGTH)
            self.line_open = False

    def accept_beat(self, record):
        cycle = record.cycle
        if cycle < self.ignore_until:
            return
        if self.last_accepted is not None and cycle == self.last_accepted + 1:
            self.set_status(cycle, STATUS_CADENCE)
            return
        previous = self.last_accepted
        self.last_accepted = cycle
        if record.tuser:
            self.start_frame(cycle)
            self.store_beat(record)
            return
        if self.frame is None or self.discarding:
            return
        if not self.line_open:
            if self.start_next_line(cycle):
                self.store_beat(record)
            return
        self.column += 1
        if cycle - previous > 2:
            self.set_status(cycle, STATUS_CADENCE)
        self.store_beat(record)

    def run(self, records):
        for record in sorted(records, key=lambda r: r.cycle):
            if record.kind == KIND_RESET:
                self.apply_reset(record)
            elif record.kind == KIND_WRITE:
                self.apply_write(record)
            elif record.kind == KIND_BEAT:
                self.accept_beat(record)


# Line timer

def frame_kill_cycle(frame, reset_cycles):
    for cycle in reset_cycles:
        if cycle > frame.sof_cycle:
            return cycle
    return None


# starts of the stored lines of every frame, by reset epoch and line index
def stored_line_starts(frames):
    starts = {}
    for frame in frames:
        for n, start in frame.line_start.items():
            starts.setdefault((frame.epoch, n), []).append(start)
    for cycles in starts.values():
        cycles.sort()
    return starts


# The last seven lines replay the frame's last seven-line span, but line y starts no later than
# on the first stored line of index y + 7 - H that starts after line H - 1. That line comes
# seven line periods after line y, as the anchor line of any other output line does.
def output_line_starts(frame, stored):
    lines = []
    height = frame.settings.lines
    for n, start in sorted(frame.line_start.items()):
        if n >= APRON:
            lines.append(OutputLine(frame, n - APRON, start + GRANT_OFFSET))
    if height - 1 in frame.line_start:
        last = frame.line_start[height - 1]
        span = last - frame.line_start[height - 8]
        for y in range(height - 7, height):
            anchor = frame.line_start[y] + span
            later = stored.get((frame.epoch, y + APRON - height), [])
            index = bisect.bisect_right(later, last)
            if index < len(later):
                anchor = min(anchor, later[index])
            lines.append(OutputLine(frame, y, anchor + GRANT_OFFSET))
    return lines


# The start of input line H - 1 arms the frame's close, and pixel 0 of the first output line
# launched after it takes the arm. Such a line is anchored 21 cycles before that start or
# later, so its pixel 0 counts its drops 13 cycles after the start or later.
CLOSE_ARM_DELAY = GRANT_OFFSET + DROP_OFFSET - 21


def close_arm_cycles(frames, reset_cycles):
    cycles = []
    for frame in frames:
        last = frame.settings.lines - 1
        if last not in frame.line_start:
            continue
        cycle = frame.line_start[last] + CLOSE_ARM_DELAY
        kill = frame_kill_cycle(frame, reset_cycles)
        if kill is None or cycle < kill:
            cycles.append(cycle)
    return cycles


def schedule_lines(frames, reset_cycles):
    lines = []
    stored = stored_line_starts(frames)
    for frame in frames:
        kill = frame_kill_cycle(frame, reset_cycles)
        for line in output_line_starts(frame, stored):
            if kill is None or line.start - 6 < kill:
                lines.append(line)
    lines.sort(key=lambda line: line.start)

    # load output-side copies
    copy = Settings()
    copy_epoch = 0
    for line in lines:
        if line.frame.epoch != copy_epoch:
            copy = Settings()
            copy_epoch = line.frame.epoch
        if line.y == 0:
            copy = line.frame.settings
        line.settings = copy
        line.count = copy.width

    # truncate by early starts
    status_events = []
    for earlier, later in zip(lines, lines[1:]):
        last_allowed = (later.start - 3 - earlier.start) // 3 + 1
        if last_allowed < earlier.count:
            earlier.count = max(0, last_allowed)
            status_events.append((later.start, STATUS_LINE_PERIOD))
    return lines, status_events


# Block model

class BlockModel:
    def __init__(self, lanes=4, skew=BANK_SKEW, rule=RULE_MOST_LOADED):
        self.lanes = lanes
        self.skew = tuple(skew)
        self.rule = rule

    def run(self, records):
        stage = InputStage(self.skew)
        stage.run(records)
        self.stage = stage
        lines, timer_status = schedule_lines(stage.frames, stage.reset_cycles)
        self.build_memory(stage.writes)
        pixels = self.schedule_pixels(lines, stage.reset_cycles)
        self.place_centre_fetches(pixels)
        unpredictable = []
        for pixel in pixels:
            self.process_pixel(pixel)
            if pixel.centre_word is None and not pixel.killed:
                unpredictable.append(pixel)
        outputs = [p for p in pixels if not p.killed]
        outputs.sort(key=lambda p: p.output_cycle)
        drop_events = [(p.start + DROP_OFFSET, p.drops) for p in outputs if p.drops]
        status_events = sorted(stage.status_events + timer_status)
        summary = self.register_timeline(records, stage, outputs, status_events)
        write_cycles = {w.cycle: w.bank for w in stage.writes}
        return Result(outputs, summary, drop_events, status_events, stage.sof_cycles,
                      write_cycles, stage.frames, lines, unpredictable, self.registers.loads)

    # memory words
    def build_memory(self, writes):
        self.memory = {}
        self.writer_bank = {}
        for write in writes:
            self.memory.setdefault((write.bank, write.addr), []).append(write)
            self.writer_bank[write.cycle] = write.bank
        for history in self.memory.values():
            history.sort(key=lambda w: w.cycle)
        self.memory_cycles = {key: [w.cycle for w in history] for key, history in self.memory.items()}

    def read_word(self, bank, addr, macro_cycle):
        history = self.memory.get((bank, addr))
        if not history:
            return None
        index = bisect.bisect_right(self.memory_cycles[(bank, addr)], macro_cycle - 1) - 1
        return history[index] if index >= 0 else None

    # output pixels
    def schedule_pixels(self, lines, reset_cycles):
        pixels = []
        for line in lines:
            kill = frame_kill_cycle(line.frame, reset_cycles)
            for x in range(line.count):
                start = line.start + 3 * x
                if kill is not None and start - 6 >= kill:
                    break
                pixel = PixelTrace(line.frame.index, line.y, x, start, start + OUTPUT_OFFSET,
                                   line.frame.line_slot[line.y])
                pixel.killed = kill is not None and pixel.output_cycle >= kill
                pixel.settings = line.settings
                pixel.tuser = int(x == 0 and line.y == 0)
                pixel.tlast = int(x == line.settings.width - 1)
                pixels.append(pixel)
        return pixels

    def place_centre_fetches(self, pixels):
        self.centre_bank = {}
        for pixel in pixels:
            column = pixel.x + APRON
            bank = bank_of(pixel.slot, column, self.skew)
            cycle = pixel.start - 5
            if self.writer_bank.get(cycle) == bank:
                cycle += 1
            pixel.centre_cycle = cycle
            pixel.centre_bank = bank
            pixel.centre_addr = address_of(pixel.slot, column)
            self.centre_bank.setdefault(cycle, []).append(bank)

    def busy_banks(self, macro_cycle):
        busy = list(self.centre_bank.get(macro_cycle, []))
        if macro_cycle in self.writer_bank:
            busy.append(self.writer_bank[macro_cycle])
        return busy

    def expected_word(self, pixel, line, column, bank, addr, macro_cycle):
        write = self.read_word(bank, addr, macro_cycle)
        if write is None:
            return None, True
        stale = (write.frame, write.line, write.column) != (pixel.frame, line, column)
        return write.word, stale

    def process_pixel(self, pixel):
        if not self.read_centre(pixel):
            return
        pending = self.build_taps(pixel)
        self.grant_taps(pixel, pending)
        self.weigh_taps(pixel)

    def read_centre(self, pixel):
        word, stale = self.expected_word(pixel, pixel.y, pixel.x + APRON, pixel.centre_bank,
                                         pixel.centre_addr, pixel.centre_cycle)
        pixel.centre_word = word
        pixel.centre_stale = stale
        if word is None:
            pixel.dont_care = True
            return False
        return True

    def build_taps(self, pixel):
        settings = pixel.settings
        _, vx, vy, coc = pixel_fields(pixel.centre_word)
        pixel.direction, pixel.semi_a, pixel.semi_b, _, _ = semi_axes(vx, vy, coc)
        offsets = kernel_offsets(vx, vy, coc, self.lanes, pixel.x, pixel.y)
        classes = classify_taps(offsets, pixel.x, pixel.y, settings.width, settings.lines, settings.edges)
        pending = []
        for tap, ((dx, dy), kind) in enumerate(zip(offsets, classes), start=1):
            trace = TapTrace(tap, dx, dy, kind)
            trace.line = pixel.y + dy
            trace.column = pixel.x + APRON + dx
            trace.slot = (pixel.slot + dy) % SLOTS
            trace.bank = bank_of(trace.slot, trace.column, self.skew)
            trace.addr = address_of(trace.slot, trace.column)
            pixel.taps.append(trace)
            if kind == TAP_FETCH:
                pending.append((tap, trace.bank))
        return pending

    def grant_taps(self, pixel, pending):
        pixel.busy = [self.busy_banks(pixel.start + k + 1) for k in range(3)]
        grants, dropped = grant_slot(pending, pixel.busy, self.lanes, self.rule)
        for k, tap, bank, lane in grants:
            trace = pixel.taps[tap - 1]
            trace.grant_k = k
            trace.lane = lane
            word, stale = self.expected_word(pixel, trace.line, trace.column, trace.bank, trace.addr,
                                             pixel.start + k + 1)
            trace.word = word if word is not None else 0
            trace.stale = stale
        for tap in dropped:
            pixel.taps[tap - 1].dropped = True
        pixel.drops = len(dropped)

    def weigh_taps(self, pixel):
        weighted = [(256, pixel.centre_word)]
        for trace in pixel.taps:
            if trace.grant_k >= 0:
                distance = max(abs(trace.dx), abs(trace.dy))
                trace.weight = tap_weight(trace.word, pixel.centre_word, distance, pixel.settings.gain)
                weighted.append((trace.weight, trace.word))
        pixel.weight_sum, pixel.sums = accumulate(weighted)
        pixel.dont_care = pixel.centre_stale or any(t.stale for t in pixel.taps if t.grant_k >= 0)

    # registers
    # Writes and FRAME_DROPS reads are placed in the cycle in which the block
    # performs them, ahead of that cycle's drops and status bits: a cleared count
    # then takes the drops of its own cycle, and a read returns the value from
    # before a load.
    def register_timeline(self, records, stage, outputs, status_events):
        events = []
        for cycle in stage.reset_cycles:
            events.append((cycle, 0, "reset", None))
        for record in records:
            if record.kind == KIND_CHECK and record.frame_read:
                events.append((access_cycle(record.cycle), 1, "check", record))
        for record in stage.register_writes:
            events.append((access_cycle(record.cycle), 1, "write", record))
        for cycle in close_arm_cycles(stage.frames, stage.reset_cycles):
            events.append((cycle, 2, "arm", None))
        for pixel in outputs:
            events.append((pixel.start + DROP_OFFSET, 3, "pixel", pixel))
        for cycle, bits in status_events:
            events.append((cycle, 3, "status", bits))
        for record in records:
            if record.kind == KIND_CHECK and not record.frame_read:
                cycle = float("inf") if record.is_end else record.cycle
                events.append((cycle, 4, "check", record))
        events.sort(key=lambda e: (e[0], e[1]))
        registers = RegisterFile()
        summary = []
        for cycle, _, kind, value in events:
            if kind == "reset":
                registers.reset()
            elif kind == "arm":
                registers.arm_close()
            elif kind == "pixel":
                registers.add_drops(value.drops)
                registers.count_frame_drops(value, cycle)
            elif kind == "status":
                registers.set_status(value)
            elif kind == "write":
                registers.write(value.addr, value.data)
            elif value.frame_read:
                summary.append((0, 0, registers.read(REG_FRAME_DROPS)))
            else:
                summary.append((registers.read(REG_DROPS), registers.read(REG_STATUS),
                                registers.read(REG_FRAME_DROPS)))
        self.registers = registers
        return summary


class RegisterFile:
    def __init__(self):
        self.loads = []
        self.reset()

    def reset(self):
        self.live = Settings()
        self.drops = 0
        self.status = 0
        self.running = 0
        self.frame_drops = 0
        self.frame_number = 0
        self.frame_open = False
        self.close_armed = False
        self.close_due = False

    def write(self, addr, value):
        if addr == REG_DROPS:
            self.drops = 0
        elif addr == REG_STATUS:
            self.status &= ~value & 0x1F
        else:
            write_setting(self.live, addr, value)

    def read(self, addr):
        values = {
            REG_ID: BLOCK_ID, REG_WIDTH: self.live.width, REG_LINES: self.live.lines,
            REG_EDGES: self.live.edges, REG_GAIN: self.live.gain, REG_DROPS: self.drops,
            REG_STATUS: self.status, REG_FRAME_DROPS: self.frame_number << 24 | self.frame_drops,
        }
        return values.get(addr, 0)

    def add_drops(self, count):
        self.drops = min(DROPS_MAX, self.drops + count)

    def set_status(self, bits):
        self.status |= bits

    def arm_close(self):
        self.close_armed = True

    # Pixel 0 of an output line 0 closes the open frame and opens its own. Pixel 0 of the first
    # line after an arm takes the arm, and pixel W - 1 of a line H - 1 after it closes the open
    # frame, unless a line 0 comes first. A line 0 takes the arm too, or drops the close.
    def count_frame_drops(self, pixel, cycle):
        first = pixel.y == 0 and pixel.x == 0
        last = pixel.y == pixel.settings.lines - 1 and pixel.x == pixel.settings.width - 1
        if last and self.close_due:
            self.close_due = False
            self.running += pixel.drops
            if self.frame_open:
                self.load_frame_drops(cycle)
                self.frame_open = False
            return
        if first and self.frame_open:
            self.load_frame_drops(cycle)
        self.running += pixel.drops
        if first:
            self.frame_open = True
            self.close_due = self.close_armed
            self.close_armed = False
        elif pixel.x == 0 and self.close_armed:
            self.close_due = True
            self.close_armed = False

    def load_frame_drops(self, cycle):
        self.frame_drops = self.running & FRAME_COUNT_MASK
        self.frame_number = (self.frame_number + 1) & FRAME_NUMBER_MASK
        self.running = 0
        self.loads.append((cycle, self.frame_number << 24 | self.frame_drops))


# Expectation files

def expect_lines(pixels):
    lines = []
    for pixel in pixels:
        value = pixel.output_cycle << 128 | int(pixel.dont_care) << 127
        value |= pixel.tuser << 126 | pixel.tlast << 125
        if not pixel.dont_care:
            y, cb, cr, key = pixel.sums
            value |= pixel.weight_sum << 112 | key << 88 | cr << 64 | cb << 40 | y << 16
        lines.append(f"{value:040x}")
    return lines


def summary_lines(summary):
    return [f"{frame_drops << 64 | drops << 32 | status:024x}" for drops, status, frame_drops in summary]


# Debug dump

def dump_pixel(pixel, out=print):
    out(f"pixel frame {pixel.frame} line {pixel.y} x {pixel.x} slot {pixel.slot} "
        f"S0 {pixel.start} output {pixel.output_cycle} dont_care {int(pixel.dont_care)}")
    if pixel.centre_word is None:
        out("  centre word never written")
        return
    depth, vx, vy, coc = pixel_fields(pixel.centre_word)
    out(f"  centre fetch cycle {pixel.centre_cycle} bank {pixel.centre_bank} addr {pixel.centre_addr} "
        f"word {pixel.centre_word:016x} stale {int(pixel.centre_stale)}")
    out(f"  centre depth {depth} v ({vx},{vy}) coc {coc} bin {pixel.direction} "
        f"a {pixel.semi_a} b {pixel.semi_b}")
    out(f"  busy banks k0 {pixel.busy[0]} k1 {pixel.busy[1]} k2 {pixel.busy[2]}")
    out("  tap   dx  dy  kind            line  col slot bank addr  k lane drop stale weight")
    for t in pixel.taps:
        out(f"  {t.tap:3d} {t.dx:4d} {t.dy:3d}  {t.kind:14s} {t.line:5d} {t.column:4d} {t.slot:4d} "
            f"{t.bank:4d} {t.addr:4d} {t.grant_k:2d} {t.lane:4d} {int(t.dropped):4d} {int(t.stale):5d} "
            f"{t.weight:6d}")
    out(f"  drops {pixel.drops} D {pixel.weight_sum} N {pixel.sums}")


# Command line

def main():
    import argparse
    import os

    parser = argparse.ArgumentParser(description="run the reference model on a case")
    parser.add_argument("case", help="case folder holding stim.hex")
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4, 5))
    parser.add_argument("--dump", type=int, nargs=3, metavar=("FRAME", "LINE", "X"),
                        help="print every step of one output pixel")
    args = parser.parse_args()

    with open(os.path.join(args.case, "stim.hex")) as handle:
        records = parse_stim_lines(handle.readlines())
    print(f"running {len(records)} stimulus records with LANES = {args.lanes}")
    result = BlockModel(args.lanes).run(records)
    drops, status, frame_drops = result.summary[-1]
    print(f"{len(result.pixels)} output pixels, final DROPS {drops} STATUS 0x{status:02x} "
          f"FRAME_DROPS 0x{frame_drops:08x}")

    expect_path = os.path.join(args.case, "expect.hex")
    if os.path.exists(expect_path):
        with open(expect_path) as handle:
            stored = [line.strip() for line in handle if line.strip()]
        same = stored == expect_lines(result.pixels)
        print(f"expect.hex {'matches' if same else 'differs from'} the model")

    if args.dump:
        frame, line, x = args.dump
        for pixel in result.pixels:
            if (pixel.frame, pixel.y, pixel.x) == (frame, line, x):
                dump_pixel(pixel)
                break
        else:
            print("no such output pixel")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
