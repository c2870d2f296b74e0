"""Bit-exact reference model of the early-skip decision engine."""

from dataclasses import dataclass, field

KEPT_COEFFS_DEFAULT = 6
KEPT_COEFFS_RANGE = range(6, 13)

QP_MAX = 51
CTU_SIZE = 64
STRIP_WIDTH = 16
STRIP_BEATS = 32
WINDOW_ROWS = 128
WINDOW_TOP = 32
VECTOR_BEATS = 16
FX_LIMIT = 24
FY_LIMIT = 32

BEAT_HEADER = 1
BEAT_VECTORS = 2
BEAT_RATE = 3
BEAT_OFFSETS = 4
BEAT_DEAD_ZONE = 5

# Decision bits that hold whatever a block's candidate is (slot, position and ref_idx)
POSITION_MASK = (1 << 15) - 1 | 0xF << 19
FULL_MASK = (1 << 64) - 1

MATRIX = (
    (64, 64, 64, 64),
    (83, 36, -36, -83),
    (64, -64, -64, 64),
    (36, -83, 83, -36),
)

# up-right diagonal scan as (k, m)
SCAN = (
    (0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0),
    (0, 3), (1, 2), (2, 1), (3, 0), (1, 3), (2, 2),
)

QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)


class StreamError(Exception):
    """The streams break a rule that the engine relies on."""


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clamp(a, lo, hi):
    return min(max(a, lo), hi)


def issue_order(n=None):
    """Blocks (i, j) of a row in issue order, without end when n is None."""
    d = 0
    while n is None or d <= 8 * n + 6:
        for j in range(8):
            i = d - j
            if i >= 0 and (n is None or i <= 8 * n - 1):
                yield i, j
        d += 1


# Configuration registers

class Configuration:
    """Rate table, skip offsets and dead-zone offset, as loaded by the stream.

    An entry written since the last reset is forgotten at the next reset,
    because a reset may cut the stream before or after the beat that wrote it.
    Reading an unknown entry raises StreamError.
    """

    def __init__(self):
        self.rate_table = [None] * 16
        self.offsets = [None] * (QP_MAX + 1)
        self.dead_zone = None
        self.touched = set()

    def load(self, beat_type, data):
        if beat_type == BEAT_RATE:
            half = bits(data, 64, 64)
            for t in range(8):
                self.rate_table[8 * half + t] = bits(data, 8 * t + 7, 8 * t)
                self.touched.add(("rate", 8 * half + t))
        elif beat_type == BEAT_OFFSETS:
            first = bits(data, 101, 96)
            for t in range(4):
                qp = first + t
                if qp <= QP_MAX:
                    self.offsets[qp] = signed(bits(data, 24 * t + 23, 24 * t), 24)
                    self.touched.add(("offset", qp))
        elif beat_type == BEAT_DEAD_ZONE:
            self.dead_zone = bits(data, 8, 0)
            self.touched.add(("dead_zone", 0))

    def snapshot(self, qp):
        table = tuple(self.rate_table)
        offset = self.offsets[qp]
        if None in table or offset is None or self.dead_zone is None:
            raise StreamError(f"header at QP {qp} before the configuration is loaded")
        return table, offset, self.dead_zone

    def forget(self):
        for name, index in self.touched:
            if name == "rate":
                self.rate_table[index] = None
            elif name == "offset":
                self.offsets[index] = None
            else:
                self.dead_zone = None
        self.touched.clear()


# Descriptors

@dataclass
class Ctu:
    slot: int
    ctu_col: int
    first_row: bool
    last_in_row: bool
    qp: int
    lam: int
    ref_idx: int
    rate_table: tuple
    offset: int
    dead_zone: int
    vectors: dict = field(default_factory=dict)
    vector_beats: int = 0
    closed: bool = False

    @property
    def complete(self):
        return self.vector_beats == VECTOR_BEATS or self.closed


