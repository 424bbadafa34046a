# ============================================================================
# stx_model.py: bit-exact reference model of the stixel extractor
# ============================================================================

from collections import namedtuple
from dataclasses import dataclass, field

# ---- sizes -----------------------------------------------------------------
ROWS = 256
TILES = 8
WORDS = ROWS // TILES
WORD_W = 5
BEATS = ROWS // 2
CLASSES = 6

# ---- costs -----------------------------------------------------------------
COST_W = 20
COST_SAT = (1 << COST_W) - 2
COST_MASK = (1 << COST_W) - 1

# ---- class kinds -----------------------------------------------------------
KIND_GROUND = 0
KIND_OBJECT = 1
KIND_SKY = 2

# ---- field widths and offsets ----------------------------------------------
CELL_DISP_LSB = 0
CELL_VALID_BIT = 11
CELL_SCORE_LSB = 12
SCORE_W = 5
DISP_CELL_W = 11
SCORE_SUM_W = 13
COUNT_W = 9
DISP_W = 19
SQ_W = 30
RES_W = 16
ROW_W = 8

SCORE_LSB = 0
COUNT_LSB = 78
DISP_LSB = 87
SQ_LSB = 106
GRES_LSB = 136
SRES_LSB = 152
ENTRY_W = 168
PWORD_W = ENTRY_W * TILES

CAND_CLASS_W = COST_W + ROW_W
CAND_W = CAND_CLASS_W * CLASSES
STATE_W = COST_W * CLASSES

REC_CLASS_W = 11
REC_BEST_LSB = 66
REC_DISP_LSB = 69
REC_CNT_LSB = 88
REC_W = 128

STX_START_LSB = 0
STX_END_LSB = 8
STX_CLASS_LSB = 16
STX_MEAN_LSB = 19
STX_COUNT_LSB = 30
STX_COL_LSB = 39
STX_LAST_BIT = 49
MEAN_W = 11
COL_W = 10

HMAX_W = 9
KIND_W = 12
PRIOR_W = 20
TRANS_W = 16
SET_HMAX = 0
SET_KIND = 9
SET_START = 21
SET_TRANS = 141
SET_W = 285

DEFAULT_CLASS_KIND = 0x954


def _mask(width):
    return (1 << width) - 1


def _field(value, lsb, width):
    return (value >> lsb) & _mask(width)


