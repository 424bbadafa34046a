#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py: stimulus and expected candidates for the tile testbench
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import stx_model as model  # noqa: E402

# ---- vector line layout, from bit 0 ------------------------------------------
FIELDS = (
    ("valid", 1), ("first", 1), ("last", 1), ("mask", 1),
    ("start", model.ROW_W), ("kind", model.KIND_W),
    ("prefix", model.ENTRY_W), ("end", model.ENTRY_W),
    ("we", 1), ("index", 5), ("data", model.STATE_W),
    ("expect", 1), ("cand", model.CAND_W), ("stop", 1),
)
LINE_W = sum(width for _, width in FIELDS)
DIGITS = (LINE_W + 3) // 4

MAX_DISP = (1 << model.DISP_CELL_W) - 1
MAX_SCORE = (1 << model.SCORE_W) - 1
ENTRIES = model.WORDS


def pack_line(values):
    word = 0
    lsb = 0
    for name, width in FIELDS:
        value = values.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << lsb
        lsb += width
    return word


# ============================================================================
# Columns
# ============================================================================

def make_cells(rng, style):
    cells = []
    level = rng.randrange(MAX_DISP + 1)
    for r in range(model.ROWS):
        scores = [rng.randrange(MAX_SCORE + 1) for _ in range(model.CLASSES)]
        if style == "random":
            cell = (rng.randrange(MAX_DISP + 1), rng.random() < 0.8, scores)
        elif style == "flat":
            if rng.random() < 0.05:
                level = rng.randrange(MAX_DISP + 1)
            cell = (level, True, scores)
        elif style == "wild":
            cell = (MAX_DISP if r % 2 else 0, True, [MAX_SCORE] * model.CLASSES)
        elif style == "dense":
            cell = (rng.randrange(MAX_DISP + 1), True, scores)
        elif style == "empty":
            cell = (rng.randrange(MAX_DISP + 1), False, [0] * model.CLASSES)
        else:
            raise ValueError(style)
        cells.append(model.Cell(*cell))
    return cells


def make_column(rng, style):
    if style == "crafted":
        return make_crafted(rng)
    cells = make_cells(rng, style)
    ground = [rng.randrange(MAX_DISP + 1) for _ in range(model.ROWS)]
    return model.prefix_column(cells, ground)


def make_crafted(rng):
    # Fields grow independently within their widths, so N*SQ - SD*SD can be
    # negative, which no column of cells gives. Multiples of 64 in SQ put
    # one-row segments on the rounding edge of O.
    entry = model.ZERO_ENTRY
    entries = [entry]
    for _ in range(model.ROWS):
        valid = rng.random() < 0.7
        entry = model.PrefixEntry(
            tuple(s + rng.randrange(MAX_SCORE + 1) for s in entry.S),
            entry.N + valid,
            entry.SD + (rng.choice((0, rng.randrange(MAX_DISP + 1))) if valid else 0),
            entry.SQ + (rng.choice((0, rng.randrange(64), 64 * rng.randrange(1 << 12),
                                    MAX_DISP * MAX_DISP)) if valid else 0),
            entry.G + rng.randrange(256), entry.K + rng.randrange(256))
        entries.append(entry)
    return entries


def random_state(rng):
    choice = rng.random()
    if choice < 0.1:
        return [model.COST_MASK] * model.CLASSES
    if choice < 0.2:
        return [rng.choice((0, model.COST_SAT, model.COST_MASK)) for _ in range(model.CLASSES)]
    if choice < 0.5:
        return [rng.randrange(1 << 12) for _ in range(model.CLASSES)]
    return [rng.randrange(1 << model.COST_W) for _ in range(model.CLASSES)]


# ============================================================================
# Stimulus
# ============================================================================

