#!/usr/bin/env python3
# Reference model self-check

import argparse
import os
import re
import sys

import numpy as np

import blr_model as bm
import enumerate as en
import normalizer as nz

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

failures = []
passes = 0


def expect(name, got, want):
    if got != want:
        failures.append(f"{name}: got {got}, expected {want}")
        print(f"FAIL {name}: got {got}, expected {want}")
    else:
        global passes
        passes += 1
        print(f"pass {name}")


# Check direction bins
def check_direction_bins(broken):
    cases = {
        (0, 0): 0, (5, 1): 0, (3, 2): 1, (3, -2): 7, (1, 1): 2, (-1, 1): 6, (2, 3): 2,
        (1, 3): 3, (-1, -3): 3, (0, 5): 4, (-16, 15): 6, (-16, 0): 0,
    }
    if broken:
        cases[(3, 2)] = 2
    for (vx, vy), want in cases.items():
        expect(f"direction bin of ({vx}, {vy})", bm.direction_bin(vx, vy), want)


# Check tap offsets worked by hand
def check_tap_offsets():
    expect("taps of v (5,-5) coc 0, LANES 4, even", bm.kernel_offsets(5, -5, 0, 4, 0, 0),
           [(-1, 1), (1, -1), (0, 0), (0, 0), (-1, 1), (1, -1), (0, 0), (0, 0), (-2, 2), (2, -2), (-1, 1)])
    expect("taps of v (12,0) coc 3, LANES 4, odd", bm.kernel_offsets(12, 0, 3, 4, 1, 0),
           [(2, 0), (-2, 0), (0, 2), (0, -2), (4, 0), (-4, 0), (0, 3), (0, -3), (6, 0), (-6, 0), (-3, 0)])
    classes = bm.classify_taps(bm.kernel_offsets(5, -5, 0, 4, 0, 0), 10, 10, 480, 1080, 0)
    expect("fetched taps of v (5,-5) coc 0", [i + 1 for i, c in enumerate(classes) if c == bm.TAP_FETCH],
           [1, 2, 9, 10])
    classes = bm.classify_taps(bm.kernel_offsets(12, 0, 3, 4, 1, 0), 0, 1, 480, 1080, 1)
    expect("tap classes at x 0, y 1, left edge", classes[3:10],
           [bm.TAP_OUT_OF_FRAME, bm.TAP_FETCH, bm.TAP_OUT_OF_PICTURE, bm.TAP_FETCH, bm.TAP_OUT_OF_FRAME,
            bm.TAP_FETCH, bm.TAP_OUT_OF_PICTURE])


# Check Booth products
def check_booth():
    expect("booth(200, 100; 9, 9, 8) worked by hand", bm.booth(200, 100, 9, 9, 8), 79)
    expect("booth(100, 200; 10, 8, 4) worked by hand", bm.booth(100, 200, 10, 8, 4), 1250)
    expect("booth(0, 42; 9, 9, 8) clamps to 0", bm.booth(0, 42, 9, 9, 8), 0)

    # error bound against the exact product, every operand pair
    for na, nb, drop, bound in ((10, 8, 4, 1.0), (9, 9, 8, 2.0)):
        worst = 0.0
        for a in range(1 << na):
            for b in range(1 << nb):
                worst = max(worst, abs(bm.booth(a, b, na, nb, drop) - a * b / (1 << drop)))
        expect(f"booth {na}x{nb} drop {drop}, error within {bound}", worst <= bound, True)


# Check a flat area and a static picture through the whole model
def flat_stream(word, lines=8, width=16, period=60):
    records = [bm.reg_write(10, bm.REG_WIDTH, width), bm.reg_write(50, bm.REG_LINES, lines)]
    start = 500
    for n in range(lines):
        for column in range(width + 14):
            records.append(bm.beat(start + 2 * column, word, int(n == 0 and column == 0),
                                   int(column == width + 13)))
        start += period
    records.append(bm.checkpoint(start + 2000, is_end=True))
    return bm.BlockModel().run(records)


def check_flat():
    word = bm.pack_pixel(2, 1023, 511, 7, 300, 4, -3, 5)
    result = flat_stream(word)
    colours = bm.pixel_colours(word)
    exact = all(p.sums == [p.weight_sum * c for c in colours] for p in result.pixels)
    expect("flat area: N = D * colour on every pixel", exact, True)
    expect("flat area: D above 256", min(p.weight_sum for p in result.pixels) > 256, True)
    expect("flat area: pixel count", len(result.pixels), 8 * 16)
    first = result.pixels[0]
    expect("flat area: first output cycle", first.output_cycle, 500 + 7 * 60 + bm.LATENCY)

    word = bm.pack_pixel(513, 2, 1000, 64, 800, 0, 0, 0)
    result = flat_stream(word)
    same = all(p.weight_sum == 256 and p.sums == [256 * c for c in bm.pixel_colours(word)]
               for p in result.pixels)
    expect("static picture: output equals input", same, True)
    expect("static picture: no drops", result.summary[-1][:2], (0, 0))
    expect("static picture: FRAME_DROPS of frame 1", result.summary[-1][2], 0x01000000)