def parse_header(data, config):
    qp = min(bits(data, 16, 11), QP_MAX)
    rate_table, offset, dead_zone = config.snapshot(qp)
    return Ctu(
        slot=bits(data, 2, 0),
        ctu_col=bits(data, 8, 3),
        first_row=bool(bits(data, 9, 9)),
        last_in_row=bool(bits(data, 10, 10)),
        qp=qp,
        lam=bits(data, 32, 17),
        ref_idx=bits(data, 36, 33),
        rate_table=rate_table,
        offset=offset,
        dead_zone=dead_zone,
    )


def load_vectors(ctu, data):
    b = ctu.vector_beats
    blk_x = b // 2
    for t in range(4):
        word = bits(data, 28 * t + 27, 28 * t)
        blk_y = 4 * (b % 2) + t
        ctu.vectors[blk_x, blk_y] = (signed(bits(word, 13, 0), 14), signed(bits(word, 27, 14), 14))
    ctu.vector_beats += 1


@dataclass
class Row:
    ctus: list
    complete: bool = False

    @property
    def n(self):
        return len(self.ctus) if self.complete else None


# Window and source beats

def decode_window(beats):
    """Window rows 0 to 127 of a row, over the columns of its whole strips."""
    strips = len(beats) // STRIP_BEATS
    window = [bytearray(STRIP_WIDTH * strips) for _ in range(WINDOW_ROWS)]
    for index in range(strips * STRIP_BEATS):
        s, g = divmod(index, STRIP_BEATS)
        data = beats[index].to_bytes(64, "little")
        for h in range(4):
            window[4 * g + h][STRIP_WIDTH * s:STRIP_WIDTH * (s + 1)] = data[16 * h:16 * h + 16]
    return window, strips


def decode_source(beat):
    data = beat.to_bytes(16, "little")
    return [[data[4 * v + u] for u in range(4)] for v in range(4)]


# Function, one step at a time

@dataclass
class Context:
    skip: bool
    vector: tuple
    ref_idx: int
    cost: int
    known: bool = True


POISONED = "poisoned"


def candidate(left, above, coarse):
    """The candidate vector and where it comes from.

    The vector is None when it is undefined. That is the case for a missing
    coarse vector and for an available neighbour whose own candidate is
    undefined, because its skip flag then decides nothing.
    """
    if left is not None and not left.known:
        return None, "left"
    if left is not None and left.skip:
        return left.vector, "left"
    if above is not None and not above.known:
        return None, "above"
    if above is not None and above.skip:
        return above.vector, "above"
    return coarse, "coarse"


def round_vector(cx, cy):
    rounded = ((cx + 2) >> 2, (cy + 2) >> 2)
    return rounded, (clamp(rounded[0], -FX_LIMIT, FX_LIMIT), clamp(rounded[1], -FY_LIMIT, FY_LIMIT))