class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.state = [[0] * model.CLASSES for _ in range(ENTRIES)]
        self.best = None
        self.recent = []
        self.stats = dict.fromkeys(("end rows", "model rows", "writes", "same-cycle bypass",
                                    "next-cycle bypass", "negative W", "flat", "saturated D",
                                    "saturated C", "ties", "N = 0", "N = 1", "N = 256"), 0)

    # ---- one cycle ---------------------------------------------------------
    def garbage(self):
        rng = self.rng
        return {"first": rng.randrange(2), "last": rng.randrange(2), "mask": rng.randrange(2),
                "start": rng.randrange(1 << model.ROW_W), "kind": rng.randrange(1 << model.KIND_W),
                "prefix": rng.getrandbits(model.ENTRY_W), "end": rng.getrandbits(model.ENTRY_W),
                "index": rng.randrange(ENTRIES), "data": rng.getrandbits(model.STATE_W)}

    def line(self, issue=None, write=None):
        values = self.garbage()
        self.recent = self.recent[-1:] + [None]
        if write is not None:
            index, costs = write
            self.state[index] = list(costs)
            self.recent[-1] = index
            self.stats["writes"] += 1
            values.update(we=1, index=index, data=model.pack_state(costs))
        if issue is not None:
            values.update(issue)
            values["valid"] = 1
            self.evaluate(values)
        self.lines.append(values)

    def evaluate(self, values):
        stats = self.stats
        u = values["start"]
        if values["mask"]:
            costs = [model.COST_MASK] * model.CLASSES
        else:
            q = model.entry_difference(values["end_entry"], values["prefix_entry"])
            d = model.data_cost(q, values["kind"])
            e = self.state[u >> 3]
            costs = [min(e[c] + d[c], model.COST_SAT) for c in range(model.CLASSES)]
            objects = [c for c, kind in enumerate(model.decode_kinds(values["kind"])) if kind & 1]
            stats["same-cycle bypass"] += self.recent[-1] == u >> 3
            stats["next-cycle bypass"] += self.recent[0] == u >> 3
            stats["negative W"] += bool(objects) and model.signed_variance(q) < 0
            stats["flat"] += bool(objects) and q.N > 1 and model.signed_variance(q) == 0
            stats["saturated D"] += any(d[c] == model.COST_SAT for c in objects)
            stats["saturated C"] += any(e[c] + d[c] >= model.COST_SAT for c in range(model.CLASSES))
            stats["N = 0"] += q.N == 0
            stats["N = 1"] += bool(objects) and q.N == 1 and model.signed_variance(q) > 0
            stats["N = 256"] += q.N == model.ROWS
        if values["first"]:
            self.best = [(cost, u) for cost in costs]
        else:
            stats["ties"] += any(cost == self.best[c][0] for c, cost in enumerate(costs))
            self.best = [(cost, u) if cost < self.best[c][0] else self.best[c]
                         for c, cost in enumerate(costs)]
        if values["last"]:
            values["expect"] = 1
            values["cand"] = model.pack_candidate(self.best)
            stats["end rows"] += 1

    def idle(self, count=1):
        for _ in range(count):
            self.line()

    # ---- row state ---------------------------------------------------------
    def fill_state(self, costs=None):
        for index in range(ENTRIES):
            self.line(write=(index, costs if costs is not None else random_state(self.rng)))

    # ---- one end row -------------------------------------------------------
    def end_row(self, prefix, k, v, kinds, hmax, extra_mask=0.0, stall=0.0, writes=0.0,
                targeted=False, check_model=True):
        rng = self.rng
        schedule = model.issue_schedule(v, hmax)
        clean = True
        for word, first, last, masked in schedule:
            u = model.TILES * word + k
            mask = (masked >> k) & 1
            if not mask and rng.random() < extra_mask:
                mask = 1
                clean = False
            while rng.random() < stall:
                self.line(write=self.random_write() if rng.random() < writes else None)
                clean = False
            write = None
            if targeted and rng.random() < 0.4:
                write = (min((u >> 3) + rng.randrange(3), ENTRIES - 1), random_state(rng))
            elif rng.random() < writes:
                write = self.random_write()
            if write is not None:
                clean = False
            issue = {"first": int(first), "last": int(last), "mask": mask, "start": u,
                     "kind": kinds, "prefix": model.pack_entry(prefix[u]),
                     "end": model.pack_entry(prefix[v + 1]),
                     "prefix_entry": prefix[u], "end_entry": prefix[v + 1]}
            self.line(issue=issue, write=write)
        if clean and check_model:
            self.check_against_model(prefix, k, v, kinds, hmax)

    def random_write(self):
        return (self.rng.randrange(ENTRIES), random_state(self.rng))

    def check_against_model(self, prefix, k, v, kinds, hmax):
        settings = model.Settings(hmax=hmax, class_kind=kinds)
        state = [self.state[u >> 3] for u in range(model.ROWS)]
        expected = model.tile_candidate(k, v, prefix, state, settings)
        if expected != self.best:
            raise AssertionError(f"running minimum differs from the model at v = {v}")
        self.stats["model rows"] += 1

    # ---- scenarios ---------------------------------------------------------
    def random_columns(self, count):
        rng = self.rng
        for _ in range(count):
            style = rng.choice(("random", "random", "flat", "wild", "dense", "empty", "crafted"))
            prefix = make_column(rng, style)
            k = rng.randrange(model.TILES)
            kinds = rng.randrange(1 << model.KIND_W)
            hmax = rng.choice((0, 1, 5, 17, 64, 256, 300, rng.randrange(512)))
            for _ in range(rng.randrange(4, 10)):
                v = rng.randrange(model.ROWS)
                self.end_row(prefix, k, v, kinds, hmax, extra_mask=0.1, stall=0.15, writes=0.1)
                if rng.random() < 0.5:
                    self.idle(rng.randrange(1, 4))

    def full_count(self):
        # N = 256 needs start row 0, so tile 0 over the whole column.
        prefix = make_column(self.rng, "dense")
        self.fill_state()
        self.end_row(prefix, 0, model.ROWS - 1, 0xFFF, 256)
        self.end_row(prefix, 0, model.ROWS - 1, 0x555, 256)
        self.end_row(prefix, 3, model.ROWS - 1, 0xD5D, 256)

    def empty_segments(self):
        # N = 0 and zero scores: every data cost is 0 and equal row states tie.
        prefix = make_column(self.rng, "empty")
        self.fill_state([7] * model.CLASSES)
        for v in (255, 130, 7, 8, 63):
            self.end_row(prefix, self.rng.randrange(model.TILES), v, 0x9E4, 256)
        self.fill_state([model.COST_MASK] * model.CLASSES)
        self.end_row(prefix, 2, 200, 0x555, 256)

    def flat_segments(self):
        prefix = make_column(self.rng, "flat")
        self.fill_state([0] * model.CLASSES)
        for v in range(0, model.ROWS, 9):
            self.end_row(prefix, self.rng.randrange(model.TILES), v, 0xFFF, 256)

    def crafted(self):
        prefix = make_column(self.rng, "crafted")
        self.fill_state()
        for v in (255, 200, 77, 12, 3):
            self.end_row(prefix, self.rng.randrange(model.TILES), v, 0xFFF, 256)
        # Short segments reach N = 1, where R = 65536.
        for v in range(8, model.ROWS, 8):
            self.end_row(prefix, v % model.TILES, v, 0xFFF, 3)

    def saturation(self):
        prefix = make_column(self.rng, "wild")
        self.fill_state()
        for v in (255, 254, 100, 31):
            self.end_row(prefix, self.rng.randrange(model.TILES), v, 0xD55, 256)
        self.fill_state([model.COST_MASK] * model.CLASSES)
        self.end_row(prefix, 1, 255, 0x9E4, 256)

    def back_to_back(self):
        prefix = make_column(self.rng, "random")
        self.fill_state()
        k = self.rng.randrange(model.TILES)
        for v in range(0, 40):
            self.end_row(prefix, k, v, model.DEFAULT_CLASS_KIND, 256)
        for v in range(200, 256):
            self.end_row(prefix, k, v, 0x9E4, 9)

    def bypass(self):
        # Writes to the entry of the very issue, and to entries read one and
        # two issues later, inside end rows.
        prefix = make_column(self.rng, "random")
        self.fill_state()
        for _ in range(30):
            v = self.rng.randrange(model.ROWS)
            self.end_row(prefix, self.rng.randrange(model.TILES), v, self.rng.randrange(4096),
                         256, targeted=True)
        k = 5
        v = 255
        for lead in range(4):
            for word in range(v // 8 + 1):
                u = 8 * word + k
                issue = {"first": int(word == 0), "last": int(word == v // 8), "mask": 0,
                         "start": u, "kind": 0x9E4, "prefix": model.pack_entry(prefix[u]),
                         "end": model.pack_entry(prefix[v + 1]),
                         "prefix_entry": prefix[u], "end_entry": prefix[v + 1]}
                target = word + lead
                write = (target, [0] * model.CLASSES) if target < ENTRIES else None
                self.line(issue=issue, write=write)
            self.fill_state()

    def run(self, columns):
        self.idle(3)
        self.fill_state()
        self.full_count()
        self.empty_segments()
        self.flat_segments()
        self.crafted()
        self.saturation()
        self.back_to_back()
        self.bypass()
        self.random_columns(columns)
        self.idle(2)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, default=12)
    args = parser.parse_args()

    generator = Generator(args.seed)
    generator.run(args.columns)
    generator.lines.append({"stop": 1})

    with open(args.output, "w") as handle:
        for values in generator.lines:
            handle.write(f"{pack_line(values):0{DIGITS}x}\n")

    counts = ", ".join(f"{name} {count}" for name, count in generator.stats.items())
    print(f"gen_vectors: {len(generator.lines)} lines; {counts}")
    missing = [name for name, count in generator.stats.items() if count == 0]
    if missing:
        raise SystemExit(f"gen_vectors: no case of {', '.join(missing)}")


if __name__ == "__main__":
    main()
