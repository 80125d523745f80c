#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import sys
import time

import numpy as np

import blr_model as bm
import normalizer as nz

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_FILE = "clk_period_ns.txt"

# case folders of each clk period that the testbench runs
CASE_FOLDERS = {
    10.0: os.path.join(ROOT, "tests", "cases"),
    8.0: os.path.join(ROOT, "tests", "cases_125"),
}

REGISTER_GUARD = 400
LEAD_IN = 64
READ_SPACING = 100
READ_CLEARANCE = 40
RESET_READ_CLEARANCE = 150


# Pixel arrays

def pack_array(y, cb, cr, key, depth, vx, vy, coc):
    fields = [np.asarray(a, dtype=np.int64) for a in (y, cb, cr, key, depth, vx, vy, coc)]
    y, cb, cr, key, depth, vx, vy, coc = np.broadcast_arrays(*fields)
    word = (y & 0x3FF) | (cb & 0x3FF) << 10 | (cr & 0x3FF) << 20 | (key & 0x3FF) << 30
    word = word.astype(np.uint64)
    word |= (depth & 0x3FF).astype(np.uint64) << np.uint64(40)
    word |= (vx & 0x1F).astype(np.uint64) << np.uint64(50)
    word |= (vy & 0x1F).astype(np.uint64) << np.uint64(55)
    word |= (coc & 0xF).astype(np.uint64) << np.uint64(60)
    return word


def random_words(rng, shape, depth_range=(0, 1023), speed=16, coc_max=15):
    colours = rng.integers(0, 1024, size=(4,) + shape)
    depth = rng.integers(depth_range[0], depth_range[1] + 1, size=shape)
    vx = rng.integers(-min(speed, 16), min(speed, 15) + 1, size=shape)
    vy = rng.integers(-min(speed, 16), min(speed, 15) + 1, size=shape)
    coc = rng.integers(0, coc_max + 1, size=shape)
    return pack_array(*colours, depth, vx, vy, coc)


# Case assembly

class Case:
    def __init__(self, name, seed, lanes, skew):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.records = []
        self.lanes = lanes
        self.skew = skew
        self.checks = []
        self.drop_meetings = {}
        self.line_start_resets = set()
        self.read_meetings = {}

    def write(self, cycle, addr, value):
        self.records.append(bm.reg_write(cycle, addr, value))

    def settings(self, cycle, width=None, lines=None, edges=None, gain=None):
        for addr, value in ((bm.REG_WIDTH, width), (bm.REG_LINES, lines), (bm.REG_EDGES, edges),
                            (bm.REG_GAIN, gain)):
            if value is not None:
                self.write(cycle, addr, value)
                cycle += 40
        return cycle

    def checkpoint(self, cycle):
        self.records.append(bm.checkpoint(cycle))

    def read_frame_drops(self, cycle, hold=0):
        self.records.append(bm.frame_read(cycle, hold))

    # Place a FRAME_DROPS read so that the block performs it `offset` cycles after
    # a load, or holds reg_req over the load when `hold` is given.
    def read_at_load(self, load, offset=0, hold=0):
        cycles = bm.record_cycles_for(load + offset)
        if not cycles:
            raise SystemExit(f"{self.name}: no record cycle puts a read {offset} cycles from the load "
                             f"in cycle {load}")
        cycle = cycles[0]
        self.read_frame_drops(cycle, hold)
        self.read_meetings[cycle] = load

    def reset(self, cycle, which, length):
        self.records.append(bm.reset(cycle, which, length))

    def line(self, start, words, tuser=False, tlast=True, spacing=2):
        for column, word in enumerate(words):
            last = tlast and column == len(words) - 1
            self.records.append(bm.beat(start + spacing * column, int(word), int(tuser and column == 0), int(last)))
        return start + spacing * (len(words) - 1)

    def frame(self, start, words, periods, tuser=True):
        starts = []
        cycle = start
        for n, row in enumerate(words):
            starts.append(cycle)
            self.line(cycle, row, tuser=tuser and n == 0)
            cycle += periods[n % len(periods)]
        return starts, cycle

    def end(self):
        last = max(r.cycle for r in self.records)
        self.records.append(bm.checkpoint(last + 10, is_end=True))


# Guard checks

def guard_violations(case, result):
    problems = []
    sof = [r.cycle for r in case.records if r.kind == bm.KIND_BEAT and r.tuser]
    drop_cycles = [c for c, n in result.drop_events]
    status_cycles = [c for c, bits in result.status_events]
    load_cycles = [c for c, word in result.frame_loads]
    resets = [(r.cycle, r.cycle + r.reset_length) for r in case.records if r.kind == bm.KIND_RESET]
    beats = sorted(r.cycle for r in case.records if r.kind == bm.KIND_BEAT)
    outputs = set(p.output_cycle for p in result.pixels)

    def near(cycle, others):
        return [o for o in others if abs(o - cycle) < REGISTER_GUARD]

    for record in case.records:
        if record.kind == bm.KIND_WRITE:
            if near(record.cycle, sof):
                problems.append(f"write at {record.cycle} near SOF")
            meeting = [case.drop_meetings[record.cycle]] if record.cycle in case.drop_meetings else []
            if record.addr == bm.REG_DROPS and near(record.cycle, drop_cycles) != meeting:
                problems.append(f"DROPS clear at {record.cycle} near drops")
            if record.addr == bm.REG_STATUS and near(record.cycle, status_cycles):
                problems.append(f"STATUS clear at {record.cycle} near status change")
            for low, high in resets:
                if low <= record.cycle < high:
                    problems.append(f"write at {record.cycle} inside a reset")
        if record.kind == bm.KIND_CHECK and not record.is_end and not record.frame_read:
            if near(record.cycle, drop_cycles) or near(record.cycle, status_cycles):
                problems.append(f"checkpoint at {record.cycle} near a drop or status change")
            if [c for c in load_cycles if record.cycle <= c < record.cycle + REGISTER_GUARD]:
                problems.append(f"checkpoint at {record.cycle} near a FRAME_DROPS load")
            for low, high in resets:
                if low - REGISTER_GUARD < record.cycle < high + REGISTER_GUARD:
                    problems.append(f"checkpoint at {record.cycle} near a reset")
    problems += frame_read_violations(case, load_cycles, resets)
    for record in case.records:
        if record.kind == bm.KIND_RESET and record.reset_which == bm.RESET_CLK:
            cycle = record.cycle
            index = np.searchsorted(beats, cycle - 4)
            planned = [cycle - 1] if cycle in case.line_start_resets else []
            if list(beats[index:np.searchsorted(beats, cycle)]) != planned:
                problems.append(f"beat within 4 cycles before reset at {cycle}")
            if cycle - 1 in outputs or cycle in outputs:
                problems.append(f"output pixel next to reset at {cycle}")
    if result.unpredictable:
        problems.append(f"{len(result.unpredictable)} pixels read a centre that was never written")
    return problems


# A FRAME_DROPS read must find the port idle, so that the block performs it in a
# known cycle. Unless it is placed on a load, no load may come near it. After a
# reset the port starts it only once both domains are running again.
def frame_read_violations(case, load_cycles, resets):
    problems = []
    accesses = [r.cycle for r in case.records
                if r.kind == bm.KIND_WRITE or (r.kind == bm.KIND_CHECK and not r.is_end)]
    for record in case.records:
        if record.kind != bm.KIND_CHECK or not record.frame_read:
            continue
        cycle = record.cycle
        if [c for c in accesses if c != cycle and abs(c - cycle) < READ_SPACING]:
            problems.append(f"FRAME_DROPS read at {cycle} near another register access")
        if any(low <= cycle < high for low, high in resets):
            problems.append(f"FRAME_DROPS read at {cycle} inside a reset")
        after_reset = any(high <= cycle < high + READ_SPACING for low, high in resets)
        if cycle in case.read_meetings:
            load = case.read_meetings[cycle]
            if load not in load_cycles or after_reset:
                problems.append(f"FRAME_DROPS read at {cycle} misses its load in cycle {load}")
            continue
        clearance = RESET_READ_CLEARANCE if after_reset else READ_CLEARANCE
        if [c for c in load_cycles if cycle <= c < cycle + clearance]:
            problems.append(f"FRAME_DROPS read at {cycle} near a load")
        if record.hold:
            problems.append(f"FRAME_DROPS read at {cycle} holds reg_req over no load")
    return problems


