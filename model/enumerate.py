#!/usr/bin/env python3
# Bank skew and grant rule enumeration

import argparse
import itertools
import multiprocessing
import os
import sys
import time

import numpy as np

import blr_model as bm

NO_BANK = 15
SKEWS = {
    "linear": (0, 1, 2, 3, 4, 5, 6, 7),
    "gray": bm.GRAY_SKEW,
    "bitrev": (0, 4, 2, 6, 1, 5, 3, 7),
    "chosen": bm.BANK_SKEW,
}
TAP_ORDERS = {
    "table": None,
    "reversed": "reverse",
    "B first": "axis_b",
}
RULES = (bm.RULE_MOST_LOADED, bm.RULE_TAP_ORDER)


# Kernel tables

def shape_list():
    return [(vx, vy, coc) for vx in range(-16, 16) for vy in range(-16, 16) for coc in range(16)]


def kernel_tables(lanes):
    """Offsets and fetch bits of every shape, for both checkerboard parities."""
    shapes = shape_list()
    parities = 2 if any(sign == 0 for _, _, sign in bm.TAP_TABLES[lanes]) else 1
    taps = len(bm.TAP_TABLES[lanes])
    dx = np.zeros((len(shapes), parities, taps), dtype=np.int64)
    dy = np.zeros_like(dx)
    fetch = np.zeros(dx.shape, dtype=bool)
    for i, (vx, vy, coc) in enumerate(shapes):
        for parity in range(parities):
            offsets = bm.kernel_offsets(vx, vy, coc, lanes, parity, 0)
            seen = {(0, 0)}
            for t, offset in enumerate(offsets):
                dx[i, parity, t], dy[i, parity, t] = offset
                fetch[i, parity, t] = offset not in seen
                seen.add(offset)
    return shapes, dx, dy, fetch


def slot_banks(dx, dy, fetch, skew):
    """Tap banks for every centre slot s mod 8, centre column 0 mod 8 (rotation symmetry)."""
    skew = np.asarray(skew)
    banks = []
    for s in range(8):
        bank = (dx + skew[(s + dy) % 8]) % 8
        banks.append(np.where(fetch, bank, NO_BANK))
    return np.stack(banks, axis=2)


# Occupancy patterns

def occupancy_patterns():
    """(name, writer bank offset) pairs; the writer bank runs over all 8 banks."""
    patterns = [("none", 0)]
    for bank in range(8):
        patterns.append(("one", bank))
    for bank in range(8):
        patterns.append(("two", bank))
    return patterns


def busy_masks(kind, writer_bank, centre_bank):
    """Busy banks per grant position k for centre-fetch banks centre_bank (array)."""
    count = len(centre_bank)
    busy = np.zeros((count, 3, 8), dtype=bool)
    rows = np.arange(count)
    if kind == "none":
        busy[rows, 0, centre_bank] = True
    elif kind == "one":
        busy[rows, 0, centre_bank] = True
        busy[:, 1, writer_bank] = True
    else:
        moved = centre_bank == writer_bank
        busy[:, 0, writer_bank] = True
        busy[rows[~moved], 0, centre_bank[~moved]] = True
        busy[rows[moved], 1, centre_bank[moved]] = True
        busy[:, 2, (writer_bank + 1) % 8] = True
    return busy


# Grant rules, vectorized

def grant_most_loaded(bank, pending, busy, lanes):
    taps = bank.shape[1]
    index = np.arange(taps)
    for k in range(3):
        capacity = bm.grant_capacity(k, lanes)
        onehot = pending[:, :, None] & (bank[:, :, None] == np.arange(8))
        count = onehot.sum(axis=1)
        first = np.where(count > 0, onehot.argmax(axis=1), taps)
        eligible = (count > 0) & ~busy[:, k, :]
        score = np.where(eligible, count * 32 - first, -1)
        rank = (score[:, None, :] > score[:, :, None]).sum(axis=2)
        granted = eligible & (rank < capacity)
        cleared = (onehot & (index[None, :, None] == first[:, None, :]) & granted[:, None, :]).any(axis=2)
        pending = pending & ~cleared
    return pending.sum(axis=1)


