#!/usr/bin/env python3
# ============================================================================
# gen_columns.py: prefix words, settings and expected results per column
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import stx_model as model  # noqa: E402


def hex_line(value, width):
    return format(value, "0{}x".format((width + 3) // 4))


def random_column(rng, style):
    cells = []
    if style == "runs":
        row = 0
        while row < model.ROWS:
            length = rng.randint(4, 60)
            disparity = rng.randrange(2048)
            cheap = rng.randrange(model.CLASSES)
            for _ in range(min(length, model.ROWS - row)):
                scores = [rng.randint(0, 4) if c == cheap else rng.randint(10, 31)
                          for c in range(model.CLASSES)]
                noisy = max(0, min(2047, disparity + rng.randint(-24, 24)))
                cells.append(model.pack_cell(noisy, rng.random() < 0.9, scores))
                row += 1
    else:
        for _ in range(model.ROWS):
            cells.append(model.pack_cell(rng.randrange(2048), rng.random() < 0.85,
                                         [rng.randrange(32) for _ in range(model.CLASSES)]))
    return cells


def random_settings(rng, index):
    hmax = [256, 1, 40, 0, 257, 9][index % 6]
    return model.Settings(
        hmax, rng.randrange(1 << model.KIND_W),
        tuple(rng.randrange(1 << 12) for _ in range(model.CLASSES)),
        tuple(tuple(rng.randrange(1 << 12) for _ in range(3)) for _ in range(3)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--columns", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    prefix_lines, total_lines, set_lines, state_lines, record_lines = [], [], [], [], []
    for n in range(args.columns):
        cells = random_column(rng, "runs" if n % 2 == 0 else "noise")
        ground = [rng.randrange(2048) for _ in range(model.ROWS)]
        settings = random_settings(rng, n)
        entries = model.prefix_column(cells, ground)
        solution = model.solve_column(entries, settings)

        prefix_lines += [hex_line(word, model.PWORD_W) for word in model.prefix_words(entries)]
        total_lines.append(hex_line(model.pack_entry(entries[model.ROWS]), model.ENTRY_W))
        set_lines.append(hex_line(model.pack_settings(settings), model.SET_W))
        state_lines += [hex_line(model.pack_state(state), model.STATE_W)
                        for state in solution.state[:model.ROWS]]
        record_lines += [hex_line(record, model.REC_W) for record in solution.records]

    os.makedirs(args.out, exist_ok=True)
    for name, lines in (("prefix", prefix_lines), ("total", total_lines), ("settings", set_lines),
                        ("state", state_lines), ("records", record_lines)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
