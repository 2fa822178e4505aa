# ============================================================================
# gme_model.py    Bit-exact reference model of Douz-GME
# ============================================================================
"""Bit-exact model of the Douz-GME datapath, solver, sequencer and ports.

Every value is a Python integer in the raw units of the hardware.  Parameters
are given in the order (a, b, c, d, e, f, g, h) as signed Q3.20 integers.
"""

from dataclasses import dataclass, field as dataclass_field
from functools import lru_cache

# ============================================================================
# Constants
# ============================================================================
COLUMNS = 120
ROWS = 68
BLOCKS = COLUMNS * ROWS
LAST_BEAT = BLOCKS - 1

FRAME_BEATS = 1025
HEADER_BEATS = 5
MAP_BEATS = FRAME_BEATS - HEADER_BEATS

SLOTS = 23
SUM_WIDTH = 48
PARAM_WIDTH = 24
MONOMIAL_WIDTH = 30
ONE_Q20 = 1 << 20

DEN_FLOOR = 1 << 18
MIN_INLIERS = 4
PIVOT_FLOOR = 1 << 14

STATUS_OK = 0
STATUS_INLIERS = 1
STATUS_PIVOT = 2

TYPE_INTER = 0
TYPE_INTRA = 1
TYPE_SKIP = 2
TYPE_RESERVED = 3

SLOT_NAMES = (
    "1", "x", "y", "x2", "xy", "y2",
    "u", "xu", "yu", "x2u", "xyu", "y2u",
    "v", "xv", "yv", "x2v", "xyv", "y2v",
    "xq", "yq", "x2q", "xyq", "y2q",
)
SLOT = {name: index for index, name in enumerate(SLOT_NAMES)}
PARAM_NAMES = ("a", "b", "c", "d", "e", "f", "g", "h")
IDENTITY = (ONE_Q20, 0, 0, 0, ONE_Q20, 0, 0, 0)


# ============================================================================
# Integer arithmetic
# ============================================================================
def rnd(value, shift):
    """Round to nearest, ties toward plus infinity, dropping shift bits."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    """Clamp to the signed width-bit range."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def usat(value, width):
    """Clamp to the unsigned width-bit range."""
    return max(0, min((1 << width) - 1, value))


def wrap(value, width):
    """Two's complement wrap to width bits, returned signed."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_signed(value, width):
    return wrap(value, width)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def restoring_divide(dividend, divisor, steps):
    """Restoring division of magnitudes, one quotient bit per step.

    Follows the restoring algorithm of the fixed-point arithmetic unit thesis,
    section 2.4.1: shift the partial remainder left with the next dividend bit,
    subtract the divisor into a trial register, take the inverted sign of the
    trial as the quotient bit and keep the trial only when that bit is 1.
    Returns (quotient, remainder).
    """
    if dividend < 0 or divisor <= 0:
        raise ValueError("restoring_divide takes magnitudes and a non-zero divisor")
    if dividend >> steps:
        raise ValueError("dividend wider than the step count")

    width = divisor.bit_length() + 1
    mask = (1 << width) - 1
    partial = 0
    quotient = 0
    for step in range(steps - 1, -1, -1):
        partial = ((partial << 1) | ((dividend >> step) & 1)) & mask
        trial = (partial - divisor) & mask
        bit = 1 - (trial >> (width - 1))
        quotient = (quotient << 1) | bit
        if bit:
            partial = trial
    return quotient, partial


def div_magnitude(numerator, denominator):
    """Sign and quotient magnitude of a truncating signed division."""
    negative = (numerator < 0) != (denominator < 0)
    magnitude = abs(numerator)
    quotient, _ = restoring_divide(magnitude, abs(denominator), max(1, magnitude.bit_length()))
    return negative, quotient


def div(numerator, denominator):
    """Restoring division of magnitudes with the sign applied after."""
    negative, quotient = div_magnitude(numerator, denominator)
    return -quotient if negative else quotient


# ============================================================================
# Stored word
# ============================================================================
@dataclass(frozen=True)
class Vector:
    mvx: int
    mvy: int
    texture: int
    block_type: int


def beat_fields(tdata):
    """Fields of one vector beat, before storage."""
    mvx = to_signed(tdata & 0xFFFF, 16)
    mvy = to_signed((tdata >> 16) & 0xFFFF, 16)
    texture = (tdata >> 32) & 0xFF
    block_type = (tdata >> 40) & 0x3
    return Vector(mvx, mvy, texture, block_type)


def store_word(tdata):
    """39-bit field buffer word of one beat, mv_x and mv_y saturated."""
    beat = beat_fields(tdata)
    mvx = sat(beat.mvx, 15)
    mvy = sat(beat.mvy, 14)
    return (to_unsigned(mvx, 15)
            | to_unsigned(mvy, 14) << 15
            | beat.texture << 29
            | beat.block_type << 37)


def unpack_word(word):
    return Vector(
        mvx=to_signed(word & 0x7FFF, 15),
        mvy=to_signed((word >> 15) & 0x3FFF, 14),
        texture=(word >> 29) & 0xFF,
        block_type=(word >> 37) & 0x3,
    )


def field_from_tdata(tdata_list):
    """Stored words of a complete field, from its 8,160 beats' tdata."""
    if len(tdata_list) != BLOCKS:
        raise ValueError("a field has %d beats" % BLOCKS)
    return [store_word(tdata) for tdata in tdata_list]