# Check FRAME_DROPS on two blurred frames through the whole model
def blurred_frames(reads=(), frames=2, lines=8, width=16, period=100):
    rng = np.random.default_rng(5)
    records = [bm.reg_write(10, bm.REG_WIDTH, width), bm.reg_write(50, bm.REG_LINES, lines)]
    starts = []
    start = 501
    for frame in range(frames):
        starts.append([start + period * n for n in range(lines)])
        for n, line_start in enumerate(starts[-1]):
            for column in range(width + 14):
                vx, vy = (int(v) for v in rng.integers(-16, 16, size=2))
                word = bm.pack_pixel(column, n, frame, 0, 500, vx, vy, 7)
                records.append(bm.beat(line_start + 2 * column, word, int(n == 0 and column == 0),
                                       int(column == width + 13)))
        start += lines * period + 300
    records += [bm.frame_read(cycle) for cycle in reads]
    records.append(bm.checkpoint(start + 2000, is_end=True))
    return bm.BlockModel().run(records), starts


def check_frame_drops():
    result, starts = blurred_frames()
    closing = [s[-1] + 7 * 100 + bm.GRANT_OFFSET + 3 * 15 + bm.DROP_OFFSET for s in starts]
    counts = [sum(p.drops for p in result.pixels if p.frame == f) for f in range(2)]
    expect("FRAME_DROPS loads in the drop cycle of each last pixel", [c for c, _ in result.frame_loads], closing)
    expect("FRAME_DROPS loads count and frame number", [w for _, w in result.frame_loads],
           [1 << 24 | counts[0], 2 << 24 | counts[1]])
    expect("blurred frames drop taps", min(counts) > 0, True)
    expect("FRAME_DROPS at the end", result.summary[-1][2], 2 << 24 | counts[1])

    # reads performed in the cycle of the first load and in the cycle after it
    first = closing[0]
    result, _ = blurred_frames(reads=(first - bm.READ_DELAY, first - bm.READ_DELAY + 2))
    expect("a read in the cycle of a load returns the old value", result.summary[0][2], 0)
    expect("a read after a load returns the new value", result.summary[1][2], 1 << 24 | counts[0])

    # pixel 0 of the first line after the arm takes it, and pixel W - 1 of line H - 1 then closes
    registers = bm.RegisterFile()
    settings = bm.Settings(width=16, lines=10)

    def count(frame, y, x, drops):
        pixel = bm.PixelTrace(frame, y, x, 0, 0, 0)
        pixel.settings = settings
        pixel.drops = drops
        registers.count_frame_drops(pixel, len(registers.loads))

    count(0, 0, 0, 1)
    count(0, 1, 0, 2)
    registers.arm_close()
    count(0, 2, 0, 4)
    count(0, 9, 15, 8)
    count(1, 0, 0, 16)
    expect("arm taken by line 2: A closed by its last pixel", [w for _, w in registers.loads], [0x0100000f])

    # a line 0 that comes before the last pixel drops the close and closes the frame itself
    count(1, 1, 0, 1)
    registers.arm_close()
    count(1, 2, 0, 2)
    count(2, 0, 0, 4)
    count(1, 9, 15, 8)
    count(2, 9, 15, 1)
    expect("line 0 before the last pixel: B closed by C's pixel 0, C never by event 1",
           [w for _, w in registers.loads], [0x0100000f, 0x02000013])

    # line 0 of a frame of 8 lines takes the arm of its own line 7
    registers.arm_close()
    count(3, 0, 0, 2)
    count(3, 9, 15, 1)
    expect("arm taken by line 0: D's pixel 0 closes C, D's last pixel closes D", [w for _, w in registers.loads],
           [0x0100000f, 0x02000013, 0x0300000d, 0x04000003])
    registers.reset()
    expect("rst_n clears FRAME_DROPS", registers.read(bm.REG_FRAME_DROPS), 0)
    registers.arm_close()
    count(4, 0, 0, 3)
    count(4, 9, 15, 0)
    expect("the first frame after rst_n loads frame number 1", registers.read(bm.REG_FRAME_DROPS), 0x01000003)


# Check the last seven lines against the next frame's lines, worked by hand
def check_tail_anchors():
    records = [bm.reg_write(10, bm.REG_WIDTH, 16), bm.reg_write(50, bm.REG_LINES, 8)]
    starts = {0: [500 + 200 * n for n in range(8)]}
    starts[1] = [starts[0][7] + 450 + 60 * n for n in range(8)]
    for frame, cycles in starts.items():
        for n, line_start in enumerate(cycles):
            for column in range(30):
                records.append(bm.beat(line_start + 2 * column, 0, int(n == 0 and column == 0), int(column == 29)))
    records.append(bm.checkpoint(starts[1][7] + 2000, is_end=True))
    result = bm.BlockModel().run(records)
    offsets = {frame: [line.start - bm.GRANT_OFFSET - starts[frame][7] for line in result.lines
                       if line.frame.index == frame and line.y >= 1]
               for frame in starts}
    expect("A's last lines: replayed, then on B's lines 2 to 6", offsets[0], [200, 400, 570, 630, 690, 750, 810])
    expect("B's last lines replayed, as the input stops", offsets[1], [60, 120, 180, 240, 300, 360, 420])
    expect("no output line cut", result.summary[-1][1], 0)