def _put(value, lsb, width):
    if value < 0 or value > _mask(width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << lsb


# ============================================================================
# Cells and beats
# ============================================================================

Cell = namedtuple("Cell", "disparity valid scores")


def pack_cell(disparity, valid, scores):
    word = _put(disparity, CELL_DISP_LSB, DISP_CELL_W) | _put(int(bool(valid)), CELL_VALID_BIT, 1)
    for c, score in enumerate(scores):
        word |= _put(score, CELL_SCORE_LSB + SCORE_W * c, SCORE_W)
    return word


def unpack_cell(word):
    scores = tuple(_field(word, CELL_SCORE_LSB + SCORE_W * c, SCORE_W) for c in range(CLASSES))
    return Cell(_field(word, CELL_DISP_LSB, DISP_CELL_W), _field(word, CELL_VALID_BIT, 1), scores)


def pack_beat(low_cell, high_cell):
    return (low_cell & _mask(64)) | ((high_cell & _mask(64)) << 64)


def column_beats(cells):
    return [pack_beat(cells[2 * k], cells[2 * k + 1]) for k in range(len(cells) // 2)]


def beats_to_cells(beats):
    cells = []
    for beat in beats:
        cells.append(beat & _mask(64))
        cells.append((beat >> 64) & _mask(64))
    return cells


# ============================================================================
# Row quantities and prefix entries
# ============================================================================

RowQuantities = namedtuple("RowQuantities", "scores n sd sq rg rs")
PrefixEntry = namedtuple("PrefixEntry", "S N SD SQ G K")

ZERO_ENTRY = PrefixEntry((0,) * CLASSES, 0, 0, 0, 0, 0)


def row_quantities(cell, ground):
    if not isinstance(cell, Cell):
        cell = unpack_cell(cell)
    g = ground & _mask(DISP_CELL_W)
    d = cell.disparity
    if cell.valid:
        return RowQuantities(cell.scores, 1, d, d * d,
                             min(abs(d - g) // 4, 255), min(d // 4, 255))
    return RowQuantities(cell.scores, 0, 0, 0, 0, 0)


def prefix_column(cells, ground):
    entry = ZERO_ENTRY
    entries = [entry]
    for r, cell in enumerate(cells):
        q = row_quantities(cell, ground[r])
        entry = PrefixEntry(tuple(a + b for a, b in zip(entry.S, q.scores)),
                            entry.N + q.n, entry.SD + q.sd, entry.SQ + q.sq,
                            entry.G + q.rg, entry.K + q.rs)
        entries.append(entry)
    return entries


def entry_difference(end, start):
    return PrefixEntry(tuple(a - b for a, b in zip(end.S, start.S)),
                       end.N - start.N, end.SD - start.SD, end.SQ - start.SQ,
                       end.G - start.G, end.K - start.K)


def pack_entry(entry):
    word = 0
    for c, s in enumerate(entry.S):
        word |= _put(s, SCORE_LSB + SCORE_SUM_W * c, SCORE_SUM_W)
    word |= _put(entry.N, COUNT_LSB, COUNT_W)
    word |= _put(entry.SD, DISP_LSB, DISP_W)
    word |= _put(entry.SQ, SQ_LSB, SQ_W)
    word |= _put(entry.G, GRES_LSB, RES_W)
    word |= _put(entry.K, SRES_LSB, RES_W)
    return word


def unpack_entry(word):
    return PrefixEntry(
        tuple(_field(word, SCORE_LSB + SCORE_SUM_W * c, SCORE_SUM_W) for c in range(CLASSES)),
        _field(word, COUNT_LSB, COUNT_W), _field(word, DISP_LSB, DISP_W),
        _field(word, SQ_LSB, SQ_W), _field(word, GRES_LSB, RES_W),
        _field(word, SRES_LSB, RES_W))


def packed_prefix(entries):
    return [pack_entry(e) for e in entries]


def pack_prefix_word(entries, word):
    value = 0
    for j in range(TILES):
        value |= pack_entry(entries[TILES * word + j]) << (ENTRY_W * j)
    return value


def unpack_prefix_word(value):
    return [unpack_entry((value >> (ENTRY_W * j)) & _mask(ENTRY_W)) for j in range(TILES)]


def prefix_words(entries):
    return [pack_prefix_word(entries, w) for w in range((len(entries) - 1) // TILES)]


# ============================================================================
# Reciprocals and data cost
# ============================================================================

COST_FRACTION = 16
MEAN_FRACTION = 24
OBJECT_SHIFT = 22


def reciprocal(n, fraction=COST_FRACTION):
    if n == 0:
        return 0
    return ((1 << fraction) + n // 2) // n


COST_RECIPROCAL = [reciprocal(n, COST_FRACTION) for n in range(ROWS + 1)]
MEAN_RECIPROCAL = [reciprocal(n, MEAN_FRACTION) for n in range(ROWS + 1)]


def signed_variance(q):
    return q.N * q.SQ - q.SD * q.SD


def object_term(q):
    w = signed_variance(q)
    return 0 if w <= 0 else (w * COST_RECIPROCAL[q.N]) >> OBJECT_SHIFT


def decode_kinds(class_kind):
    if isinstance(class_kind, int):
        return tuple((class_kind >> (2 * c)) & 3 for c in range(CLASSES))
    return tuple(class_kind)


def effective_kind(kind):
    return KIND_OBJECT if kind == 3 else kind


def data_cost(q, kinds):
    kinds = decode_kinds(kinds)
    terms = (q.G, object_term(q), q.K, object_term(q))
    return [min(q.S[c] + terms[kinds[c]], COST_SAT) for c in range(CLASSES)]


def mean_disparity(disparity_sum, count):
    if count == 0:
        return 0
    rounding = 1 << (MEAN_FRACTION - 1)
    return min((disparity_sum * MEAN_RECIPROCAL[count] + rounding) >> MEAN_FRACTION, 2047)


# ============================================================================
# Settings
# ============================================================================

@dataclass
class Settings:
    hmax: int = 256
    class_kind: int = DEFAULT_CLASS_KIND
    start_prior: tuple = (0,) * CLASSES
    trans: tuple = ((0,) * 3,) * 3

    @property
    def kinds(self):
        return decode_kinds(self.class_kind)


def effective_height(hmax, rows=ROWS):
    if hmax == 0:
        return 1
    return rows if hmax > rows else hmax


def pack_settings(settings):
    word = _put(settings.hmax, SET_HMAX, HMAX_W) | _put(settings.class_kind, SET_KIND, KIND_W)
    for c, prior in enumerate(settings.start_prior):
        word |= _put(prior, SET_START + PRIOR_W * c, PRIOR_W)
    for a in range(3):
        for b in range(3):
            word |= _put(settings.trans[a][b], SET_TRANS + TRANS_W * (3 * a + b), TRANS_W)
    return word


def unpack_settings(word):
    return Settings(
        _field(word, SET_HMAX, HMAX_W), _field(word, SET_KIND, KIND_W),
        tuple(_field(word, SET_START + PRIOR_W * c, PRIOR_W) for c in range(CLASSES)),
        tuple(tuple(_field(word, SET_TRANS + TRANS_W * (3 * a + b), TRANS_W)
                    for b in range(3)) for a in range(3)))


# ============================================================================
# Candidate bus, row state, record and stixel word
# ============================================================================

Record = namedtuple("Record", "starts preds best disparity_sum count")
Segment = namedtuple("Segment", "start end cls disparity_sum count")
Stixel = namedtuple("Stixel", "start end cls mean count column last")


def pack_candidate(pairs):
    word = 0
    for c, (cost, start) in enumerate(pairs):
        word |= _put(cost, CAND_CLASS_W * c, COST_W)
        word |= _put(start, CAND_CLASS_W * c + COST_W, ROW_W)
    return word


def unpack_candidate(word):
    return [(_field(word, CAND_CLASS_W * c, COST_W),
             _field(word, CAND_CLASS_W * c + COST_W, ROW_W)) for c in range(CLASSES)]


def pack_state(costs):
    word = 0
    for c, cost in enumerate(costs):
        word |= _put(cost, COST_W * c, COST_W)
    return word


def unpack_state(word):
    return [_field(word, COST_W * c, COST_W) for c in range(CLASSES)]


def pack_record(starts, preds, best, disparity_sum, count):
    word = 0
    for c in range(CLASSES):
        word |= _put(starts[c], REC_CLASS_W * c, ROW_W)
        word |= _put(preds[c], REC_CLASS_W * c + ROW_W, 3)
    word |= _put(best, REC_BEST_LSB, 3)
    word |= _put(disparity_sum, REC_DISP_LSB, DISP_W)
    word |= _put(count, REC_CNT_LSB, COUNT_W)
    return word


def unpack_record(word):
    return Record(
        [_field(word, REC_CLASS_W * c, ROW_W) for c in range(CLASSES)],
        [_field(word, REC_CLASS_W * c + ROW_W, 3) for c in range(CLASSES)],
        _field(word, REC_BEST_LSB, 3), _field(word, REC_DISP_LSB, DISP_W),
        _field(word, REC_CNT_LSB, COUNT_W))


def pack_stixel(stixel):
    return (_put(stixel.start, STX_START_LSB, ROW_W) | _put(stixel.end, STX_END_LSB, ROW_W)
            | _put(stixel.cls, STX_CLASS_LSB, 3) | _put(stixel.mean, STX_MEAN_LSB, MEAN_W)
            | _put(stixel.count, STX_COUNT_LSB, COUNT_W)
            | _put(stixel.column, STX_COL_LSB, COL_W)
            | _put(int(bool(stixel.last)), STX_LAST_BIT, 1))


def unpack_stixel(word):
    return Stixel(_field(word, STX_START_LSB, ROW_W), _field(word, STX_END_LSB, ROW_W),
                  _field(word, STX_CLASS_LSB, 3), _field(word, STX_MEAN_LSB, MEAN_W),
                  _field(word, STX_COUNT_LSB, COUNT_W), _field(word, STX_COL_LSB, COL_W),
                  _field(word, STX_LAST_BIT, 1))


# ============================================================================
# Recursion
# ============================================================================

@dataclass
class Solution:
    cost: list = field(default_factory=list)
    start: list = field(default_factory=list)
    state: list = field(default_factory=list)
    pred: list = field(default_factory=list)
    best: int = 0
    records: list = field(default_factory=list)


def transition(costs, settings):
    kinds = [effective_kind(k) for k in settings.kinds]
    state, preds = [], []
    for c in range(CLASSES):
        best_cost, best_class = None, 0
        for previous in range(CLASSES):
            value = min(costs[previous] + settings.trans[kinds[previous]][kinds[c]], COST_SAT)
            if best_cost is None or value < best_cost:
                best_cost, best_class = value, previous
        state.append(best_cost)
        preds.append(best_class)
    return state, preds


def top_class(costs):
    best = 0
    for c in range(1, CLASSES):
        if costs[c] < costs[best]:
            best = c
    return best


def solve_column(prefix, settings):
    rows = len(prefix) - 1
    height = effective_height(settings.hmax, rows)
    kinds = settings.kinds
    sums = [[e.S[c] for e in prefix] for c in range(CLASSES)]
    counts = [e.N for e in prefix]
    disparities = [e.SD for e in prefix]
    squares = [e.SQ for e in prefix]
    grounds = [e.G for e in prefix]
    skies = [e.K for e in prefix]

    solution = Solution()
    solution.state.append(list(settings.start_prior))
    for v in range(rows):
        end = v + 1
        best_cost = [COST_MASK] * CLASSES
        best_start = [0] * CLASSES
        first = True

        # Data cost inlined for speed; tile_candidate() goes through
        # data_cost() and the unit tests compare the two.
        for u in range(max(0, v - height + 1), end):
            n = counts[end] - counts[u]
            sd = disparities[end] - disparities[u]
            variance = n * (squares[end] - squares[u]) - sd * sd
            obj = (variance * COST_RECIPROCAL[n]) >> OBJECT_SHIFT if variance > 0 else 0
            terms = (grounds[end] - grounds[u], obj, skies[end] - skies[u], obj)
            state = solution.state[u]
            for c in range(CLASSES):
                d = min(sums[c][end] - sums[c][u] + terms[kinds[c]], COST_SAT)
                candidate = min(state[c] + d, COST_SAT)
                if first or candidate < best_cost[c]:
                    best_cost[c] = candidate
                    best_start[c] = u
            first = False
        solution.cost.append(best_cost)
        solution.start.append(best_start)
        if v < rows - 1:
            state, preds = transition(best_cost, settings)
            solution.state.append(state)
            solution.pred.append(preds)
        else:
            solution.pred.append([0] * CLASSES)

    solution.best = top_class(solution.cost[rows - 1])
    for v in range(rows):
        solution.records.append(pack_record(
            solution.start[v], solution.pred[v],
            solution.best if v == rows - 1 else 0,
            prefix[v + 1].SD, prefix[v + 1].N))
    return solution


# ============================================================================
# Issue schedule and tile view
# ============================================================================

def issue_schedule(v, hmax, rows=ROWS):
    height = effective_height(hmax, rows)
    last = v // TILES
    issues = []
    for word in range(last + 1):
        masked = 0
        for k in range(TILES):
            u = TILES * word + k
            if u > v or v - u + 1 > height:
                masked |= 1 << k
        issues.append((word, word == 0, word == last, masked))
    return issues


def tile_candidate(k, v, prefix, state, settings):
    """Candidate bus of tile k for end row v, as (cost, start) per class.

    state is E[0..v] as returned in Solution.state.
    """
    rows = len(prefix) - 1
    end = prefix[v + 1]
    best = None
    for word, first, last, masked in issue_schedule(v, settings.hmax, rows):
        u = TILES * word + k
        if masked >> k & 1:
            costs = [COST_MASK] * CLASSES
        else:
            d = data_cost(entry_difference(end, prefix[u]), settings.kinds)
            costs = [min(state[u][c] + d[c], COST_SAT) for c in range(CLASSES)]
        if first:
            best = [(cost, u) for cost in costs]
        else:
            best = [(cost, u) if cost < best[c][0] else best[c] for c, cost in enumerate(costs)]
    return best


def reduce_candidates(candidates):
    result = []
    for c in range(CLASSES):
        best = None
        for pairs in candidates:
            cost, start = pairs[c]
            if best is None or cost < best[0] or (cost == best[0] and start < best[1]):
                best = (cost, start)
        result.append(best)
    return result


# ============================================================================
# Backtracking and stixel words
# ============================================================================

def backtrack(records):
    decoded = [unpack_record(r) for r in records]
    v = len(records) - 1
    cls = decoded[v].best
    segments = []
    while True:
        u = decoded[v].starts[cls]
        below = decoded[u - 1] if u > 0 else None
        disparity_sum = decoded[v].disparity_sum - (below.disparity_sum if below else 0)
        count = decoded[v].count - (below.count if below else 0)
        segments.append(Segment(u, v, cls, disparity_sum, count))
        if u == 0:
            return segments
        if len(segments) > len(records):
            raise RuntimeError("backtrack does not reach row 0")
        cls = below.preds[cls]
        v = u - 1


def stixels(segments, column):
    return [Stixel(s.start, s.end, s.cls, mean_disparity(s.disparity_sum, s.count),
                   s.count, column & _mask(COL_W), s.start == 0) for s in segments]


def stixel_words(segments, column):
    return [pack_stixel(s) for s in stixels(segments, column)]


def run_column(cells, ground, settings, column):
    solution = solve_column(prefix_column(cells, ground), settings)
    return stixel_words(backtrack(solution.records), column)