def field_address(index):
    """Bank (0..3 within a half) and RAM address of beat index."""
    return index >> 11, index & 0x7FF


# ============================================================================
# Coordinates and monomials
# ============================================================================
def block_position(index):
    """Column, row and the exact coordinates x_i (units 2^-7), y_i (2^-8)."""
    column = index % COLUMNS
    row = index // COLUMNS
    return column, row, 2 * column - 119, 4 * row - 133


def targets(x_i, y_i, vector):
    return 64 * x_i + vector.mvx, 32 * y_i + vector.mvy


def monomials(x_i, y_i, u_i, v_i):
    """The 23 monomials in slot order, signed Q5.24."""
    q = u_i * u_i + v_i * v_i
    xx = x_i * x_i
    xy = x_i * y_i
    yy = y_i * y_i
    raw = (
        (1 << 24, 0),
        (x_i << 17, 0),
        (y_i << 16, 0),
        (xx << 10, 0),
        (xy << 9, 0),
        (yy << 8, 0),
        (u_i << 11, 0),
        (x_i * u_i << 4, 0),
        (y_i * u_i << 3, 0),
        (xx * u_i, 3),
        (xy * u_i, 4),
        (yy * u_i, 5),
        (v_i << 11, 0),
        (x_i * v_i << 4, 0),
        (y_i * v_i << 3, 0),
        (xx * v_i, 3),
        (xy * v_i, 4),
        (yy * v_i, 5),
        (x_i * q, 9),
        (y_i * q, 10),
        (xx * q, 16),
        (xy * q, 17),
        (yy * q, 18),
    )
    return [sat(rnd(value, shift), MONOMIAL_WIDTH) for value, shift in raw]


# ============================================================================
# Per-vector datapath
# ============================================================================
def project(params, x_i, y_i):
    """Narrowed numerators and denominator (nxq, nyq, dq), units 2^-20."""
    a, b, c, d, e, f, g, h = params
    nx = 2 * a * x_i + b * y_i + 256 * c
    ny = 2 * d * x_i + e * y_i + 256 * f
    dn = 2 * g * x_i + h * y_i + (1 << 28)
    return sat(rnd(nx, 8), 26), sat(rnd(ny, 8), 26), sat(rnd(dn, 8), 26)


def recip(dq):
    """Reciprocal r = floor(2^40 / dq), defined for dq >= DEN_FLOOR."""
    if dq < DEN_FLOOR:
        raise ValueError("reciprocal below the denominator floor")
    quotient, _ = restoring_divide(1 << 40, dq, 41)
    return quotient


@lru_cache(maxsize=None)
def solver_recip(thr):
    """Per-pass reciprocal R = floor(2^32 / THR), 33 bits unsigned."""
    if not 1 <= thr <= 0xFFFF:
        raise ValueError("threshold out of range")
    quotient, _ = restoring_divide(1 << 32, thr, 33)
    return quotient


@dataclass
class VectorResult:
    index: int
    column: int
    row: int
    x: int
    y: int
    u: int
    v: int
    vector: Vector
    nxq: int
    nyq: int
    dq: int
    r: object
    px: object
    py: object
    ex: object
    ey: object
    s: object
    ratio: int
    weight: int
    map_byte: int
    cause: str

    @property
    def inlier(self):
        return self.weight != 0