def grant_tap_order(bank, pending, busy, lanes):
    rows = np.arange(len(bank))
    for k in range(3):
        capacity = bm.grant_capacity(k, lanes)
        taken = busy[:, k, :].copy()
        granted_count = np.zeros(len(bank), dtype=np.int64)
        for t in range(bank.shape[1]):
            tap_bank = np.minimum(bank[:, t], 7)
            grant = pending[:, t] & ~taken[rows, tap_bank] & (granted_count < capacity)
            taken[rows[grant], tap_bank[grant]] = True
            granted_count += grant
            pending[:, t] &= ~grant
    return pending.sum(axis=1)


def drops_for(keys, centre_bank, kind, writer_bank, lanes, rule):
    bank = keys
    pending = keys != NO_BANK
    busy = busy_masks(kind, writer_bank, centre_bank)
    if rule == bm.RULE_MOST_LOADED:
        return grant_most_loaded(bank, pending, busy, lanes)
    return grant_tap_order(bank, pending.copy(), busy, lanes)


# Evaluation

def unique_rows(banks, centre_bank):
    """Pack each tap-bank row and its centre bank into one key, 4 bits a value."""
    rows = np.concatenate([banks, centre_bank[:, None]], axis=1).astype(np.int64)
    shifts = 4 * np.arange(rows.shape[1], dtype=np.int64)
    keys = (rows << shifts).sum(axis=1)
    unique, inverse = np.unique(keys, return_inverse=True)
    unpacked = (unique[:, None] >> shifts) & 0xF
    return unpacked[:, :-1], unpacked[:, -1], inverse.reshape(-1)


def evaluate(lanes, skew, rule, tables, patterns=None):
    """Drops for every shape, parity, slot and occupancy pattern."""
    shapes, dx, dy, fetch = tables
    banks = slot_banks(dx, dy, fetch, skew)
    centre = (2 + np.asarray(skew)) % 8
    centre_bank = np.broadcast_to(centre[None, None, :], banks.shape[:3]).reshape(-1)
    unique_banks, unique_centre, inverse = unique_rows(banks.reshape(-1, banks.shape[-1]), centre_bank)
    patterns = patterns or occupancy_patterns()
    drops = np.zeros((len(patterns),) + banks.shape[:3], dtype=np.int64)
    for p, (kind, writer_bank) in enumerate(patterns):
        result = drops_for(unique_banks, unique_centre, kind, writer_bank, lanes, rule)
        drops[p] = result[inverse].reshape(banks.shape[:3])
    return patterns, drops


def reorder_taps(tables, lanes, order):
    """Permute the tap columns; duplicates stay unfetched wherever they fall."""
    shapes, dx, dy, fetch = tables
    count = dx.shape[-1]
    if order is None:
        index = list(range(count))
    elif order == "reverse":
        index = list(reversed(range(count)))
    else:
        axis = [entry[0] for entry in bm.TAP_TABLES[lanes]]
        index = [t for t in range(count) if axis[t] == "B"] + [t for t in range(count) if axis[t] == "A"]
    return shapes, dx[..., index], dy[..., index], fetch[..., index]


def pattern_weights(patterns):
    weights = []
    for kind, _ in patterns:
        weights.append(1 / 3 if kind == "none" else 1 / 24)
    return np.asarray(weights)


def summarize(patterns, drops):
    weights = pattern_weights(patterns)
    per_pattern_mean = drops.reshape(len(patterns), -1).mean(axis=1)
    kinds = {}
    for (kind, _), value, worst in zip(patterns, per_pattern_mean, drops.reshape(len(patterns), -1).max(axis=1)):
        entry = kinds.setdefault(kind, [[], []])
        entry[0].append(value)
        entry[1].append(worst)
    mean = float((weights * per_pattern_mean).sum())
    worst = int(drops.max())
    by_kind = {kind: (float(np.mean(v[0])), float(np.max(v[0])), int(np.max(v[1]))) for kind, v in kinds.items()}
    # mean over banks for each writer kind, worst over shapes and slots
    worst_mean_banks = {}
    for kind in ("none", "one", "two"):
        select = [i for i, (k, _) in enumerate(patterns) if k == kind]
        worst_mean_banks[kind] = float(drops[select].mean(axis=0).max())
    share = float((weights * (drops > 0).reshape(len(patterns), -1).mean(axis=1)).sum())
    return mean, worst, by_kind, worst_mean_banks, share