def locate(i, j, q, fx, fy, right_limit):
    x = 8 * i + 4 * (q % 2)
    y = 8 * j + 4 * (q // 2)
    return x + fx, clamp(x + fx, 0, right_limit), y + fy


def predict(window, rx, ry):
    return [[window[ry + v + WINDOW_TOP][rx + u] for u in range(4)] for v in range(4)]


def residual(source, prediction):
    return [[source[v][u] - prediction[v][u] for u in range(4)] for v in range(4)]


def energy(e):
    return sum(value * value for row in e for value in row)


def transform(e):
    rows = [[(sum(MATRIX[k][u] * e[v][u] for u in range(4)) + 1) >> 1 for k in range(4)]
            for v in range(4)]
    return [[(sum(MATRIX[m][v] * rows[v][k] for v in range(4)) + 128) >> 8 for k in range(4)]
            for m in range(4)]


def kept_coefficients(coeffs, kept):
    return [coeffs[m][k] for k, m in SCAN[:kept]]


def quantize(coeffs, qp, dead_zone):
    shift = qp // 6 + 19
    rounding = dead_zone << (qp // 6 + 10)
    scale = QUANT_SCALE[qp % 6]
    return [(abs(c) * scale + rounding) >> shift for c in coeffs]


def rate(levels, table):
    return sum(table[min(level, 15)] for level in levels)


def term(e_sum, r_sum, lam):
    return e_sum - ((lam * r_sum) >> 7)


def cost_class(skip, margin):
    if skip:
        return 0
    if margin >= 65536:
        return 3
    if margin >= 4096:
        return 2
    return 1


def pack_decision(ctu, i, j, skip, zero, cost, vector, rate_field):
    return (ctu.slot
            | ctu.ctu_col << 3
            | (i % 8) << 9
            | j << 12
            | int(skip) << 15
            | int(zero) << 16
            | cost << 17
            | ctu.ref_idx << 19
            | (vector[0] & 0x3FFF) << 23
            | (vector[1] & 0x3FFF) << 37
            | rate_field << 51)


@dataclass
class BlockResult:
    i: int
    j: int
    ctu: Ctu
    vector: tuple
    origin: str
    rounded: tuple
    clamped: tuple
    columns: list
    energies: list
    levels: list
    rates: list
    terms: list
    margin: int
    zero: bool
    skip: bool
    cost: int
    rate: int
    word: int
    known: bool = True

    @property
    def care(self):
        """Bits of the word that the engine must match."""
        return FULL_MASK if self.known else POSITION_MASK

    def context(self):
        return Context(self.skip, self.vector, self.ctu.ref_idx, self.cost, self.known)


def undefined_block(i, j, ctu, origin):
    """A block whose candidate is undefined. Only its position fields are kept in the word."""
    return BlockResult(
        i=i, j=j, ctu=ctu, vector=None, origin=origin, rounded=None, clamped=None, columns=[],
        energies=[], levels=[], rates=[], terms=[], margin=None, zero=None, skip=None, cost=None,
        rate=None, word=pack_decision(ctu, i, j, False, False, 0, (0, 0), 0), known=False,
    )


def decide_block(i, j, ctu, left, above, window, sources, right_limit, kept):
    vector, origin = candidate(left, above, ctu.vectors.get((i % 8, j)))
    if vector is None:
        return undefined_block(i, j, ctu, origin)
    rounded, (fx, fy) = round_vector(*vector)

    columns, energies, levels, rates, terms = [], [], [], [], []
    for q in range(4):
        raw_x, rx, ry = locate(i, j, q, fx, fy, right_limit)
        e = residual(sources[q], predict(window, rx, ry))
        block_levels = quantize(kept_coefficients(transform(e), kept), ctu.qp, ctu.dead_zone)
        columns.append((raw_x, rx))
        energies.append(energy(e))
        levels.append(block_levels)
        rates.append(rate(block_levels, ctu.rate_table))
        terms.append(term(energies[-1], rates[-1], ctu.lam))

    margin = sum(terms)
    zero = not any(any(block_levels) for block_levels in levels)
    skip = zero or margin < ctu.offset
    cost = cost_class(skip, margin)
    rate_field = sum(rates) >> 1
    return BlockResult(
        i=i, j=j, ctu=ctu, vector=vector, origin=origin, rounded=rounded,
        clamped=(fx, fy), columns=columns, energies=energies, levels=levels,
        rates=rates, terms=terms, margin=margin, zero=zero, skip=skip, cost=cost,
        rate=rate_field,
        word=pack_decision(ctu, i, j, skip, zero, cost, vector, rate_field),
    )


# Engine

class SkipEngine:
    """Decisions of the engine for its three input streams, in issue order.

    The configuration registers and the above contexts of every slot are kept
    from one call of run() to the next, as the engine keeps them. Every call
    starts at the start of a row.
    """

    def __init__(self, kept_coeffs=KEPT_COEFFS_DEFAULT):
        if kept_coeffs not in KEPT_COEFFS_RANGE:
            raise ValueError(f"KEPT_COEFFS {kept_coeffs} outside 6 to 12")
        self.kept = kept_coeffs
        self.config = Configuration()
        self.above = {slot: {} for slot in range(8)}
        self.above_touched = set()
        self.current = None

    def reset(self):
        # A cut row may have written any prefix of its contexts, so whatever
        # was written since the last reset is unknown from here on.
        for slot, column in self.above_touched:
            self.above[slot][column] = POISONED
        self.above_touched.clear()
        self.config.forget()
        self.current = None

    def run(self, desc, src, fill):
        rows = self.decode_descriptors(desc)
        results = []
        src_pos = 0
        fill_pos = 0
        for index, row in enumerate(rows):
            last = index == len(rows) - 1
            fill_end = len(fill) if row.n is None else fill_pos + 4 * row.n * STRIP_BEATS
            window, strips = decode_window(fill[fill_pos:fill_end])
            fill_pos = min(fill_end, len(fill))
            row_results, src_pos = self.decide_row(row, window, strips, src, src_pos)
            results.extend(row_results)
            if not last and len(row_results) != 64 * row.n:
                raise StreamError(f"row {index} stalls before its end")
        if src_pos != len(src) and (not rows or rows[-1].complete):
            raise StreamError(f"{len(src) - src_pos} source beats left over")
        if fill_pos != len(fill):
            raise StreamError(f"{len(fill) - fill_pos} fill beats left over")
        return results

    def decode_descriptors(self, beats):
        rows = []
        row = None
        for data in beats:
            beat_type = bits(data, 127, 124)
            if beat_type == BEAT_HEADER:
                # A header ends the vector run of the CTU before it. Its missing vectors stay undefined.
                if self.current is not None:
                    self.current.closed = True
                ctu = parse_header(data, self.config)
                if row is None:
                    row = Row([])
                    rows.append(row)
                check_header(row, ctu)
                row.ctus.append(ctu)
                if ctu.last_in_row:
                    row.complete = True
                    row = None
                self.current = ctu
            elif beat_type == BEAT_VECTORS:
                if self.current is not None and not self.current.complete:
                    load_vectors(self.current, data)
            else:
                self.config.load(beat_type, data)
        return rows

    def decide_row(self, row, window, strips, src, src_pos):
        n = row.n
        # The right bound only reaches the last CTU, so a row whose last
        # header is still missing can use any bound beyond its known CTUs.
        right_limit = CTU_SIZE * (n if n is not None else len(row.ctus) + 1) - 4
        decided = {}
        results = []
        for i, j in issue_order(n):
            c = i // 8
            pair = (i + j) // 2
            needed = pair + 3 if n is None else min(pair + 3, 4 * n)
            if c >= len(row.ctus) or not row.ctus[c].complete:
                break
            if strips < needed or src_pos + 4 > len(src):
                break
            ctu = row.ctus[c]
            sources = [decode_source(beat) for beat in src[src_pos:src_pos + 4]]
            src_pos += 4
            left = decided.get((i - 1, j))
            if left is not None and left.ref_idx != ctu.ref_idx:
                left = None
            above = decided.get((i, j - 1)) if j >= 1 else self.previous_row_context(ctu, i)
            result = decide_block(i, j, ctu, left, above, window, sources, right_limit, self.kept)
            decided[i, j] = result.context()
            if j == 7:
                self.above[ctu.slot][i] = result.context()
                self.above_touched.add((ctu.slot, i))
            results.append(result)
        return results, src_pos

    def previous_row_context(self, ctu, i):
        if ctu.first_row:
            return None
        context = self.above[ctu.slot].get(i)
        if context is None or context is POISONED:
            raise StreamError(f"slot {ctu.slot} column {i} has no above context to read")
        if context.ref_idx != ctu.ref_idx:
            return None
        return context


def check_header(row, ctu):
    expected = len(row.ctus)
    if ctu.ctu_col != expected:
        raise StreamError(f"ctu_col {ctu.ctu_col} where {expected} was due")
    if row.ctus:
        first = row.ctus[0]
        if (ctu.slot, ctu.first_row, ctu.ref_idx) != (first.slot, first.first_row, first.ref_idx):
            raise StreamError("slot, first_row or ref_idx changes inside a row")