def vector_weight(word, index, params, tex_min, thr):
    """Weight of one stored vector in a pass, with every intermediate value.

    word is the 39-bit stored word, index the beat number (0..8159).
    r, px, py, ex, ey and s are None where the denominator is below the floor,
    because the hardware's value is don't-care there.
    cause names the rejection ("type", "texture", "denominator",
    "threshold") or is "" for an inlier.
    """
    vector = unpack_word(word)
    column, row, x_i, y_i = block_position(index)
    u_i, v_i = targets(x_i, y_i, vector)
    nxq, nyq, dq = project(params, x_i, y_i)

    r = px = py = ex = ey = s = None
    if dq >= DEN_FLOOR:
        r = recip(dq)
        px = sat(rnd(nxq * r, 20), 24)
        py = sat(rnd(nyq * r, 20), 24)
        ex = 128 * u_i - px
        ey = 128 * v_i - py
        s = usat(rnd(ex * ex + ey * ey, 8), 32)

    t2 = thr * 256
    ratio = 0
    weight = 0
    if vector.block_type != TYPE_INTER:
        cause = "type"
    elif vector.texture < tex_min:
        cause = "texture"
    elif dq < DEN_FLOOR:
        cause = "denominator"
    elif s >= t2:
        cause = "threshold"
    else:
        cause = ""
        ratio = min(rnd(s * solver_recip(thr), 24), 65536)
        om = 65536 - ratio
        weight = min(rnd(om * om, 16), 65535)

    map_byte = min(rnd(weight, 8), 255)
    return VectorResult(index, column, row, x_i, y_i, u_i, v_i, vector,
                        nxq, nyq, dq, r, px, py, ex, ey, s, ratio, weight,
                        map_byte, cause)


def lane_product(weight, monomial):
    """Product of one lane, units 2^-30."""
    return rnd(weight * monomial, 10)


# ============================================================================
# Pass accumulation
# ============================================================================
def issue_interval(lanes):
    if lanes == 12:
        return 2
    if lanes == 8:
        return 3
    raise ValueError("LANES is 12 or 8")


def slot_of(lane, phase, lanes=12):
    """Monomial slot that a lane multiplies in one phase, or None."""
    slot = lane * issue_interval(lanes) + phase
    return slot if slot < SLOTS else None


@dataclass
class FitConfig:
    passes: int = 4
    tex_min: int = 16
    thresh: tuple = (4096, 2048, 1024, 512, 256, 256)

    def valid(self):
        if not 1 <= self.passes <= 6:
            return False
        return all(self.thresh[p] != 0 for p in range(self.passes))


@dataclass
class PassResult:
    pass_number: int
    thr: int
    recip_t2: int
    params_in: tuple
    sums: list
    inliers: int
    map_bytes: list
    status: int = STATUS_OK
    params_out: tuple = None
    trace: list = None


@lru_cache(maxsize=4)
def _field_monomials(field_key):
    field = field_key
    table = []
    for index, word in enumerate(field):
        _, _, x_i, y_i = block_position(index)
        u_i, v_i = targets(x_i, y_i, unpack_word(word))
        table.append(monomials(x_i, y_i, u_i, v_i))
    return table