def worst_shapes(shapes, patterns, drops, count=12, by_worst=False):
    # worst over slot, parity and writer pattern; mean over the same
    per_shape_worst = drops.max(axis=(0, 2, 3))
    weights = pattern_weights(patterns)
    per_shape_mean = np.tensordot(weights, drops, axes=(0, 0)).mean(axis=(1, 2))
    if by_worst:
        order = np.lexsort((-per_shape_mean, -per_shape_worst))
    else:
        order = np.lexsort((-per_shape_worst, -per_shape_mean))
    rows = []
    for i in order[:count]:
        rows.append((shapes[i], int(per_shape_worst[i]), float(per_shape_mean[i])))
    at_worst = int((per_shape_worst == per_shape_worst.max()).sum())
    return rows, at_worst


def rank_skew(skew):
    patterns, drops = evaluate(4, skew, bm.RULE_MOST_LOADED, search_tables)
    mean, worst, _, _, _ = summarize(patterns, drops)
    return worst, mean, skew


def search_permutations(tables, limit):
    """Rank every skew with F[0] = 0 for LANES = 4, most loaded bank first."""
    global search_tables
    search_tables = tables
    skews = [(0,) + tail for tail in itertools.permutations(range(1, 8))]
    with multiprocessing.Pool(max(1, os.cpu_count() - 1)) as pool:
        results = pool.map(rank_skew, skews, chunksize=16)
    results.sort(key=lambda r: (r[0], r[1]))
    return results[:limit], results