# Check the vectorized grant rules against the scalar ones
def check_grant_rules():
    rng = np.random.default_rng(7)
    mismatches = 0
    for rule in en.RULES:
        for lanes in (3, 4, 5):
            taps = 3 * lanes - 1
            for kind in ("none", "one", "two"):
                count = 300
                bank = rng.integers(0, 8, size=(count, taps))
                bank[rng.random((count, taps)) < 0.3] = en.NO_BANK
                centre = rng.integers(0, 8, size=count)
                writer = int(rng.integers(0, 8))
                vector = en.drops_for(bank, centre, kind, writer, lanes, rule)
                busy = en.busy_masks(kind, writer, centre)
                for i in range(count):
                    pending = [(t + 1, int(b)) for t, b in enumerate(bank[i]) if b != en.NO_BANK]
                    busy_lists = [list(np.flatnonzero(busy[i, k])) for k in range(3)]
                    _, dropped = bm.grant_slot(pending, busy_lists, lanes, rule)
                    mismatches += len(dropped) != vector[i]
    expect("vectorized grant rules agree with the scalar model", mismatches, 0)


# Check the stimulus format round trip
def check_formats():
    records = [bm.reg_write(3, bm.REG_GAIN, 17), bm.beat(10, 0x123456789ABCDEF0, 1, 0),
               bm.reset(20, bm.RESET_REG, 9), bm.checkpoint(40, is_end=True)]
    lines = bm.stim_lines(records)
    expect("stim record of a beat", lines[1], "20007000123456789abcdef0")
    parsed = bm.parse_stim_lines(lines)
    expect("stim round trip", [(r.cycle, r.kind, r.tuser, r.tlast, r.addr, r.data) for r in parsed],
           [(r.cycle, r.kind, r.tuser, r.tlast, r.addr, r.data) for r in records])
    expect("stim record width", {len(line) for line in lines}, {24})


# Check the normalizer model against its tables, the Booth model and the one-code rule
def rtl_table(text, name):
    body = re.search(name + r"\s*\[64\]\s*=\s*'\{([^}]*)\}", text).group(1)
    return [int(v) for v in re.findall(r"'d(\d+)", body)]


def check_normalizer():
    with open(os.path.join(ROOT, "rtl", "blr_normalizer.sv")) as handle:
        text = handle.read()
    bases, slopes = nz.tables()
    expect("reciprocal bases equal the RTL table", list(bases), rtl_table(text, "RECIPROCAL_BASE"))
    expect("reciprocal slopes equal the RTL table", list(slopes), rtl_table(text, "RECIPROCAL_SLOPE"))

    expect("normalize 1023 * 256 / 256", int(nz.normalize(1023 * 256, 256)), 1023)
    expect("normalize 0 / 3840", int(nz.normalize(0, 3840)), 0)
    expect("normalize 100000 / 300 rounds to 333", int(nz.normalize(100000, 300)), 333)
    expect("segment of D 257 and 1023", [int(nz.segment_of(257)), int(nz.segment_of(1023))], [0, 63])

    # the table path for one multiplicand and the Booth model
    rng = np.random.default_rng(11)
    a = rng.integers(8192, 16384, 2000)
    b = rng.integers(0, 1 << 15, 2000)
    rows = nz.fixed_width_product(a, b, 14, 15, 13)
    expect("normalizer product equals booth(a, b; 14, 15, 13)",
           bool((rows == [bm.booth(int(x), int(y), 14, 15, 13) for x, y in zip(a, b)]).all()), True)
    single = [int(nz.fixed_width_product(int(x), int(y), 14, 15, 13)) for x, y in zip(a[:300], b[:300])]
    expect("normalizer product with one multiplicand", single, [int(v) for v in rows[:300]])

    # every colour sum of some weight sums in each octave
    worst = 0.0
    within = True
    for weight in (256, 257, 383, 511, 512, 767, 1023, 1024, 1500, 2047, 2048, 3000, 3840):
        numerators = np.arange(0, 1023 * weight + 1)
        within &= bool(nz.passes(numerators, weight).all())
        worst = max(worst, float(np.abs(nz.code_error(numerators, weight)).max()))
    expect("normalizer within one code of N / D", within, True)
    expect("normalizer error below 0.68 code", worst < 0.68, True)
    expect("normalizer corners cover the 64 segments", len(nz.corner_weights(257, 1023)), 64)


def main():
    parser = argparse.ArgumentParser(description="self-check of the reference model")
    parser.add_argument("--break-expected", action="store_true",
                        help="pass one wrong expected value to show that the check can fail")
    args = parser.parse_args()
    check_direction_bins(args.break_expected)
    check_tap_offsets()
    check_booth()
    check_flat()
    check_frame_drops()
    check_tail_anchors()
    check_grant_rules()
    check_formats()
    check_normalizer()
    print(f"{passes} passed, {len(failures)} failed")
    if failures:
        print(f"model check failed: {len(failures)} failures")
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