def pass_sums(field, params, cfg, pass_number, lanes=12):
    """Accumulate one pass over a field (8,160 stored words).

    pass_number counts from 1, so the threshold is cfg.thresh[pass_number - 1].
    The sums are formed per lane and phase, each accumulator wrapping at
    48 bits, and returned in slot order.
    """
    if len(field) != BLOCKS:
        raise ValueError("a field has %d vectors" % BLOCKS)
    thr = cfg.thresh[pass_number - 1]
    params = tuple(params)
    table = _field_monomials(tuple(field))

    interval = issue_interval(lanes)
    accumulators = [[0] * interval for _ in range(lanes)]
    inliers = 0
    map_bytes = []
    for index, word in enumerate(field):
        result = vector_weight(word, index, params, cfg.tex_min, thr)
        map_bytes.append(result.map_byte)
        if not result.weight:
            continue
        inliers += 1
        values = table[index]
        for lane in range(lanes):
            for phase in range(interval):
                slot = lane * interval + phase
                if slot >= SLOTS:
                    continue
                total = accumulators[lane][phase] + lane_product(result.weight, values[slot])
                accumulators[lane][phase] = wrap(total, SUM_WIDTH)

    sums = [accumulators[slot // interval][slot % interval] for slot in range(SLOTS)]
    return PassResult(pass_number, thr, solver_recip(thr), params, sums, inliers, map_bytes)


# ============================================================================
# Solver
# ============================================================================
def neg(value):
    return sat(-value, SUM_WIDTH)


def normal_equations(sums):
    """Matrix A (8x8) and right side b of the linearised equations."""
    S = {name: sums[SLOT[name]] for name in SLOT_NAMES}
    A = [
        [S["x2"], S["xy"], S["x"], 0, 0, 0, neg(S["x2u"]), neg(S["xyu"])],
        [S["xy"], S["y2"], S["y"], 0, 0, 0, neg(S["xyu"]), neg(S["y2u"])],
        [S["x"], S["y"], S["1"], 0, 0, 0, neg(S["xu"]), neg(S["yu"])],
        [0, 0, 0, S["x2"], S["xy"], S["x"], neg(S["x2v"]), neg(S["xyv"])],
        [0, 0, 0, S["xy"], S["y2"], S["y"], neg(S["xyv"]), neg(S["y2v"])],
        [0, 0, 0, S["x"], S["y"], S["1"], neg(S["xv"]), neg(S["yv"])],
        [neg(S["x2u"]), neg(S["xyu"]), neg(S["xu"]),
         neg(S["x2v"]), neg(S["xyv"]), neg(S["xv"]), S["x2q"], S["xyq"]],
        [neg(S["xyu"]), neg(S["y2u"]), neg(S["yu"]),
         neg(S["xyv"]), neg(S["y2v"]), neg(S["yv"]), S["xyq"], S["y2q"]],
    ]
    b = [S["xu"], S["yu"], S["u"], S["xv"], S["yv"], S["v"], neg(S["xq"]), neg(S["yq"])]
    return A, b


def solver_identity():
    return IDENTITY


def solver_solve(sums, inliers, params=IDENTITY, trace=None):
    """SOLVE on the 23 sums: returns (status, params).

    On a failure the parameters passed in are returned unchanged.  A list
    given as trace collects (step, values) pairs for debugging.
    """
    params = tuple(params)
    if inliers < MIN_INLIERS:
        return STATUS_INLIERS, params

    A, b = normal_equations(sums)
    A = [row[:] for row in A]
    b = b[:]

    # forward elimination
    for k in range(8):
        pivot_row = k
        largest = abs(A[k][k])
        for i in range(k + 1, 8):
            if abs(A[i][k]) > largest:
                largest = abs(A[i][k])
                pivot_row = i
        if trace is not None:
            trace.append(("pivot", k, pivot_row, largest))
        if largest < PIVOT_FLOOR:
            return STATUS_PIVOT, params

        A[k], A[pivot_row] = A[pivot_row], A[k]
        b[k], b[pivot_row] = b[pivot_row], b[k]

        for i in range(k + 1, 8):
            factor = div(A[i][k] << 30, A[k][k])
            for j in range(k + 1, 8):
                A[i][j] = sat(A[i][j] - rnd(factor * A[k][j], 30), SUM_WIDTH)
            b[i] = sat(b[i] - rnd(factor * b[k], 30), SUM_WIDTH)
            if trace is not None:
                trace.append(("factor", k, i, factor))

    # back substitution
    x = [0] * 8
    limit = (1 << (SUM_WIDTH - 1)) - 1
    for i in range(7, -1, -1):
        acc = b[i]
        for j in range(7, i, -1):
            acc = sat(acc - rnd(A[i][j] * x[j], 30), SUM_WIDTH)
        negative, quotient = div_magnitude(acc << 30, A[i][i])
        quotient = min(quotient, limit)
        x[i] = -quotient if negative else quotient
        if trace is not None:
            trace.append(("x", i, x[i]))

    return STATUS_OK, tuple(sat(rnd(value, 10), PARAM_WIDTH) for value in x)


# ============================================================================
# Fit sequencing
# ============================================================================
@dataclass
class FitResult:
    sequence: int
    status: int
    passes_run: int
    map_valid: bool
    inliers: int
    params: tuple
    map_bytes: list
    passes: list = dataclass_field(default_factory=list)

    def header(self):
        return ((self.sequence & 0xFFFF)
                | (self.passes_run & 0x7) << 16
                | (self.status & 0x3) << 20
                | int(self.map_valid) << 24
                | (self.inliers & 0x1FFF) << 32)

    def beats(self):
        return frame_beats(self)

    def last_cause(self):
        return (self.status & 0x3) | (self.passes_run & 0x7) << 2 | (self.inliers & 0x1FFF) << 16

    def registers(self):
        """Register values (address: data) after this fit finished."""
        values = {
            0x040: self.last_cause(),
            0x044: (self.sequence + 1) & 0xFFFF,
        }
        for i, value in enumerate(self.params):
            values[0x080 + 4 * i] = to_unsigned(value, 32)
        return values


def fit(field, cfg, sequence=0, lanes=12):
    """Run every pass of one fit and return its FitResult."""
    if not cfg.valid():
        raise ValueError("invalid committed set")
    params = IDENTITY
    passes = []
    for pass_number in range(1, cfg.passes + 1):
        result = pass_sums(field, params, cfg, pass_number, lanes)
        result.trace = []
        status, new_params = solver_solve(result.sums, result.inliers, params, result.trace)
        result.status = status
        result.params_out = new_params
        passes.append(result)

        final = pass_number == cfg.passes
        if status != STATUS_OK:
            # The weight RAM holds this fit's map only if the final pass ran.
            map_bytes = result.map_bytes if final else [0] * BLOCKS
            return FitResult(sequence, status, pass_number, final, result.inliers,
                             params, map_bytes, passes)
        params = new_params

    last = passes[-1]
    return FitResult(sequence, STATUS_OK, cfg.passes, True, last.inliers,
                     params, last.map_bytes, passes)


def frame_beats(result):
    """The 1,025 result beats of a fit as (tdata, tlast) pairs."""
    beats = [result.header()]
    p = result.params
    for i in range(0, 8, 2):
        beats.append(to_unsigned(p[i], 32) | to_unsigned(p[i + 1], 32) << 32)
    map_bytes = result.map_bytes if result.map_valid else [0] * BLOCKS
    for k in range(MAP_BEATS):
        word = 0
        for j in range(8):
            word |= map_bytes[8 * k + j] << (8 * j)
        beats.append(word)
    return [(tdata, int(n == FRAME_BEATS - 1)) for n, tdata in enumerate(beats)]


def run_fit(field, cfg, sequence=0, lanes=12):
    """Result frame beats (tdata, tlast) of one fit."""
    return fit(field, cfg, sequence, lanes).beats()


# ============================================================================
# Register file
# ============================================================================
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_IRQ_ENABLE = 0x00C
ADDR_PASSES = 0x010
ADDR_TEX_MIN = 0x014
ADDR_THRESH = 0x020
ADDR_LAST_CAUSE = 0x040
ADDR_FIT_COUNT = 0x044
ADDR_C_PASSES = 0x050
ADDR_C_TEX_MIN = 0x054
ADDR_C_THRESH = 0x060
ADDR_MODEL = 0x080

ID_VALUE = 0x474D0100
RESP_OKAY = 0
RESP_SLVERR = 2

STATUS_FIT_DONE = 1 << 0
STATUS_FIT_FAIL = 1 << 1
STATUS_FIELD_SHORT = 1 << 2
STATUS_FIELD_LONG = 1 << 3
STATUS_COMMIT_ERR = 1 << 4

RESET_THRESH = (4096, 2048, 1024, 512, 256, 256)


def _merge(old, data, strobe, mask):
    for byte in range(4):
        if strobe >> byte & 1:
            lane = 0xFF << (8 * byte)
            old = (old & ~lane) | (data & lane)
    return old & mask


class RegisterFile:
    """Register file state as seen from the AXI4-Lite port."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.irq_enable = 0
        self.status = 0
        self.passes = 4
        self.tex_min = 16
        self.thresh = list(RESET_THRESH)
        self.committed = FitConfig(4, 16, RESET_THRESH)
        self.last_cause = 0
        self.fit_count = 0
        self.model = [0] * 8

    def shadow(self):
        return FitConfig(self.passes, self.tex_min, tuple(self.thresh))

    def commit(self):
        candidate = self.shadow()
        if candidate.valid():
            self.committed = candidate
            return True
        self.status |= STATUS_COMMIT_ERR
        return False

    def write(self, address, data, strobe=0xF):
        """One AXI4-Lite write; returns the response code."""
        if address == ADDR_CTRL:
            if strobe & 1 and data & 1:
                self.commit()
            return RESP_OKAY
        if address == ADDR_STATUS:
            if strobe & 1:
                self.status &= ~(data & 0x1F)
            return RESP_OKAY
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = _merge(self.irq_enable, data, strobe, 0x1F)
            return RESP_OKAY
        if address == ADDR_PASSES:
            self.passes = _merge(self.passes, data, strobe, 0x7)
            return RESP_OKAY
        if address == ADDR_TEX_MIN:
            self.tex_min = _merge(self.tex_min, data, strobe, 0xFF)
            return RESP_OKAY
        if ADDR_THRESH <= address < ADDR_THRESH + 24 and address % 4 == 0:
            p = (address - ADDR_THRESH) // 4
            self.thresh[p] = _merge(self.thresh[p], data, strobe, 0xFFFF)
            return RESP_OKAY
        if self._read_only(address):
            return RESP_OKAY
        return RESP_SLVERR

    def _read_only(self, address):
        return self._read_value(address) is not None

    def _read_value(self, address):
        committed = self.committed
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_LAST_CAUSE:
            return self.last_cause
        if address == ADDR_FIT_COUNT:
            return self.fit_count
        if address == ADDR_C_PASSES:
            return committed.passes
        if address == ADDR_C_TEX_MIN:
            return committed.tex_min
        if ADDR_C_THRESH <= address < ADDR_C_THRESH + 24 and address % 4 == 0:
            return committed.thresh[(address - ADDR_C_THRESH) // 4]
        if ADDR_MODEL <= address < ADDR_MODEL + 32 and address % 4 == 0:
            return to_unsigned(self.model[(address - ADDR_MODEL) // 4], 32)
        return None

    def read(self, address):
        """One AXI4-Lite read; returns (data, response code).

        STATUS bits [10:8] are live core state, which this model reads as 0.
        """
        if address == ADDR_CTRL:
            return 0, RESP_OKAY
        if address == ADDR_STATUS:
            return self.status, RESP_OKAY
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if address == ADDR_PASSES:
            return self.passes, RESP_OKAY
        if address == ADDR_TEX_MIN:
            return self.tex_min, RESP_OKAY
        if ADDR_THRESH <= address < ADDR_THRESH + 24 and address % 4 == 0:
            return self.thresh[(address - ADDR_THRESH) // 4], RESP_OKAY
        value = self._read_value(address)
        if value is None:
            return 0, RESP_SLVERR
        return value, RESP_OKAY

    def irq(self):
        return int(bool(self.status & self.irq_enable & 0x1F))

    def fit_finished(self, result):
        self.status |= STATUS_FIT_DONE
        if result.status != STATUS_OK:
            self.status |= STATUS_FIT_FAIL
        values = result.registers()
        self.last_cause = values[ADDR_LAST_CAUSE]
        self.fit_count = values[ADDR_FIT_COUNT]
        self.model = list(result.params)


def config_from_writes(writes, registers=None):
    """Apply (address, data) writes to a register file; returns it."""
    registers = registers or RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    return registers


# ============================================================================
# Vector stream
# ============================================================================
@dataclass
class StreamResult:
    fits: list
    events: list
    registers: RegisterFile

    def frames(self):
        return [result.beats() for result in self.fits]


def run_stream(beats, config=None, lanes=12, registers=None):
    """Frame a vector stream into fields and fit every complete one.

    beats is a list of (tdata, tlast).  config is a FitConfig (the committed
    set for every fit), a list of (address, data) register writes applied
    before the stream, or None for the reset values.  Events are
    (beat number, name) pairs with the names FIELD_SHORT, FIELD_LONG,
    FIELD (a complete field), FIT_DONE and FIT_FAIL.
    """
    if registers is None:
        registers = RegisterFile()
    if isinstance(config, FitConfig):
        registers.committed = config
    elif config is not None:
        config_from_writes(config, registers)

    fits = []
    events = []
    words = []
    discarding = False
    sequence = 0
    for number, (tdata, tlast) in enumerate(beats):
        if discarding:
            if tlast:
                discarding = False
            continue

        words.append(store_word(tdata))
        index = len(words) - 1
        if tlast and index == LAST_BEAT:
            events.append((number, "FIELD"))
            result = fit(words, registers.committed, sequence, lanes)
            registers.fit_finished(result)
            fits.append(result)
            events.append((number, "FIT_DONE"))
            if result.status != STATUS_OK:
                events.append((number, "FIT_FAIL"))
            sequence = (sequence + 1) & 0xFFFF
            words = []
        elif tlast:
            events.append((number, "FIELD_SHORT"))
            registers.status |= STATUS_FIELD_SHORT
            words = []
        elif index == LAST_BEAT:
            events.append((number, "FIELD_LONG"))
            registers.status |= STATUS_FIELD_LONG
            discarding = True
            words = []

    return StreamResult(fits, events, registers)


def stream_frames(beats, config=None, lanes=12):
    """Result frames, each a list of 1,025 (tdata, tlast), of a vector stream."""
    return run_stream(beats, config, lanes).frames()