def write_case(case, cases_dir):
    start = time.time()
    model = bm.BlockModel(case.lanes, case.skew)
    result = model.run(case.records)
    problems = guard_violations(case, result)
    for check in case.checks:
        problems += check(result)
    if problems:
        for problem in problems[:20]:
            print(f"  {case.name}: {problem}")
        raise SystemExit(f"case {case.name} breaks the generator's guards")

    folder = os.path.join(cases_dir, case.name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "stim.hex": bm.stim_lines(case.records),
        "expect.hex": bm.expect_lines(result.pixels),
        "summary.hex": bm.summary_lines(result.summary),
    }
    size = 0
    for name, lines in files.items():
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        size += os.path.getsize(path)
    last_pixel = max((p.output_cycle for p in result.pixels), default=0)
    last_record = max(r.cycle for r in case.records)
    cycles = max(last_pixel, last_record) + 100
    dont_care = sum(p.dont_care for p in result.pixels)
    drops, status, frame_drops = result.summary[-1]
    print(f"  {case.name:24s} pixels {len(result.pixels):6d} dont_care {dont_care:5d} "
          f"cycles {cycles:6d} drops {drops:6d} status 0x{status:02x} "
          f"frame_drops 0x{frame_drops:08x} loads {len(result.frame_loads)} "
          f"reads {len(result.summary) - 1} size {size / 1024:7.1f} KiB "
          f"({time.time() - start:.1f} s)", flush=True)
    return case.name, len(result.pixels), dont_care, cycles, drops, status, size, result


# Content