def main():
    parser = argparse.ArgumentParser(description="enumerate drops over every kernel shape")
    parser.add_argument("--output", default=None, help="write the tables to this file")
    parser.add_argument("--search", action="store_true", help="rank every skew for LANES = 4 (slow)")
    args = parser.parse_args()

    start = time.time()
    report = []

    def emit(line=""):
        print(line, flush=True)
        report.append(line)

    skews = dict(SKEWS)
    tables = {}
    for lanes in (3, 4, 5):
        print(f"building kernel tables for LANES = {lanes}", flush=True)
        tables[lanes] = kernel_tables(lanes)

    ranking = None
    if args.search:
        print("ranking every skew with F[0] = 0 for LANES = 4", flush=True)
        best, ranking = search_permutations(tables[4], 5)

    emit("Drops per pixel over every (vx, vy, coc), taps inside the frame, EDGES = 0")
    emit("")
    emit("Slot model: grant k = 0, 1, 2 uses macro cycle k of the slot. The writer takes no cycle,")
    emit("macro cycle 1 on bank w ('one'), or macro cycles 0 and 2 on banks w and w+1 ('two').")
    emit("The centre fetch of pixel x+2 (same slot, column + 2) takes macro cycle 0, or 1 when the")
    emit("writer holds its bank in cycle 0. Every slot s mod 8 of the centre line, both checkerboard")
    emit("parities and every writer bank w are enumerated. The centre column is fixed at 0 mod 8:")
    emit("a column shift rotates every bank alike and w already runs over all 8 banks.")
    emit("Mean: shapes, slots and parities uniform; no writer, one write and two writes each take 1/3")
    emit("of the pixels (as in a 1,481-cycle line), writer bank uniform (mean over banks).")
    emit("Worst: maximum over shapes, slots, parities, writer patterns and writer banks.")
    emit("worst bank-mean: the worst (shape, slot, parity) when the writer bank is averaged out.")
    emit("pixels>0: share of pixels that drop at least one tap, weighted as the mean.")
    emit("")
    header = (f"{'LANES':>5} {'skew':8} {'rule':12} {'worst':>5} {'mean':>7} "
              f"{'mean none':>9} {'mean one':>8} {'mean two':>8} {'worst bank-mean':>15} {'pixels>0':>8}")
    emit(header)
    emit("-" * len(header))
    for lanes in (3, 4, 5):
        for skew_name, skew in skews.items():
            for rule in RULES:
                patterns, drops = evaluate(lanes, skew, rule, tables[lanes])
                mean, worst, by_kind, bank_mean, share = summarize(patterns, drops)
                emit(f"{lanes:5d} {skew_name:8} {rule:12} {worst:5d} {mean:7.4f} "
                     f"{by_kind['none'][0]:9.4f} {by_kind['one'][0]:8.4f} {by_kind['two'][0]:8.4f} "
                     f"{max(bank_mean.values()):15.3f} {share:8.4f}")
        emit("")

    for skew_name in ("gray", "chosen"):
        patterns, drops = evaluate(4, skews[skew_name], bm.RULE_MOST_LOADED, tables[4])
        emit(f"Shapes with the most drops, LANES = 4, {skew_name} skew {skews[skew_name]}, most loaded first")
        emit("(worst and mean over slots, parities and writer patterns)")
        emit(f"{'vx':>4} {'vy':>4} {'coc':>4} {'worst':>6} {'mean':>7}    {'vx':>4} {'vy':>4} {'coc':>4} "
             f"{'worst':>6} {'mean':>7}")
        by_mean, at_worst = worst_shapes(tables[4][0], patterns, drops, 10)
        by_worst, _ = worst_shapes(tables[4][0], patterns, drops, 10, by_worst=True)
        for ((vx, vy, coc), worst, mean), ((wx, wy, wc), worst2, mean2) in zip(by_mean, by_worst):
            emit(f"{vx:4d} {vy:4d} {coc:4d} {worst:6d} {mean:7.3f}    {wx:4d} {wy:4d} {wc:4d} {worst2:6d} {mean2:7.3f}")
        emit("(left: highest mean first, right: highest worst first)")
        emit(f"shapes reaching the worst case of {int(drops.max())} drops: {at_worst} of {drops.shape[1]}")
        histogram = np.bincount(drops.reshape(-1), minlength=drops.max() + 1) / drops.size
        emit("share of (shape, slot, parity, pattern) cases by drops: "
             + ", ".join(f"{n}: {share:.4f}" for n, share in enumerate(histogram)))
        emit("")

    emit("Tap order variants, LANES = 4 (duplicates are never fetched, whatever their place)")
    emit(f"{'skew':8} {'tap order':10} {'rule':12} {'worst':>5} {'mean':>7}")
    for skew_name in ("gray", "chosen"):
        for order_name, order in TAP_ORDERS.items():
            reordered = reorder_taps(tables[4], 4, order)
            for rule in RULES:
                patterns, drops = evaluate(4, skews[skew_name], rule, reordered)
                mean, worst, _, _, _ = summarize(patterns, drops)
                emit(f"{skew_name:8} {order_name:10} {rule:12} {worst:5d} {mean:7.4f}")
    emit("")

    if ranking is not None:
        gray_rank = [r[2] for r in ranking].index(tuple(bm.GRAY_SKEW)) + 1
        best_worst = ranking[0][0]
        tied = sum(1 for r in ranking if r[0] == best_worst and abs(r[1] - ranking[0][1]) < 1e-9)
        emit(f"Search over all {len(ranking)} skews with F[0] = 0, LANES = 4, most loaded first:")
        emit(f"best worst {best_worst}, best mean {ranking[0][1]:.4f}, reached by {tied} skews:")
        for worst, mean, skew in ranking[:tied]:
            emit(f"  {skew}")
        emit(f"gray ranks {gray_rank} (worst {ranking[gray_rank - 1][0]}, mean {ranking[gray_rank - 1][1]:.4f})")
        for worst in sorted(set(r[0] for r in ranking)):
            emit(f"  skews with worst {worst}: {sum(1 for r in ranking if r[0] == worst)}")
        emit("")

    emit(f"run time {time.time() - start:.0f} s")

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    sys.exit(main())
