#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py: unit-test vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import stx_model as m  # noqa: E402

FEEDER_COLUMNS = 14
BT_RANDOM_SETS = 6


def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def write_hex(path, values, bits):
    with open(path, "w") as f:
        for value in values:
            f.write(hex_line(value, bits) + "\n")


# ============================================================================
# Feeder
# ============================================================================

def random_cell(rng):
    pick = rng.random()
    if pick < 0.1:
        disparity = rng.choice([0, 1, 3, 4, 1023, 1024, 2047])
    else:
        disparity = rng.randrange(2048)
    valid = 1 if rng.random() < 0.8 else 0
    scores = [rng.randrange(32) for _ in range(m.CLASSES)]
    reserved = rng.getrandbits(22)
    return m.pack_cell(disparity, valid, scores) | (reserved << 42)


def feeder_vectors(rng, out):
    ground = [rng.getrandbits(32) for _ in range(m.ROWS)]
    # Some rows sit near the cell disparities so that every residual range
    # is reached.
    for r in range(0, m.ROWS, 7):
        ground[r] = (ground[r] & ~0x7FF) | rng.choice([0, 2047, 1000])

    beats, words, totals, settings = [], [], [], []
    for _ in range(FEEDER_COLUMNS):
        cells = [random_cell(rng) for _ in range(m.ROWS)]
        entries = m.prefix_column(cells, ground)
        beats += m.column_beats(cells)
        words += m.prefix_words(entries)
        totals.append(m.pack_entry(entries[m.ROWS]))
        settings.append(rng.getrandbits(m.SET_W))

    write_hex(os.path.join(out, "feeder_ground.hex"), ground, 32)
    write_hex(os.path.join(out, "feeder_beats.hex"), beats, 128)
    write_hex(os.path.join(out, "feeder_words.hex"), words, m.PWORD_W)
    write_hex(os.path.join(out, "feeder_totals.hex"), totals, m.ENTRY_W)
    write_hex(os.path.join(out, "feeder_settings.hex"), settings, m.SET_W)


# ============================================================================
# Backtracker
# ============================================================================

def column_sums(rng):
    """SD and N of P[1] to P[256] for a random column."""
    sums, disparity, count = [], 0, 0
    for _ in range(m.ROWS):
        if rng.random() < 0.8:
            disparity += rng.randrange(2048)
            count += 1
        sums.append((disparity, count))
    return sums


def records_for(segments, rng):
    """Records whose walk gives exactly the segments, top segment first."""
    sums = column_sums(rng)
    starts = [[rng.randrange(v + 1) for _ in range(m.CLASSES)] for v in range(m.ROWS)]
    preds = [[rng.randrange(m.CLASSES) for _ in range(m.CLASSES)] for _ in range(m.ROWS)]
    for i, (u, v, c) in enumerate(segments):
        starts[v][c] = u
        if i + 1 < len(segments):
            preds[u - 1][c] = segments[i + 1][2]
    records = []
    for v in range(m.ROWS):
        best = segments[0][2] if v == m.ROWS - 1 else 0
        records.append(m.pack_record(starts[v], preds[v], best, sums[v][0], sums[v][1]))
    return records


def segmentation(rng, kind):
    if kind == "rows":
        bounds = list(range(m.ROWS))
    elif kind == "full":
        bounds = [0]
    else:
        cuts = rng.sample(range(1, m.ROWS), rng.randrange(1, 40))
        bounds = [0] + sorted(cuts)
    segments = []
    ends = bounds[1:] + [m.ROWS]
    for u, end in zip(bounds, ends):
        segments.append((u, end - 1, rng.randrange(m.CLASSES)))
    return list(reversed(segments))


def solved_records(rng):
    cells = [random_cell(rng) for _ in range(m.ROWS)]
    ground = [rng.randrange(2048) for _ in range(m.ROWS)]
    settings = m.Settings(
        hmax=rng.choice([0, 1, 16, 100, 256, 300]),
        class_kind=rng.getrandbits(12),
        start_prior=tuple(rng.randrange(1 << 12) for _ in range(m.CLASSES)),
        trans=tuple(tuple(rng.randrange(1 << 10) for _ in range(3)) for _ in range(3)))
    return m.solve_column(m.prefix_column(cells, ground), settings).records


def backtrack_vectors(rng, out):
    sets = [records_for(segmentation(rng, "rows"), rng),
            records_for(segmentation(rng, "full"), rng)]
    for _ in range(BT_RANDOM_SETS):
        sets.append(records_for(segmentation(rng, "random"), rng))
    sets.append(solved_records(rng))
    sets.append(records_for(segmentation(rng, "rows"), rng))
    sets.append(solved_records(rng))

    records, expected, counts = [], [], []
    for k, recs in enumerate(sets):
        column = (37 * k + 5) % 1024
        records += recs
        segments = m.backtrack(recs)
        counts.append(len(segments))
        for s in segments:
            expected.append(m.pack_stixel(m.Stixel(
                s.start, s.end, s.cls, 0, s.count, column, s.start == 0))
                | (s.disparity_sum << 64))
    write_hex(os.path.join(out, "bt_records.hex"), records, m.REC_W)
    write_hex(os.path.join(out, "bt_expected.hex"), expected, 64 + m.DISP_W)
    write_hex(os.path.join(out, "bt_counts.hex"), counts, 16)
    with open(os.path.join(out, "bt_sets.txt"), "w") as f:
        f.write("{}\n".format(len(sets)))


# ============================================================================
# Writer
# ============================================================================

def rounding_cases():
    """Sums that land on and next to a rounding boundary."""
    half = 1 << (m.MEAN_FRACTION - 1)
    cases = []
    for n in (3, 7, 11, 13, 37, 129, 255):
        r = m.MEAN_RECIPROCAL[n]
        best = sorted(range(1, 2047 * n), key=lambda sd: abs((sd * r) % (2 * half) - half))
        cases += [(sd, n) for sd in best[:4]]
    return cases


def writer_vectors(rng, out):
    segs = []
    for n in range(0, m.ROWS + 1):
        segs.append((rng.randrange(2048 * max(n, 1)), n))
    segs += [(0, 0), (12345, 0), ((1 << 19) - 1, 0), ((1 << 19) - 1, 1), (2047, 1),
             (2048, 1), (2047 * 256, 256), ((1 << 19) - 1, 256), (4095, 2), (4096, 2)]
    segs += rounding_cases()
    for _ in range(300):
        n = rng.randrange(1, m.ROWS + 1)
        segs.append((rng.randrange(min(2048 * n, 1 << 19)), n))

    inputs, expected = [], []
    for i, (sd, n) in enumerate(segs):
        start = rng.randrange(m.ROWS)
        end = rng.randrange(m.ROWS)
        cls = rng.randrange(8)
        column = rng.randrange(1024)
        last = rng.randrange(2)
        word = (start | (end << 8) | (cls << 16) | (sd << 19) | (n << 38)
                | (column << 47) | (last << 57))
        inputs.append(word)
        expected.append(m.pack_stixel(m.Stixel(
            start, end, cls, m.mean_disparity(sd, n), n, column, last)))
    write_hex(os.path.join(out, "wr_inputs.hex"), inputs, 64)
    write_hex(os.path.join(out, "wr_expected.hex"), expected, 64)
    with open(os.path.join(out, "wr_count.txt"), "w") as f:
        f.write("{}\n".format(len(segs)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    feeder_vectors(rng, args.out)
    backtrack_vectors(rng, args.out)
    writer_vectors(rng, args.out)


if __name__ == "__main__":
    main()