def natural_frame(rng, lines, columns, frame_index, line_offset=0):
    y_grid, x_grid = np.mgrid[0:lines, 0:columns]
    y_grid = y_grid + line_offset

    # far background
    luma = 180 + 520 * x_grid / columns + 60 * np.sin(x_grid / 7.0 + y_grid / 3.0)
    luma = luma + rng.normal(0, 6, size=luma.shape)
    cb = 512 + 120 * np.sin(x_grid / 60.0) + 4 * rng.normal(size=luma.shape)
    cr = 480 + 90 * np.cos(x_grid / 45.0 + y_grid / 9.0)
    key = np.full(luma.shape, 1023.0)
    depth = np.full(luma.shape, 900)
    vx = np.full(luma.shape, -1)
    vy = np.zeros(luma.shape, dtype=int)
    coc = np.full(luma.shape, 4)

    # in-focus wall with brick texture
    wall = x_grid < columns * 0.35
    brick = ((x_grid // 12 + (y_grid // 4) % 2) % 2) * 140 + ((y_grid % 4) == 0) * -120
    luma = np.where(wall, 420 + brick, luma)
    cb = np.where(wall, 440, cb)
    cr = np.where(wall, 600, cr)
    depth = np.where(wall, 500, depth)
    vx = np.where(wall, 0, vx)
    coc = np.where(wall, 0, coc)

    # moving objects at several depths
    objects = (
        # centre x, centre y, radius x, radius y, vx, vy, depth, coc, luma, cb, cr
        (0.30, 4, 40, 5, 12, -1, 300, 1, 850, 300, 700),
        (0.55, 10, 26, 6, -5, 7, 150, 6, 300, 700, 350),
        (0.75, 6, 18, 4, 9, 9, 60, 11, 950, 520, 520),
        (0.15, 12, 14, 8, 0, -14, 700, 2, 100, 600, 400),
        (0.90, 3, 30, 3, -15, 3, 420, 0, 640, 380, 620),
    )
    for cx, cy, rx, ry, ovx, ovy, odepth, ococ, oy, ocb, ocr in objects:
        centre_x = cx * columns + ovx * frame_index
        centre_y = cy + ovy * frame_index / 4.0
        inside = ((x_grid - centre_x) / rx) ** 2 + ((y_grid - centre_y) / ry) ** 2 <= 1.0
        shade = oy + 40 * np.sin(x_grid / 3.0)
        luma = np.where(inside, shade, luma)
        cb = np.where(inside, ocb, cb)
        cr = np.where(inside, ocr, cr)
        key = np.where(inside, 900, key)
        depth = np.where(inside, odepth, depth)
        vx = np.where(inside, ovx, vx)
        vy = np.where(inside, ovy, vy)
        coc = np.where(inside, ococ, coc)

    clip = lambda a: np.clip(np.rint(a), 0, 1023).astype(np.int64)
    return pack_array(clip(luma), clip(cb), clip(cr), clip(key), depth, vx, vy, coc)


# Pixels that put each segment of the normalizer's reciprocal table at its
# largest rounding errors. The centre moves fast along x with no blur of its own,
# so all its taps lie on its own line, and the static words around it are
# behind it, so each tap weight follows from the tap's depth alone.
CORNER_CENTRE = dict(depth=0, vx=14, vy=0, coc=0)
CORNER_SPACING = 2 * bm.APRON + 1


def corner_taps(lanes, x, y):
    offsets = bm.kernel_offsets(CORNER_CENTRE["vx"], CORNER_CENTRE["vy"], CORNER_CENTRE["coc"], lanes, x, y)
    classes = bm.classify_taps(offsets, x, y, bm.MAX_WIDTH, bm.DEFAULT_LINES, 0)
    fetched = [offset for offset, kind in zip(offsets, classes) if kind == bm.TAP_FETCH]
    if any(dy != 0 for _, dy in fetched):
        raise SystemExit("normalizer corners: a tap leaves the centre's line")
    return sorted(((dx, abs(dx)) for dx, _ in fetched), key=lambda tap: (-bm.cone(tap[1], 7), tap[0]))


def depth_for_weight(distance, gain):
    centre = bm.pack_pixel(**CORNER_CENTRE)
    table = {}
    for depth in range(1024):
        weight = bm.tap_weight(bm.pack_pixel(depth=depth), centre, distance, gain)
        table.setdefault(weight, depth)
    return table


def split_weight(total, limits):
    # Give the smallest tap a weight of 1, so every colour sum can be met exactly.
    weights = [0] * len(limits)
    weights[-1] = 1
    rest = total - 1
    for i, limit in enumerate(limits[:-1]):
        weights[i] = min(limit, rest)
        rest -= weights[i]
    return weights if rest == 0 else None


def colours_for_sum(target, weights):
    # Fill from the largest weight down, counting down from 1023 for sums in the upper half.
    total = sum(weights)
    upper = 2 * target > 1023 * total
    rest = 1023 * total - target if upper else target
    order = sorted(range(len(weights)), key=lambda i: (weights[i] == 1, -weights[i]))
    colours = [0] * len(weights)
    for i in order:
        if weights[i] == 0:
            continue
        colours[i] = min(1023, rest // weights[i])
        rest -= colours[i] * weights[i]
    if rest != 0:
        raise SystemExit(f"normalizer corners: no colours give N = {target}")
    return [1023 - c for c in colours] if upper else colours


def corner_frame(rng, lanes, width, gain):
    columns = width + 2 * bm.APRON
    per_line = (width - 1) // CORNER_SPACING + 1
    depth_tables = {d: depth_for_weight(d, gain) for d in range(1, 8)}
    limit = {d: max(table) for d, table in depth_tables.items()}
    limits = [limit[d] for _, d in corner_taps(lanes, 0, 0)]
    reach = 256 + sum(limits[:-1]) + 1
    targets = []
    for segment, low, high in nz.corner_weights(257, min(1023, reach)):
        targets += [(segment, low), (segment, high)]
    lines = -(-len(targets) // per_line)

    # static filler, then one corner pixel every CORNER_SPACING columns
    words = pack_array(*rng.integers(0, 1024, size=(4, lines, columns)), 0, 0, 0, 0)
    expected = []
    for index, (segment, total) in enumerate(targets):
        y, x = divmod(index, per_line)
        x *= CORNER_SPACING
        taps = corner_taps(lanes, x, y)
        weights = split_weight(total - 256, [limit[d] for _, d in taps])
        if weights is None:
            raise SystemExit(f"normalizer corners: D = {total} is out of reach")
        sums = nz.corner_numerators(total)
        colours = np.array([colours_for_sum(n, [256] + weights) for n in sums])
        centre = x + bm.APRON
        words[y, centre] = bm.pack_pixel(*[int(c) for c in colours[:, 0]], **CORNER_CENTRE)
        for (dx, distance), weight, column in zip(taps, weights, colours.T[1:]):
            depth = depth_tables[distance][weight]
            words[y, centre + dx] = bm.pack_pixel(*[int(c) for c in column], depth=depth)
        expected.append((y, x, segment, total, sums))
    return words, expected


def check_corners(frame_index, expected):
    def check(result):
        pixels = {(p.y, p.x): p for p in result.pixels if p.frame == frame_index}
        problems = []
        worst = [0.0, 0.0]
        for y, x, segment, total, sums in expected:
            pixel = pixels.get((y, x))
            if pixel is None or pixel.dont_care or pixel.drops:
                problems.append(f"normalizer corner at line {y} x {x} is missing, unchecked or drops taps")
            elif pixel.weight_sum != total or list(pixel.sums) != sums:
                problems.append(f"normalizer corner at line {y} x {x}: D {pixel.weight_sum} N {pixel.sums}, "
                                f"planned D {total} N {sums}")
            else:
                errors = nz.code_error(np.array(sums), total)
                worst = [min(worst[0], errors.min()), max(worst[1], errors.max())]
        segments = len({item[2] for item in expected})
        print(f"  normalizer corners: {len(expected)} pixels over {segments} segments, "
              f"errors {worst[0]:.3f} to {worst[1]:.3f} code")
        return problems
    return check


def shape_reach(vx, vy, coc, lanes):
    reach = 0
    for parity in (0, 1):
        for dx, dy in bm.kernel_offsets(vx, vy, coc, lanes, parity, 0):
            reach = max(reach, -dy)
    return reach


# Cases

def case_workload(lanes, skew):
    case = Case("workload", 101, lanes, skew)
    width, lines = 480, 16
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    start = cycle + REGISTER_GUARD
    for frame_index in range(2):
        words = natural_frame(case.rng, lines, width + 14, frame_index)
        _, start = case.frame(start, words, (1481, 1482))
    case.end()
    return case


# A 1080p60 line takes 400/27 us, 1,851.85 cycles of 8 ns. Line n starts in the cycle
# that holds its own time, so the periods are 1,851 or 1,852 cycles.
LINE_1080P60_PS_NUMERATOR = 400_000_000
LINE_1080P60_PS_DENOMINATOR = 27


def case_lines_1080p60(lanes, skew):
    case = Case("lines_1080p60", 121, lanes, skew)
    width, lines = 480, 16
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    start = cycle + REGISTER_GUARD
    cycle_ps = LINE_1080P60_PS_DENOMINATOR * bm.clk_period_ps
    times = [n * LINE_1080P60_PS_NUMERATOR // cycle_ps for n in range(2 * lines + 1)]
    periods = [later - earlier for earlier, later in zip(times, times[1:])]
    for frame_index in range(2):
        words = natural_frame(case.rng, lines, width + 14, frame_index + 2)
        _, start = case.frame(start, words, periods[frame_index * lines:(frame_index + 1) * lines])
    case.end()
    return case


def case_shapes(lanes, skew):
    case = Case("shapes", 102, lanes, skew)
    width, input_lines = 480, 43
    output_lines = input_lines - 7
    shapes = [(vx, vy, coc) for vx in range(-16, 16) for vy in range(-16, 16) for coc in range(16)]
    reach = {shape: shape_reach(*shape, lanes) for shape in shapes}
    shapes.sort(key=lambda shape: -reach[shape])

    # give the lines far from the top to the shapes that reach furthest up
    allowance = [(min(7, y), y) for y in range(output_lines)]
    allowance.sort(key=lambda item: -item[0])
    slots = [(y, x) for _, y in allowance for x in case.rng.permutation(width)]
    words = random_words(case.rng, (input_lines, width + 14), speed=16)
    for (vx, vy, coc), (y, x) in zip(shapes, slots):
        if reach[(vx, vy, coc)] > y:
            raise SystemExit("shapes: no room for every kernel inside the frame")
        colours = case.rng.integers(0, 1024, size=4)
        words[y, x + bm.APRON] = bm.pack_pixel(*[int(c) for c in colours], int(case.rng.integers(0, 1024)),
                                               vx, vy, coc)

    cycle = case.settings(LEAD_IN, width=width, lines=bm.DEFAULT_LINES, edges=0, gain=64)
    case.frame(cycle + REGISTER_GUARD, words, (1440,))
    case.end()
    return case


def case_random(lanes, skew):
    case = Case("random", 103, lanes, skew)
    cycle = LEAD_IN
    for width, lines, edges, gain in ((64, 16, 1, 200), (37, 12, 2, 7), (16, 10, 3, 255)):
        cycle = case.settings(cycle, width=width, lines=lines, edges=edges, gain=gain)
        start = cycle + REGISTER_GUARD
        words = random_words(case.rng, (lines, width + 14))
        period = max(3 * width, 2 * (width + 14)) + 8
        starts, _ = case.frame(start, words, (period,))
        cycle = starts[-1] + 8 * period + REGISTER_GUARD
    case.end()
    return case


def case_flat(lanes, skew):
    case = Case("flat", 104, lanes, skew)
    width, lines = 64, 16
    columns = width + 14
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    start = cycle + REGISTER_GUARD
    period = 200
    blocks = (
        # luma, cb, cr, key, depth, vx, vy, coc
        (2, 2, 2, 2, 400, 0, 0, 3),
        (1023, 1023, 1023, 1023, 400, 0, 0, 7),
        (1, 1022, 511, 512, 100, 5, 0, 1),
        (777, 3, 1020, 0, 900, 3, -3, 2),
        (0, 1023, 1, 1022, 600, -7, 2, 5),
        (513, 511, 2, 1021, 300, 0, 9, 0),
    )
    for frame_index in range(2):
        words = np.zeros((lines, columns), dtype=np.uint64)
        for n in range(lines):
            for column in range(columns):
                band = (column // 13 + n // 4 + frame_index) % len(blocks)
                words[n, column] = bm.pack_pixel(*blocks[band])
        if frame_index == 1:
            # blurred centres among nearer sharp pixels keep only their own weight
            for n in range(2, lines, 3):
                for column in range(3, columns, 5):
                    words[n, column] = bm.pack_pixel(300 + column, 200 + n, 700, 1000, 800, 2, 1, 7)
            for n in range(lines):
                for column in range(columns):
                    if not (n % 3 == 2 and column % 5 == 3):
                        colour = 2 + (n * columns + column) % 5
                        words[n, column] = bm.pack_pixel(colour, 1023 - colour, colour, 512, 40, 0, 0, 0)
        _, start = case.frame(start, words, (period,))

    # frame 3 holds the normalizer corners
    gain = 16
    words, expected = corner_frame(case.rng, lanes, width, gain)
    cycle = case.settings(start, lines=len(words), gain=gain)
    case.frame(cycle + REGISTER_GUARD, words, (period,))
    case.checks.append(check_corners(2, expected))
    case.end()
    return case


def case_depth_edge(lanes, skew):
    case = Case("depth_edge", 105, lanes, skew)
    width, lines = 64, 16
    columns = width + 14
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=48)
    words = np.zeros((lines, columns), dtype=np.uint64)
    for n in range(lines):
        for column in range(columns):
            stripe = (column // (1 + n % 4)) % 2
            if stripe:
                words[n, column] = bm.pack_pixel(900, 300, 650, 1000, 80 + 10 * (n % 3), 4, -2, 7)
            else:
                words[n, column] = bm.pack_pixel(120 + 5 * column, 600, 400, 700, 850, -3, 0, column % 3)
    case.frame(cycle + REGISTER_GUARD, words, (200,))
    case.end()
    return case


def case_diagonal(lanes, skew):
    case = Case("diagonal", 106, lanes, skew)
    width, lines = 128, 16
    columns = width + 14
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    start = cycle + REGISTER_GUARD
    period = 3 * width + 8
    for sign in (-1, 1):
        words = np.zeros((lines, columns), dtype=np.uint64)
        for n in range(lines):
            for column in range(columns):
                k = (column // 8) % 15 + 1
                vx, vy = (k, sign * k) if n % 4 != 3 else (-k, -sign * k)
                coc = (n // 4) * 2 if n % 2 else 0
                luma = (column * 7 + n * 13) % 1024
                words[n, column] = bm.pack_pixel(luma, 512, 512, 1023, 500, vx, vy, coc)
        _, start = case.frame(start, words, (period,))
    case.end()
    return case


def case_static(lanes, skew):
    case = Case("static", 107, lanes, skew)
    width, lines = 200, 10
    columns = width + 14
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    colours = case.rng.integers(0, 1024, size=(4, lines, columns))
    depth = case.rng.integers(0, 1024, size=(lines, columns))
    words = pack_array(*colours, depth, 0, 0, 0)
    _, start = case.frame(cycle + REGISTER_GUARD, words, (3 * width + 1,))

    # Line 1 of frame 2 comes 65,636 cycles after line 0. The period counter must
    # saturate there, because a wrapped count of 100 would set LINE_PERIOD.
    long_period = (1 << 16) + 100
    case.line(start, words[0], tuser=True)
    case.checkpoint(start + long_period // 2)
    case.frame(start + long_period, words[1:], (3 * width + 1,), tuser=False)
    case.end()
    return case


def case_min_period(lanes, skew):
    case = Case("min_period", 108, lanes, skew)
    width, lines = 480, 10
    columns = width + 14
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    words = random_words(case.rng, (lines, columns), speed=4, coc_max=3)
    for n in range(lines):
        for column in range(columns - 60, columns):
            k = 3 + (column + n) % 12
            sign = -1 if (column // 10) % 2 else 1
            words[n, column] = bm.pack_pixel((column * 11) % 1024, 400, 600, 1023, 300, k, sign * k, n % 3)
    case.frame(cycle + REGISTER_GUARD, words, (1440,))
    case.end()
    return case


def case_frames(lanes, skew):
    case = Case("frames", 109, lanes, skew)
    period = 200
    blur = lambda lines, columns: random_words(case.rng, (lines, columns), speed=10, coc_max=7)

    # frame A with both picture edges, then zero blanking into frame B with new settings
    cycle = case.settings(LEAD_IN, width=64, lines=12, edges=3, gain=64)
    start = cycle + REGISTER_GUARD
    starts_a, start = case.frame(start, blur(12, 78), (period,))
    case.settings(starts_a[9] + 10, width=48, lines=10, edges=0, gain=255)

    # frame B gets a settings write during its input line 3
    starts_b, start = case.frame(start, blur(10, 62), (period,))
    case.settings(starts_b[3] + 10, width=64, lines=12, edges=1, gain=20)

    # frame C is short (9 of 12 lines), so only output lines 0 and 1 appear
    start += 2 * period
    starts_c, start = case.frame(start, blur(9, 78)[:9], (period,))

    # frame D is complete, frame E has 3 lines only, frame F is complete
    case.settings(start - period + 420, edges=2)
    start += 4 * period
    starts_d, start = case.frame(start, blur(12, 78), (period,))
    case.checkpoint(starts_d[0] + 500)
    case.settings(starts_d[-1] + 4 * period, edges=0)
    start = starts_d[-1] + 12 * period
    starts_e, start = case.frame(start, blur(3, 78), (period,))
    start += 5 * period
    _, start = case.frame(start, blur(12, 78), (period,))

    # Frame G (W 16, 20 lines) is followed so closely by frame H (9 lines) that
    # G's lines 14 to 19 start on H's lines 1 to 6, ahead of their replayed
    # times, and G's line 19 still keeps its own LINES. One late beat in each
    # keeps both out of the bench's latency figures.
    cycle = case.settings(start + period, width=16, lines=20)
    words = blur(20, 30)
    words[19] = pack_array(*case.rng.integers(0, 1024, size=(4, 30)), 500, 0, 0, 0)
    starts_g = late_beat_frame(case, cycle + REGISTER_GUARD, words, period)
    case.settings(starts_g[10], lines=9)
    starts_h = late_beat_frame(case, starts_g[19] + 200, blur(9, 30), 160)
    case.checks.append(check_lines_on_next_frame(range(14, 20), len(starts_g), starts_h))
    case.end()
    return case


def late_beat_frame(case, start, words, period):
    starts = []
    for n, row in enumerate(words):
        starts.append(start + n * period)
        if n == 2:
            case.line(starts[-1], row[:10], tlast=False)
            case.line(starts[-1] + 2 * 9 + 3, row[10:])
        else:
            case.line(starts[-1], row, tuser=n == 0)
    return starts


# The given last lines of the last frame but one start on the next frame's lines
# and run, with their own settings, before its output line 0.
def check_lines_on_next_frame(rows, height, next_starts):
    def check(result):
        frames = sorted({p.frame for p in result.pixels})
        first = [p for p in result.pixels if p.frame == frames[-1] and p.y == 0]
        problems = []
        for y in rows:
            line = [p for p in result.pixels if p.frame == frames[-2] and p.y == y]
            anchor = next_starts[y + bm.APRON - height] + bm.GRANT_OFFSET
            if not line or line[0].start != anchor or line[-1].start >= first[0].start:
                problems.append(f"line {y} of the last frame but one does not start on the next frame's lines")
            elif line[0].settings.lines != height:
                problems.append(f"line {y} of the last frame but one runs with LINES {line[0].settings.lines}")
        return problems
    return check


def case_resets(lanes, skew):
    case = Case("resets", 110, lanes, skew)
    period = 200
    width, lines = 64, 16
    blur = lambda n: random_words(case.rng, (n, width + 14), speed=8, coc_max=5)

    def program(cycle):
        return case.settings(cycle, width=width, lines=lines, edges=1, gain=100)

    # frame 1 with a reg_rst_n pulse and a write right after it
    cycle = program(LEAD_IN)
    starts_1, start = case.frame(cycle + REGISTER_GUARD, blur(lines), (period,))
    reg_reset = starts_1[4] + 100
    case.reset(reg_reset, bm.RESET_REG, 30)
    case.write(reg_reset + 30, bm.REG_GAIN, 30)

    # frame 2 is cut by rst_n between two input lines
    starts_2, _ = case.frame(start, blur(lines), (period,))
    line_end = starts_2[9] + 2 * (width + 13)
    reset_cycle = line_end + 20
    while reset_cycle % 3 != (starts_2[0] + bm.LATENCY + 2) % 3:
        reset_cycle += 1
    reset_length = 16
    case.records = [r for r in case.records if not (r.kind == bm.KIND_BEAT and r.cycle >= reset_cycle)]
    rise = reset_cycle + reset_length
    case.reset(reset_cycle, bm.RESET_CLK, reset_length)

    # SOF in the first cycle after rst_n rises is ignored
    case.line(rise, blur(1)[0], tuser=True)
    case.checkpoint(rise + 2 * period + REGISTER_GUARD)
    cycle = program(rise + 3 * period + REGISTER_GUARD)
    starts_3, _ = case.frame(cycle + REGISTER_GUARD, blur(lines), (period,))

    # rst_n again, with a register write in the first cycle after it
    reset_cycle = starts_3[12] + 2 * (width + 13) + 20
    while reset_cycle % 3 != (starts_3[0] + bm.LATENCY + 2) % 3:
        reset_cycle += 1
    case.records = [r for r in case.records if not (r.kind == bm.KIND_BEAT and r.cycle >= reset_cycle)]
    case.reset(reset_cycle, bm.RESET_CLK, reset_length)
    cycle = program(reset_cycle + reset_length)
    case.frame(cycle + REGISTER_GUARD, blur(lines), (period,))
    case.end()
    return case


def case_registers(lanes, skew):
    case = Case("registers", 111, lanes, skew)
    width, lines, period = 64, 12, 200
    columns = width + 14

    # a steep fast blur drops taps on most pixels
    words = np.zeros((lines, columns), dtype=np.uint64)
    for n in range(lines):
        for column in range(columns):
            words[n, column] = bm.pack_pixel((column * 5 + n) % 1024, 500, 500, 1000, 500, -16, -10, 7)
    cycle = case.settings(LEAD_IN, width=5, lines=lines, edges=0, gain=64)
    case.write(cycle, bm.REG_ID, 0x12345678)
    case.write(cycle + 40, 0x17, 0xFFFFFFFF)
    cycle = case.settings(cycle + 80, width=width)
    start = cycle + REGISTER_GUARD

    # frame 1 also has a short line period on line 5 and a cadence gap on line 8
    starts = []
    for n in range(lines):
        starts.append(start)
        row = words[n]
        if n == 8:
            case.line(start, row[:20], tuser=False, tlast=False)
            case.line(start + 2 * 19 + 3, row[20:])
        else:
            case.line(start, row, tuser=n == 0)
        start += period if n != 4 else 3 * width - 10
    quiet = starts[-1] + 10 * period + REGISTER_GUARD
    case.checkpoint(quiet)
    case.write(quiet + 100, bm.REG_DROPS, 0)
    case.write(quiet + 140, bm.REG_STATUS, 0x1F)
    case.checkpoint(quiet + 300)

    # frame 2 sets CADENCE and LINE_LENGTH, then only CADENCE is cleared
    start = quiet + 300 + REGISTER_GUARD
    starts_2 = []
    for n in range(lines):
        starts_2.append(start)
        if n == 3:
            case.line(start, words[n][:30], tlast=False)
            case.line(start + 2 * 29 + 4, words[n][30:])
        elif n == 6:
            case.line(start, list(words[n]) + list(words[n][:5]))
        else:
            case.line(start, words[n], tuser=n == 0)
        start += period
    quiet = starts_2[-1] + 10 * period + REGISTER_GUARD
    case.checkpoint(quiet)
    case.write(quiet + 100, bm.REG_STATUS, bm.STATUS_CADENCE)
    case.checkpoint(quiet + 300)

    # Frame 3 is static but for one blurred pixel, whose drops this RTL counts in
    # S0 + 4. A DROPS clear that the block performs in that cycle meets the drops
    # in one cycle, and DROPS must then hold exactly those drops.
    start = quiet + 300 + REGISTER_GUARD
    words = pack_array(*case.rng.integers(0, 1024, size=(4, lines, columns)), 300, 0, 0, 0)
    blurred = bm.pack_pixel(900, 100, 800, 1000, 500, -16, -10, 7)
    y = 4
    x = first_dropping_pixel(case, start, words, period, y, blurred)
    words[y, x + bm.APRON] = blurred
    starts_3, _ = case.frame(start, words, (period,))
    drop_cycle = starts_3[y + bm.APRON] + bm.GRANT_OFFSET + 3 * x + bm.DROP_OFFSET
    clear = bm.record_cycles_for(drop_cycle)[0]
    case.write(clear, bm.REG_DROPS, 0)
    case.drop_meetings[clear] = drop_cycle
    case.checkpoint(clear + REGISTER_GUARD + 10)
    case.end()
    return case


def first_dropping_pixel(case, start, words, period, y, blurred):
    # Grants depend on the kernel and on the banks that the writer and the centre
    # fetches take, not on the neighbours' content, so one trial with the blurred
    # word on every pixel of line y shows which of them would drop alone.
    trial = Case(case.name, 0, case.lanes, case.skew)
    trial.records = list(case.records)
    row = words.copy()
    row[y, bm.APRON:-bm.APRON] = blurred
    trial.frame(start, row, (period,))
    result = bm.BlockModel(case.lanes, case.skew).run(trial.records)
    frame = max(p.frame for p in result.pixels)
    for pixel in result.pixels:
        if pixel.frame == frame and pixel.y == y and pixel.drops and bm.reachable(pixel.start + bm.DROP_OFFSET):
            return pixel.x
    raise SystemExit(f"{case.name}: no pixel of line {y} drops taps")


def case_errors(lanes, skew):
    case = Case("errors", 112, lanes, skew)
    width, lines, period = 64, 16, 200
    columns = width + 14
    small = lambda n: random_words(case.rng, (n, columns), speed=2, coc_max=1)
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    start = cycle + REGISTER_GUARD

    def check_and_clear(cycle):
        case.checkpoint(cycle)
        case.write(cycle + 100, bm.REG_STATUS, 0x1F)
        case.checkpoint(cycle + 300)

    # frame 1: a rejected beat on line 3 and a three-cycle gap on line 10
    words = small(lines)
    starts = []
    for n in range(lines):
        starts.append(start)
        if n == 3:
            case.line(start, words[n])
            case.records.append(bm.beat(start + 2 * 30 + 1, int(words[n][30])))
        elif n == 10:
            case.line(start, words[n][:40], tlast=False)
            case.line(start + 2 * 39 + 3, words[n][40:])
        else:
            case.line(start, words[n], tuser=n == 0)
        start += period
    check_and_clear(starts[5] + 120)
    check_and_clear(starts[10] + 500)

    # frame 2: an early TLAST on line 3 and a late TLAST on line 10
    start += 3 * period
    words = small(lines)
    starts = []
    for n in range(lines):
        starts.append(start)
        if n == 3:
            case.line(start, words[n][:41])
        elif n == 10:
            extra = small(1)[0][:12]
            case.line(start, list(words[n]) + list(extra))
        else:
            case.line(start, words[n], tuser=n == 0)
        start += period
    check_and_clear(starts[3] + 82 + 450)
    check_and_clear(starts[10] + 2 * 90 + 450)

    # frame 3: a missing TLAST on line 3 merges line 4 into it; 17 lines keep the frame whole
    start += 3 * period
    words = small(lines + 1)
    starts = []
    for n in range(lines + 1):
        starts.append(start)
        case.line(start, words[n], tuser=n == 0, tlast=n != 3)
        start += period
    check_and_clear(starts[5] + 450)

    # frame 4: two lines beyond LINES
    start += 3 * period
    words = small(lines + 2)
    starts, start = case.frame(start, words, (period,))
    check_and_clear(starts[16] + 450)
    start += 3 * period
    _, start = case.frame(start, small(lines), (period,))

    # frame 6: line 7 ends after 8 beats and line 8 follows at once, so output
    # line 1 starts 16 cycles after output line 0 and leaves it 5 pixels
    start += 3 * period
    words = small(lines)
    starts = []
    for n in range(lines):
        starts.append(start)
        if n == 7:
            case.line(start, words[n][:8])
            start += 2 * 8
        else:
            case.line(start, words[n], tuser=n == 0)
            start += period
    case.checks.append(check_first_line(5, 5))
    check_and_clear(starts[8] + 450)
    case.end()
    return case


def case_line_resets(lanes, skew):
    case = Case("line_resets", 113, lanes, skew)
    width = 64
    reset_length = 16
    blur = lambda n: random_words(case.rng, (n, width + 14), speed=8, coc_max=5)

    def program(cycle, lines):
        return case.settings(cycle, width=width, lines=lines, edges=0, gain=80)

    # The input raises its line start strobe in the cycle after column 0 of a
    # stored line, so rst_n is asserted in that cycle and the rest of the frame
    # is not sent.
    def cut(starts, n):
        reset_cycle = starts[n] + 1
        case.records = [r for r in case.records if not (r.kind == bm.KIND_BEAT and r.cycle >= reset_cycle)]
        case.reset(reset_cycle, bm.RESET_CLK, reset_length)
        case.line_start_resets.add(reset_cycle)
        rise = reset_cycle + reset_length
        case.checkpoint(rise + REGISTER_GUARD)
        return rise + REGISTER_GUARD + 20

    # line 0 of a frame that follows a complete one with no blanking
    cycle = program(LEAD_IN, 8)
    _, start = case.frame(cycle + REGISTER_GUARD, blur(8), (250,))
    starts, _ = case.frame(start, blur(8), (250,))
    cycle = cut(starts, 0)

    # line 1 after a period below 3 W, so the reset meets the period check, then
    # line 7, with line periods that the later frames do not use
    cycle = program(cycle, 12)
    starts, _ = case.frame(cycle + REGISTER_GUARD, blur(12), (170, 230))
    cycle = cut(starts, 1)
    cycle = program(cycle, 12)
    starts, _ = case.frame(cycle + REGISTER_GUARD, blur(12), (220,))
    cycle = cut(starts, 7)

    # two complete 8-line frames, whose last seven output lines are paced by
    # periods measured since the reset, the second with one short period
    cycle = program(cycle, 8)
    _, start = case.frame(cycle + REGISTER_GUARD, blur(8), (200,))
    case.frame(start, blur(8), (210, 212, 210, 212, 170, 212, 210, 212))
    case.end()
    return case


def check_first_line(frame_index, count):
    def check(result):
        first = [p for p in result.pixels if p.frame == frame_index and p.y == 0]
        if len(first) != count or any(p.dont_care for p in first):
            return [f"frame {frame_index}: output line 0 has {len(first)} pixels, "
                    f"{sum(p.dont_care for p in first)} unchecked, planned {count} checked"]
        return []
    return check


# FRAME_DROPS cases

def first_pixel_load(starts):
    return starts[bm.APRON] + bm.GRANT_OFFSET + bm.DROP_OFFSET


def last_pixel_load(starts, width):
    span = starts[-1] - starts[-8]
    return starts[-1] + span + bm.GRANT_OFFSET + 3 * (width - 1) + bm.DROP_OFFSET


def last_output_cycle(starts, width):
    return last_pixel_load(starts, width) - bm.DROP_OFFSET + bm.OUTPUT_OFFSET


def even(cycle):
    return cycle + cycle % 2


# Grants depend on the centre word and on the banks that the writer and the
# centre fetches take, not on the neighbours' content, so one trial run gives
# the busy banks of every slot, and each candidate centre can be tried alone.
def drops_with_word(model, pixel, word):
    _, vx, vy, coc = bm.pixel_fields(word)
    settings = pixel.settings
    offsets = bm.kernel_offsets(vx, vy, coc, model.lanes, pixel.x, pixel.y)
    classes = bm.classify_taps(offsets, pixel.x, pixel.y, settings.width, settings.lines, settings.edges)
    pending = []
    for tap, ((dx, dy), kind) in enumerate(zip(offsets, classes), start=1):
        if kind == bm.TAP_FETCH:
            slot = (pixel.slot + dy) % bm.SLOTS
            pending.append((tap, bm.bank_of(slot, pixel.x + bm.APRON + dx, model.skew)))
    _, dropped = bm.grant_slot(pending, pixel.busy, model.lanes, model.rule)
    return len(dropped)


def fit_dropping_words(case, build, words, targets):
    trial = Case(case.name, 0, case.lanes, case.skew)
    trial.records = list(case.records)
    build(trial, words)
    model = bm.BlockModel(case.lanes, case.skew)
    result = model.run(trial.records)
    pixels = {(p.frame, p.y, p.x): p for p in result.pixels}
    shapes = [(vx, vy, coc) for vx in range(-16, 16) for vy in range(-16, 16) for coc in range(16)]
    for frame, y, x in targets:
        for index in case.rng.permutation(len(shapes)):
            colours = [int(c) for c in case.rng.integers(0, 1024, size=4)]
            word = bm.pack_pixel(*colours, int(case.rng.integers(200, 800)), *shapes[index])
            if drops_with_word(model, pixels[(frame, y, x)], word):
                words[frame][y, x + bm.APRON] = word
                break
        else:
            raise SystemExit(f"{case.name}: no centre drops taps at frame {frame} line {y} x {x}")


def frame_pixels(result, frame_index):
    return {(p.y, p.x): p for p in result.pixels if p.frame == frame_index}


def check_drops_at(frame_index, spots, label):
    def check(result):
        pixels = frame_pixels(result, frame_index)
        return [f"{label}: frame {frame_index} pixel {spot} is not sent or drops no tap"
                for spot in spots if spot not in pixels or not pixels[spot].drops]
    return check


def check_load_count(count):
    def check(result):
        if len(result.frame_loads) != count:
            return [f"{len(result.frame_loads)} FRAME_DROPS loads, planned {count}"]
        return []
    return check


def case_frame_drops_back_to_back(lanes, skew):
    case = Case("frame_drops_back_to_back", 114, lanes, skew)
    width, lines, period = 480, 8, 1440
    columns = width + 14
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # Frame B follows A with no blanking, so B's output line 0 starts 3 W after A's
    # last line, and the drops of A's pixels 477 to 479 come in S0' - 5, S0' - 2
    # and S0' + 1 of B's pixel 0.
    start = cycle + REGISTER_GUARD
    while not bm.reachable(last_pixel_load([start + period * n for n in range(lines)], width)):
        start += 1
    words = [random_words(case.rng, (lines, columns), speed=4, coc_max=3) for _ in range(2)]

    def build(target, words):
        starts_a, next_start = target.frame(start, words[0], (period,))
        starts_b, _ = target.frame(next_start, words[1], (period,))
        return starts_a, starts_b

    targets = [(0, lines - 1, x) for x in range(width - 3, width)] + [(1, 0, 0)]
    fit_dropping_words(case, build, words, targets)
    starts_a, starts_b = build(case, words)

    load_a = last_pixel_load(starts_a, width)
    case.read_at_load(load_a, 0)
    case.read_frame_drops(even(load_a + 300))
    case.checks.append(check_drops_at(0, [(lines - 1, x) for x in range(width - 3, width)], "A's last pixels"))
    case.checks.append(check_drops_at(1, [(0, 0)], "B's first pixel"))
    case.checks.append(check_load_count(2))

    def check_meeting(result):
        last = frame_pixels(result, 0)[(lines - 1, width - 1)]
        first = frame_pixels(result, 1)[(0, 0)]
        if last.start + bm.DROP_OFFSET != first.start + 1:
            return [f"A's last drops in {last.start + bm.DROP_OFFSET}, B's S0 {first.start}, planned S0 + 1"]
        return []
    case.checks.append(check_meeting)
    case.end()
    return case


def case_frame_drops_number(lanes, skew):
    case = Case("frame_drops_number", 115, lanes, skew)
    width, lines, period = 16, 8, 100
    blur = lambda: random_words(case.rng, (lines, width + 14), speed=14, coc_max=7)
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # Six frames, each closed by its last pixel. The loads of frames 4 to 6 are
    # moved to cycles in which the reads below can meet them.
    start = cycle + REGISTER_GUARD
    loads = []
    for index in range(6):
        offset = {3: 0, 4: 1, 5: -20}.get(index)
        while offset is not None and not bm.reachable(
                last_pixel_load([start + period * n for n in range(lines)], width) + offset):
            start += 1
        starts, _ = case.frame(start, blur(), (period,))
        loads.append(last_pixel_load(starts, width))
        start = starts[-1] + period + 300

    # read frame 1, skip frame 2, read frame 3
    case.read_frame_drops(even(loads[0] + 200))
    case.read_frame_drops(even(loads[2] + 200))

    # read in the cycle of frame 4's load and in the cycle after frame 5's
    case.read_at_load(loads[3], 0)
    case.read_frame_drops(even(loads[3] + 200))
    case.read_at_load(loads[4], 1)

    # hold reg_req high over frame 6's load
    case.read_at_load(loads[5], -20, hold=16)
    case.read_frame_drops(even(loads[5] + 200))

    # writes to DROPS, STATUS and FRAME_DROPS leave FRAME_DROPS as it is
    quiet = even(loads[5] + 500)
    case.write(quiet, bm.REG_DROPS, 0)
    case.write(quiet + 40, bm.REG_STATUS, 0x1F)
    case.write(quiet + 80, bm.REG_FRAME_DROPS, 0xFFFFFFFF)
    case.read_frame_drops(quiet + 200)
    case.checkpoint(quiet + 320)
    case.checks.append(check_load_count(6))
    case.end()
    return case


def case_frame_drops_stop(lanes, skew):
    case = Case("frame_drops_stop", 116, lanes, skew)
    width, lines, period = 32, 10, 200
    blur = lambda: random_words(case.rng, (lines, width + 14), speed=12, coc_max=7)
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # frame 1, then a read in the vertical blanking after its last pixel
    starts_1, _ = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
    blanking = even(last_output_cycle(starts_1, width) + 20)
    case.read_frame_drops(blanking)

    # frame 2 is the last, read as its last pixels leave and after them
    start = blanking + 600
    while not bm.reachable(last_pixel_load([start + period * n for n in range(lines)], width) + 2):
        start += 1
    starts_2, _ = case.frame(start, blur(), (period,))
    load = last_pixel_load(starts_2, width)
    case.read_at_load(load, 2)
    case.read_frame_drops(even(last_output_cycle(starts_2, width) + 120))
    case.checks.append(check_load_count(2))
    case.end()
    return case


def case_frame_drops_early(lanes, skew):
    case = Case("frame_drops_early", 117, lanes, skew)
    width = 16
    columns = width + 14
    blur = lambda n: random_words(case.rng, (n, columns), speed=14, coc_max=7)
    cycle = case.settings(LEAD_IN, width=width, lines=16, edges=0, gain=64)

    # Frame G (16 lines, 600 apart) is followed early by frame F (200 apart), so
    # G's lines 11 to 15 start on F's lines 2 to 6, before their replayed times,
    # and end before F's output line 0. G's line 15 closes G, and F's closes F.
    # One late beat in each keeps both out of the bench's latency figures.
    start = cycle + REGISTER_GUARD
    words = [blur(16), blur(16)]

    def build(target, words):
        starts_g = late_beat_frame(target, start, words[0], 600)
        starts_f = late_beat_frame(target, starts_g[-1] + 1250, words[1], 200)
        return starts_g, starts_f

    # G's pixel W - 1 of line 15 has no busy bank and too few taps to drop any.
    spots = [(y, x) for y in (13, 14) for x in (0, width - 1)] + [(15, 0), (15, width - 3)]
    fit_dropping_words(case, build, words, [(0, y, x) for y, x in spots])
    starts_g, starts_f = build(case, words)
    close_g = last_pixel_cycle(starts_f[6], width) + bm.DROP_OFFSET
    case.read_frame_drops(even(close_g + 100))
    case.read_frame_drops(even(starts_f[-1] + 200))
    close_f = last_pixel_load(starts_f, width)
    case.read_frame_drops(even(close_f + 100))

    def check_late_lines(result):
        problems = []
        pixels_g = frame_pixels(result, 0)
        opening = frame_pixels(result, 1)[(0, 0)].start
        claimed = [y for y in range(16) if (y, 0) in pixels_g and
                   pixels_g[(y, 0)].start == starts_f[y - 9] + bm.GRANT_OFFSET]
        if claimed != [11, 12, 13, 14, 15] or not all(pixels_g[spot].drops for spot in spots):
            problems.append(f"G's lines on F's lines are {claimed}, planned 11 to 15 with drops")
        last = pixels_g.get((15, width - 1))
        if last is None or last.start >= opening:
            problems.append("G's line 15 does not end before F's output line 0")
        return problems
    case.checks.append(check_late_lines)

    # Frame J (10 lines) is followed by K, whose line 6 ends after 11 beats and
    # whose line 7 starts 36 cycles after it. J's line 9 starts on K's line 6, so
    # K's output line 0 cuts it before its pixel W - 1, and K's pixel 0 closes J.
    cycle = case.settings(close_f + 600, lines=10)
    starts_j = late_beat_frame(case, cycle + REGISTER_GUARD, blur(10), 200)
    words_k = blur(10)
    starts_k = [starts_j[-1] + 106 + 190 * n for n in range(7)]
    starts_k += [starts_k[6] + 36 + 190 * n for n in range(3)]
    for n, line_start in enumerate(starts_k):
        case.line(line_start, words_k[n][:11] if n == 6 else words_k[n], tuser=n == 0)
    close_j = starts_k[7] + bm.GRANT_OFFSET + bm.DROP_OFFSET
    case.read_frame_drops(even(close_j + 100))
    case.checks.append(check_cut_line(2, 9, 12))
    case.checks.append(check_load_count(4))
    case.end()
    return case


def last_pixel_cycle(anchor, width):
    return anchor + bm.GRANT_OFFSET + 3 * (width - 1)


def check_cut_line(frame_index, y, count):
    def check(result):
        line = [p for p in result.pixels if p.frame == frame_index and p.y == y]
        if len(line) != count:
            return [f"frame {frame_index}: output line {y} has {len(line)} pixels, planned {count}"]
        return []
    return check


def case_frame_drops_short(lanes, skew):
    case = Case("frame_drops_short", 118, lanes, skew)
    width, lines, period = 16, 12, 200
    blur = lambda n: random_words(case.rng, (n, width + 14), speed=14, coc_max=7)
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # frame P is whole, frame S has 9 of its 12 lines, frame E has 3, frame N is whole
    words = [blur(lines), blur(9), blur(3), blur(lines)]

    def build(target, words):
        starts_p, start = target.frame(cycle + REGISTER_GUARD, words[0], (period,))
        starts_s, start = target.frame(start + 400, words[1], (period,))
        _, start = target.frame(start + 400, words[2], (period,))
        start += 2000
        while not bm.reachable(first_pixel_load([start + period * n for n in range(8)])):
            start += 1
        starts_n, _ = target.frame(start, words[3], (period,))
        return starts_s, starts_n

    fit_dropping_words(case, build, words, [(3, 0, 0)])
    starts_s, starts_n = build(case, words)

    # FRAME_DROPS holds frame P until N's pixel 0 closes S
    case.read_frame_drops(even(starts_s[8] + bm.LATENCY + 3 * width + 200))
    case.read_at_load(first_pixel_load(starts_n), 0)
    case.read_frame_drops(even(first_pixel_load(starts_n) + 200))
    case.checks.append(check_cut_line(1, 1, width))
    case.checks.append(check_load_count(3))
    case.end()
    return case


def case_frame_drops_tuser(lanes, skew):
    case = Case("frame_drops_tuser", 119, lanes, skew)
    width, lines, period = 16, 12, 200
    blur = lambda n: random_words(case.rng, (n, width + 14), speed=14, coc_max=7)
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # frame B's line 10 is cut after 12 beats by the TUSER beat of frame C
    words = [blur(lines), blur(11), blur(lines)]

    def build(target, words):
        _, start = target.frame(cycle + REGISTER_GUARD, words[0], (period,))
        starts_b, _ = target.frame(start + 400, words[1][:10], (period,))
        line_10 = starts_b[-1] + period
        target.line(line_10, words[1][10][:12], tlast=False)
        starts_c, _ = target.frame(line_10 + 2 * 12, words[2], (period,))
        return line_10, starts_c

    fit_dropping_words(case, build, words, [(2, 0, 0)])
    line_10, starts_c = build(case, words)

    case.read_frame_drops(even(line_10 + bm.LATENCY + 3 * width + 600))
    case.read_frame_drops(even(first_pixel_load(starts_c) + 200))
    case.checks.append(check_cut_line(1, 3, width))
    case.checks.append(check_load_count(3))
    case.end()
    return case


def case_frame_drops_resets(lanes, skew):
    case = Case("frame_drops_resets", 120, lanes, skew)
    width, lines, period = 16, 8, 150
    reset_length = 16
    blur = lambda: random_words(case.rng, (lines, width + 14), speed=14, coc_max=7)

    def program(cycle):
        return case.settings(cycle, width=width, lines=lines, edges=0, gain=64)

    # frame 1 closes, then reg_rst_n spans frame 2's load and a read follows it at once
    cycle = program(LEAD_IN)
    starts_1, start = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
    case.read_frame_drops(even(last_pixel_load(starts_1, width) + 200))
    starts_2, start = case.frame(start + 300, blur(), (period,))
    load_2 = last_pixel_load(starts_2, width)
    case.reset(load_2 - 30, bm.RESET_REG, 60)
    case.read_frame_drops(load_2 + 30)

    # rst_n in frame 3's output line 3, with a read right after it
    starts_3, _ = case.frame(start + 300, blur(), (period,))
    reset_cycle = starts_3[-1] + 3 * period + bm.LATENCY + 3 * (width // 2)
    while reset_cycle % 3 != (starts_3[-1] + bm.LATENCY + 2) % 3:
        reset_cycle += 1
    case.reset(reset_cycle, bm.RESET_CLK, reset_length)
    rise = reset_cycle + reset_length
    case.read_frame_drops(rise)

    # the first frame after rst_n loads frame number 1
    cycle = program(rise + 200)
    starts_4, _ = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
    case.read_frame_drops(even(last_pixel_load(starts_4, width) + 200))
    case.checks.append(check_load_count(3))

    def check_cut_frame(result):
        if not sum(p.drops for p in result.pixels if p.frame == 2):
            return ["frame 3 drops no tap before rst_n"]
        return []
    case.checks.append(check_cut_frame)
    case.end()
    return case


# Last seven lines against the next frame

def claimed_anchor(starts_next, height, y):
    return starts_next[y + bm.APRON - height]


def replayed_anchor(starts, y):
    return starts[y] + starts[-1] - starts[-8]


# Each listed last line of a frame starts on the next frame's line of index y + 7 - H,
# the others on their replayed time, and every line of the frame is whole.
def check_last_lines(frame_index, starts, starts_next, claimed, width):
    def check(result):
        height = len(starts)
        problems = []
        for y in range(height - bm.APRON, height):
            line = [p for p in result.pixels if p.frame == frame_index and p.y == y]
            if y in claimed:
                anchor, label = claimed_anchor(starts_next, height, y), "the next frame's line"
            else:
                anchor, label = replayed_anchor(starts, y), "its replayed time"
            if not line or line[0].start != anchor + bm.GRANT_OFFSET:
                problems.append(f"frame {frame_index} line {y} does not start on {label}")
        for y in range(height):
            count = sum(1 for p in result.pixels if p.frame == frame_index and p.y == y)
            if count != width:
                problems.append(f"frame {frame_index} line {y} has {count} pixels, planned {width}")
        return problems
    return check


def check_status(status):
    def check(result):
        if result.summary[-1][1] != status:
            return [f"STATUS 0x{result.summary[-1][1]:02x} at the end, planned 0x{status:02x}"]
        return []
    return check


def case_frame_end(lanes, skew):
    case = Case("frame_end", 122, lanes, skew)

    # Frame A (W 480, 16 lines, 1,500 apart) is followed one period after its line 15 by
    # frame B (1,440 apart). A's line 9 is due on B's line 0 either way, and its lines 10 to
    # 15 start on B's lines 1 to 6, so that B's output line 0 follows A's line 15 by 3 W.
    width, lines = 480, 16
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)
    start = cycle + REGISTER_GUARD
    starts_a, _ = case.frame(start, natural_frame(case.rng, lines, width + 14, 0), (1500,))
    starts_b, _ = case.frame(start + 24000, natural_frame(case.rng, lines, width + 14, 1), (1440,))
    case.checks.append(check_last_lines(0, starts_a, starts_b, range(10, 16), width))
    case.checks.append(check_last_lines(1, starts_b, [], [], width))
    blanking = even(last_output_cycle(starts_b, width) + 100)
    case.read_frame_drops(blanking)

    # Two frames of 8 lines, whose line periods fall from 1,700 to 1,440 cycles, so that
    # B's line 7 starts before A's line 7 would have been replayed.
    lines = 8
    cycle = case.settings(blanking + 200, lines=lines)
    start = cycle + REGISTER_GUARD
    starts_a, start = case.frame(start, natural_frame(case.rng, lines, width + 14, 2), (1700,))
    starts_b, _ = case.frame(start, natural_frame(case.rng, lines, width + 14, 3), (1440,))
    case.checks.append(check_last_lines(2, starts_a, starts_b, range(2, 8), width))
    case.checks.append(check_last_lines(3, starts_b, [], [], width))
    blanking = even(last_output_cycle(starts_b, width) + 100)
    case.read_frame_drops(blanking)

    # The seven periods of frame A (W 64, 8 lines) add up to the 65,535-cycle limit, and
    # frame B starts 12,000 cycles after A's line 7 with lines 3 W apart. A's line 1 is
    # replayed, and its lines 2 to 7 start on B's lines 1 to 6.
    width = 64
    cycle = case.settings(blanking + 200, width=width)
    start = cycle + REGISTER_GUARD
    blur = lambda: random_words(case.rng, (lines, width + 14), speed=8, coc_max=5)
    starts_a, start = case.frame(start, blur(), (9362,) * 6 + (9363,))
    if starts_a[-1] - starts_a[0] != 65535:
        raise SystemExit("frame_end: A's last seven periods miss the limit")
    starts_b, _ = case.frame(starts_a[-1] + 12000, blur(), (3 * width,))
    case.checks.append(check_last_lines(4, starts_a, starts_b, range(2, 8), width))
    case.checks.append(check_last_lines(5, starts_b, [], [], width))
    case.checks.append(check_load_count(6))
    case.checks.append(check_status(0))
    case.end()
    return case


# Last seven lines after the input stops

# Each line of the frame starts on its anchor or replayed time and sends the planned
# number of pixels, the full width where none is planned.
def check_line_counts(frame_index, starts, planned, width):
    def check(result):
        height = len(starts)
        span = starts[-1] - starts[-8]
        problems = []
        lines = {line.y: line for line in result.lines if line.frame.index == frame_index}
        for y in range(height):
            anchor = starts[y + bm.APRON] if y + bm.APRON < height else starts[y] + span
            count = sum(1 for p in result.pixels if p.frame == frame_index and p.y == y)
            if y not in lines or lines[y].start != anchor + bm.GRANT_OFFSET:
                problems.append(f"frame {frame_index} line {y} does not start on its anchor")
            if count != planned.get(y, width):
                problems.append(f"frame {frame_index} line {y} has {count} pixels, "
                                f"planned {planned.get(y, width)}")
        return problems
    return check


def case_tail_cut(lanes, skew):
    case = Case("tail_cut", 125, lanes, skew)
    width, lines, period = 16, 16, 80
    blur = lambda: random_words(case.rng, (lines, width + 14), speed=8, coc_max=5)
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # fill every line slot, so that the short lines below leave words of this frame
    starts, _ = case.frame(cycle + REGISTER_GUARD, blur(), (period,))
    case.checks.append(check_last_lines(0, starts, [], [], width))
    start = last_output_cycle(starts, width) + 300

    # Lines 8, 10, 12, 13 and 14 of frame T carry one beat with TLAST, and the next
    # line follows 2, 2, 3, 5 and 2 cycles later. No input follows, so output lines 9
    # to 15 are replayed with these spacings. Of two output lines 2 cycles apart the
    # earlier sends no pixel, and of two 3 to 5 cycles apart it sends pixel 0 alone.
    gaps = {8: 2, 10: 2, 12: 3, 13: 5, 14: 2}
    words = blur()
    starts = []
    for n in range(lines):
        starts.append(start)
        if n in gaps:
            case.line(start, words[n][:1])
            start += gaps[n]
        else:
            case.line(start, words[n], tuser=n == 0)
            start += period

    # check the cut lines, the close and STATUS
    planned = {1: 0, 3: 0, 5: 1, 6: 1, 7: 0, 8: 0, 10: 0, 12: 1, 13: 1, 14: 0}
    case.checks.append(check_line_counts(1, starts, planned, width))
    case.checks.append(check_load_count(2))
    case.checks.append(check_status(bm.STATUS_LINE_LENGTH | bm.STATUS_LINE_PERIOD))
    case.end()
    return case


# FRAME_DROPS against the arm of the next frame

ARM_WIDTH = 54
ARM_LINES = 8
ARM_PERIOD_A = 182
ARM_PERIOD_B = 162
ARM_FIRST_GAP = 140


def arm_pair(case, start, gap, short_line=None):
    width, lines = ARM_WIDTH, ARM_LINES
    blur = lambda: random_words(case.rng, (lines, width + 14), speed=14, coc_max=7)
    starts_a, _ = case.frame(start, blur(), (ARM_PERIOD_A,))
    words = blur()
    starts_b = [starts_a[-1] + ARM_FIRST_GAP + gap + ARM_PERIOD_B * n for n in range(lines)]
    if short_line is not None:
        starts_b[7] = starts_b[6] + short_line
    for n, line_start in enumerate(starts_b):
        row = words[n]
        if short_line is not None and n == 6:
            row = row[:(short_line - 2) // 2 + 1]
        case.line(line_start, row, tuser=n == 0)
    return starts_a, starts_b


def last_load_on(anchor):
    return anchor + bm.GRANT_OFFSET + 3 * (ARM_WIDTH - 1) + bm.DROP_OFFSET


def check_loads(planned):
    def check(result):
        cycles = [cycle for cycle, _ in result.frame_loads]
        if cycles != planned:
            return [f"FRAME_DROPS loads in cycles {cycles}, planned {planned}"]
        return []
    return check


def check_frame_drops(frames):
    def check(result):
        return [f"frame {frame} drops no tap" for frame in frames
                if not sum(p.drops for p in result.pixels if p.frame == frame)]
    return check


def case_frame_drops_arm(lanes, skew):
    case = Case("frame_drops_arm", 123, lanes, skew)
    cycle = case.settings(LEAD_IN, width=ARM_WIDTH, lines=ARM_LINES, edges=0, gain=64)

    # Each frame B has its TUSER beat 140 + g cycles after A's line 7 and lines 3 W apart, for g
    # from 20 to 34. A's last lines start on B's lines 0 to 6, so A's line 7 is launched 3 W
    # before B's output line 0 and does not take B's arm. Both close at their last pixel, and a
    # read after B's last pixel gives B's frame number and count.
    start = cycle + REGISTER_GUARD
    loads = []
    for gap in range(20, 35):
        starts_a, starts_b = arm_pair(case, start, gap)
        loads += [last_load_on(starts_b[6]), last_pixel_load(starts_b, ARM_WIDTH)]
        read = even(last_output_cycle(starts_b, ARM_WIDTH) + 100)
        case.read_frame_drops(read)
        start = read + 300
    case.checks.append(check_loads(loads))
    case.checks.append(check_frame_drops(range(30)))
    case.end()
    return case


def case_frame_drops_cut(lanes, skew):
    case = Case("frame_drops_cut", 124, lanes, skew)
    width, lines = ARM_WIDTH, ARM_LINES
    cycle = case.settings(LEAD_IN, width=width, lines=lines, edges=0, gain=64)

    # A first frame fills the slots that the short lines of the frames B leave partly unwritten,
    # so that every centre reads a word of some line.
    starts, _ = case.frame(cycle + REGISTER_GUARD, random_words(case.rng, (lines, width + 14)), (ARM_PERIOD_A,))
    loads = [last_pixel_load(starts, width)]
    start = even(last_output_cycle(starts, width) + 300)

    # As in frame_drops_arm with g = 28, but B's line 6 ends early, so that its line 7 starts d
    # cycles after it, for d from 23 to 32. A's line 7 starts on B's line 6 and is cut by B's
    # output line 0 after (d - 3) / 3 + 1 pixels. B's pixel 0 closes A, and B's last pixel
    # closes B.
    cuts = {}
    for short_line in range(23, 33):
        starts_a, starts_b = arm_pair(case, start, 28, short_line)
        loads += [starts_b[7] + bm.GRANT_OFFSET + bm.DROP_OFFSET, last_pixel_load(starts_b, width)]
        cuts[2 * len(cuts) + 1] = (short_line - 3) // 3 + 1
        read = even(last_output_cycle(starts_b, width) + 100)
        case.read_frame_drops(read)
        start = read + 300
    for frame, count in cuts.items():
        case.checks.append(check_cut_line(frame, lines - 1, count))
    case.checks.append(check_loads(loads))
    case.checks.append(check_frame_drops(range(1, 21)))
    case.checks.append(check_status(bm.STATUS_LINE_LENGTH | bm.STATUS_LINE_PERIOD))
    case.end()
    return case


CASES = {
    "workload": case_workload,
    "shapes": case_shapes,
    "random": case_random,
    "flat": case_flat,
    "depth_edge": case_depth_edge,
    "diagonal": case_diagonal,
    "static": case_static,
    "min_period": case_min_period,
    "frames": case_frames,
    "resets": case_resets,
    "line_resets": case_line_resets,
    "registers": case_registers,
    "errors": case_errors,
    "frame_drops_back_to_back": case_frame_drops_back_to_back,
    "frame_drops_number": case_frame_drops_number,
    "frame_drops_stop": case_frame_drops_stop,
    "frame_drops_early": case_frame_drops_early,
    "frame_drops_short": case_frame_drops_short,
    "frame_drops_tuser": case_frame_drops_tuser,
    "frame_drops_resets": case_frame_drops_resets,
    "lines_1080p60": case_lines_1080p60,
    "frame_end": case_frame_end,
    "frame_drops_arm": case_frame_drops_arm,
    "frame_drops_cut": case_frame_drops_cut,
    "tail_cut": case_tail_cut,
}

# cases that only the 125 MHz grade needs
GRADE_CASES = {8.0: ["lines_1080p60"]}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("names", nargs="*", help="cases to write (all when empty)")
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4, 5))
    parser.add_argument("--skew", default=",".join(str(v) for v in bm.BANK_SKEW),
                        help="bank skew F as eight comma-separated values")
    parser.add_argument("--clk-period-ns", type=float, default=bm.DEFAULT_CLK_PERIOD_NS,
                        choices=sorted(CASE_FOLDERS), help="clk period of the testbench runs")
    args = parser.parse_args()
    skew = tuple(int(v) for v in args.skew.split(","))
    if sorted(skew) != list(range(8)):
        raise SystemExit("the bank skew must be a permutation of 0 .. 7")
    period = args.clk_period_ns
    bm.set_clk_period(period)
    cases_dir = CASE_FOLDERS[period]
    grade_cases = GRADE_CASES.get(period, [])
    other_grades = [name for names in GRADE_CASES.values() for name in names if name not in grade_cases]
    names = args.names or [name for name in CASES if name not in other_grades]
    print(f"writing {len(names)} cases to {cases_dir} for a clk period of {period} ns with LANES = {args.lanes}, "
          f"skew {skew}", flush=True)
    total = 0
    for name in names:
        print(f"case {name}", flush=True)
        outcome = write_case(CASES[name](args.lanes, skew), cases_dir)
        total += outcome[6]

    # The testbench takes a folder without this file for the default period.
    if period != bm.DEFAULT_CLK_PERIOD_NS:
        with open(os.path.join(cases_dir, PERIOD_FILE), "w") as handle:
            handle.write(f"{period:.1f}\n")
    print(f"done, {total / 1024 / 1024:.2f} MiB written")


if __name__ == "__main__":
    sys.exit(main())
