#!/usr/bin/env python3
# ============================================================================
# solver_cases.py    Operation list and expected results for the solver bench
# ============================================================================
"""Writes the solver testbench's case file from the reference model.

    python3 tests/unit/solver/solver_cases.py OUTPUT [--seed N] [--realistic N] [--random N]

Each case is 40 hex words of 64 bits: op code, THR, inlier count, the 23
sums, the expected model (a..h), reciprocal, status and cycle count, the
idle cycles ahead of the start and, where it is not zero, the cycle after
the start in which a reset interrupts the operation.  The first word is the
case count.
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import gme_model as gm  # noqa: E402

OP_RECIP = 0
OP_IDENTITY = 1
OP_SOLVE = 2
OP_RESERVED = 3

WORDS = 40
MASK48 = (1 << 48) - 1


# ============================================================================
# Cycle counts, from the start cycle to the op_done cycle
# ============================================================================
CYCLES_RECIP = 21
CYCLES_IDENTITY = 2
CYCLES_INLIERS = 2
LOAD_END = 50


def step_cycles(k):
    """Cycles of elimination step k (pivot search, rows, drain)."""
    if k == 7:
        return 4
    return (11 - k) + (7 - k) * (18 + 2 * (8 - k)) + 4


def step_start(k):
    return LOAD_END + sum(step_cycles(j) for j in range(k))


def cycles_pivot_fail(k):
    return step_start(k) + 11 - k


def back_cycles():
    return sum(34 + 3 * (7 - i) for i in range(8))


CYCLES_SOLVE = step_start(8) + back_cycles()


# ============================================================================
# Sums
# ============================================================================
def centre(column, row):
    """Block centre normalised to the frame centre, 2,048 pixels to one."""
    return (32 * column + 16 - 1920) / 2048.0, (32 * row + 16 - 1080) / 2048.0


def random_motion(rng, scale=1.0):
    """Real projective parameters (a..h) of a plausible camera motion."""
    zoom = 1.0 + rng.uniform(-0.05, 0.05) * scale
    angle = math.radians(rng.uniform(-2.0, 2.0) * scale)
    pan_x = rng.uniform(-200.0, 200.0) * scale / 2048.0
    pan_y = rng.uniform(-120.0, 120.0) * scale / 2048.0
    g = rng.uniform(-0.01, 0.01) * scale
    h = rng.uniform(-0.01, 0.01) * scale
    return (zoom * math.cos(angle), -zoom * math.sin(angle), pan_x,
            zoom * math.sin(angle), zoom * math.cos(angle), pan_y, g, h)


def motion_vector(params, column, row):
    a, b, c, d, e, f, g, h = params
    x, y = centre(column, row)
    den = g * x + h * y + 1.0
    return ((a * x + b * y + c) / den - x) * 8192.0, ((d * x + e * y + f) / den - y) * 8192.0


def weighted_sums(blocks):
    """Sums of (weight, column, row, mvx, mvy) blocks, as the lanes form them."""
    sums = [0] * gm.SLOTS
    inliers = 0
    for weight, column, row, mvx, mvy in blocks:
        if weight == 0:
            continue
        inliers += 1
        _, _, x_i, y_i = gm.block_position(row * gm.COLUMNS + column)
        u_i, v_i = gm.targets(x_i, y_i, gm.Vector(gm.sat(mvx, 15), gm.sat(mvy, 14), 0, 0))
        values = gm.monomials(x_i, y_i, u_i, v_i)
        for slot in range(gm.SLOTS):
            sums[slot] = gm.wrap(sums[slot] + gm.lane_product(weight, values[slot]), gm.SUM_WIDTH)
    return sums, inliers


def all_blocks():
    for row in range(gm.ROWS):
        for column in range(gm.COLUMNS):
            yield column, row


def field_sums(rng, keep=1.0, outliers=0.1, noise=2.0, scale=1.0):
    """A field that follows a random model, with outliers and random weights."""
    params = random_motion(rng, scale)
    blocks = []
    for column, row in all_blocks():
        if rng.random() > keep:
            continue
        mvx, mvy = motion_vector(params, column, row)
        mvx = round(mvx + rng.gauss(0.0, noise))
        mvy = round(mvy + rng.gauss(0.0, noise))
        weight = rng.randint(20000, 65535)
        if rng.random() < outliers:
            mvx += rng.randint(-3000, 3000)
            mvy += rng.randint(-3000, 3000)
            weight = rng.choice((0, rng.randint(1, 3000)))
        blocks.append((weight, column, row, mvx, mvy))
    return weighted_sums(blocks)


def pass_field(rng):
    """Sums of one model pass over a synthetic field, Tukey weights included."""
    truth = random_motion(rng, 0.3)
    words = []
    for column, row in all_blocks():
        mvx, mvy = motion_vector(truth, column, row)
        mvx = round(mvx + rng.gauss(0.0, 1.5))
        mvy = round(mvy + rng.gauss(0.0, 1.5))
        block_type = gm.TYPE_INTER if rng.random() > 0.05 else gm.TYPE_INTRA
        if rng.random() < 0.08:
            mvx += rng.randint(-600, 600)
            mvy += rng.randint(-600, 600)
        tdata = (mvx & 0xFFFF) | (mvy & 0xFFFF) << 16 | rng.randint(20, 255) << 32 | block_type << 40
        words.append(gm.store_word(tdata))
    cfg = gm.FitConfig(1, 16, (rng.choice((4096, 16384, 65535)), 2048, 1024, 512, 256, 256))
    result = gm.pass_sums(words, gm.IDENTITY, cfg, 1)
    return result.sums, result.inliers


def point_sums(rng, points, weight=None):
    params = random_motion(rng)
    blocks = []
    for column, row in points:
        mvx, mvy = motion_vector(params, column, row)
        blocks.append((weight or rng.randint(1, 65535), column, row, round(mvx), round(mvy)))
    return weighted_sums(blocks)


def random_points(rng, count):
    return [(rng.randrange(gm.COLUMNS), rng.randrange(gm.ROWS)) for _ in range(count)]


def line_sums(rng):
    """Blocks on one row or one column: the equations are singular."""
    if rng.random() < 0.5:
        row = rng.randrange(gm.ROWS)
        points = [(column, row) for column in range(0, gm.COLUMNS, rng.randint(1, 9))]
    else:
        column = rng.randrange(gm.COLUMNS)
        points = [(column, row) for row in range(0, gm.ROWS, rng.randint(1, 5))]
    return point_sums(rng, points)


def near_line_sums(rng):
    """Blocks close to one row, with a few off it: nearly singular."""
    row = rng.randrange(2, gm.ROWS - 2)
    points = [(column, row + rng.choice((0, 0, 0, 1, -1))) for column in range(0, gm.COLUMNS, 3)]
    return point_sums(rng, points)


def random_word_sums(rng, width):
    """Sums of random words: drives saturation, clamping and pivot exchanges."""
    sums = [gm.to_signed(rng.getrandbits(width), width) for _ in range(gm.SLOTS)]
    for slot in rng.sample(range(gm.SLOTS), rng.randint(0, 4)):
        sums[slot] = rng.choice((-(1 << 47), (1 << 47) - 1, 0, 1, -1))
    return sums, rng.randint(4, 8160)


def pivot_stop_sums(rng, step):
    """Small random sums whose elimination stops at the given step."""
    for _ in range(20000):
        width = rng.randint(10, 30)
        sums = [gm.to_signed(rng.getrandbits(width), width) for _ in range(gm.SLOTS)]
        trace = []
        status, _ = gm.solver_solve(sums, gm.MIN_INLIERS, gm.IDENTITY, trace)
        if status == gm.STATUS_PIVOT and trace[-1][1] == step:
            return sums, rng.randint(gm.MIN_INLIERS, 8160)
    raise RuntimeError("no sums found that stop at step %d" % step)


def dominant_diagonal_sums(rng):
    """Large diagonal sums with small coupling: parameters saturate."""
    sums = [rng.randint(-(1 << 20), 1 << 20) for _ in range(gm.SLOTS)]
    for slot in (0, 3, 5, 20, 22):
        sums[slot] = rng.randint(1 << 14, 1 << 16)
    for slot in (6, 7, 8, 12, 13, 14, 18, 19):
        sums[slot] = rng.choice((-1, 1)) * rng.randint(1 << 44, (1 << 47) - 1)
    return sums, rng.randint(4, 8160)


# ============================================================================
# Expected results
# ============================================================================
class Expectation:
    def __init__(self):
        self.params = (0,) * 8
        self.recip = 0
        self.status = 0

    def reset(self):
        self.params = (0,) * 8
        self.recip = 0
        self.status = 0
        return 0

    def apply(self, op, thr, inliers, sums):
        if op == OP_RECIP:
            self.recip = gm.solver_recip(thr)
            self.status = gm.STATUS_OK
            return CYCLES_RECIP
        if op == OP_IDENTITY:
            self.params = gm.solver_identity()
            self.status = gm.STATUS_OK
            return CYCLES_IDENTITY
        if op == OP_RESERVED:
            self.status = gm.STATUS_OK
            return CYCLES_IDENTITY
        trace = []
        status, params = gm.solver_solve(sums, inliers, self.params, trace)
        self.status = status
        self.params = params
        if status == gm.STATUS_INLIERS:
            return CYCLES_INLIERS
        if status == gm.STATUS_PIVOT:
            failing_step = [entry for entry in trace if entry[0] == "pivot"][-1][1]
            return cycles_pivot_fail(failing_step)
        return CYCLES_SOLVE


def record(expect, rng, op, thr=0, inliers=0, sums=None, reset_after=0):
    sums = sums or [0] * gm.SLOTS
    if reset_after:
        cycles = expect.reset()
    else:
        cycles = expect.apply(op, thr, inliers, sums)
    words = [op, thr, inliers]
    words += [value & MASK48 for value in sums]
    words += [value & 0xFFFFFF for value in expect.params]
    words += [expect.recip, expect.status, cycles, rng.choice((0, 0, 1, 2, 3)), reset_after]
    words += [0] * (WORDS - len(words))
    return words


# ============================================================================
# Case list
# ============================================================================
def build(seed, realistic, randoms):
    rng = random.Random(seed)
    expect = Expectation()
    cases = []

    def add(op, **kwargs):
        cases.append(record(expect, rng, op, **kwargs))

    # reciprocal edges and the default thresholds
    for thr in (1, 2, 3, 4, 5, 7, 255, 256, 257, 4096, 2048, 1024, 512, 32767, 32768, 65534, 65535):
        add(OP_RECIP, thr=thr)
    for _ in range(20):
        add(OP_RECIP, thr=rng.randint(1, 65535))

    add(OP_IDENTITY)
    add(OP_RESERVED)

    # too few inliers, whatever the sums
    for inliers in (0, 1, 2, 3):
        sums, _ = field_sums(rng, keep=0.02)
        add(OP_SOLVE, inliers=inliers, sums=sums)
    sums, count = point_sums(rng, random_points(rng, 3))
    add(OP_SOLVE, inliers=count, sums=sums)

    # singular and near-singular
    add(OP_SOLVE, inliers=8160, sums=[0] * gm.SLOTS)
    add(OP_SOLVE, inliers=4, sums=[0] * gm.SLOTS)
    add(OP_IDENTITY)
    for points in (4, 5, 6, 8):
        sums, count = point_sums(rng, random_points(rng, points))
        add(OP_SOLVE, inliers=count, sums=sums)
    for _ in range(4):
        sums, count = line_sums(rng)
        add(OP_SOLVE, inliers=count, sums=sums)
    for _ in range(4):
        sums, count = near_line_sums(rng)
        add(OP_SOLVE, inliers=count, sums=sums)
    duplicated = field_sums(rng, keep=0.2)[0]
    duplicated[gm.SLOT["y"]] = duplicated[gm.SLOT["x"]]
    duplicated[gm.SLOT["y2"]] = duplicated[gm.SLOT["xy"]] = duplicated[gm.SLOT["x2"]]
    add(OP_SOLVE, inliers=1000, sums=duplicated)

    # a pivot below the floor at every step
    for step in range(8):
        for _ in range(2):
            sums, count = pivot_stop_sums(rng, step)
            add(OP_SOLVE, inliers=count, sums=sums)

    # realistic fits
    for index in range(realistic):
        if rng.random() < 0.3:
            add(OP_RECIP, thr=rng.choice((4096, 2048, 1024, 512, 256)))
        if index % 8 == 0:
            add(OP_IDENTITY)
        if index % 10 == 0:
            sums, count = pass_field(rng)
        else:
            sums, count = field_sums(rng, keep=rng.choice((1.0, 0.5, 0.1, 0.01)),
                                     outliers=rng.uniform(0.0, 0.4),
                                     noise=rng.uniform(0.0, 8.0),
                                     scale=rng.choice((0.1, 1.0, 3.0)))
        add(OP_SOLVE, inliers=count, sums=sums)

    # reset in each phase of an operation, then normal operation again
    for op, reset_after in ((OP_RECIP, 1), (OP_RECIP, 12), (OP_SOLVE, 1), (OP_SOLVE, 20),
                            (OP_SOLVE, 55), (OP_SOLVE, 400), (OP_SOLVE, 1000), (OP_SOLVE, 1333)):
        add(OP_RECIP, thr=rng.randint(1, 65535))
        sums, count = field_sums(rng, keep=0.3)
        add(OP_SOLVE, inliers=count, sums=sums)
        sums, count = field_sums(rng, keep=0.3)
        add(op, thr=rng.randint(1, 65535), inliers=count, sums=sums, reset_after=reset_after)
        add(OP_RECIP, thr=rng.randint(1, 65535))
        add(OP_SOLVE, inliers=count, sums=sums)

    # saturating and random words
    for index in range(randoms):
        kind = index % 3
        if kind == 0:
            sums, count = random_word_sums(rng, 48)
        elif kind == 1:
            sums, count = random_word_sums(rng, rng.randint(16, 47))
        else:
            sums, count = dominant_diagonal_sums(rng)
        add(OP_SOLVE, inliers=count, sums=sums)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--realistic", type=int, default=120)
    parser.add_argument("--random", type=int, default=150)
    args = parser.parse_args()

    cases = build(args.seed, args.realistic, args.random)
    statuses = [case[35] for case in cases if case[0] == OP_SOLVE]
    with open(args.output, "w") as handle:
        handle.write("%016x\n" % len(cases))
        for case in cases:
            for word in case:
                handle.write("%016x\n" % word)
    print("%d cases, %d solves: %d ok, %d inliers, %d pivot" % (
        len(cases), len(statuses), statuses.count(0), statuses.count(1), statuses.count(2)))


if __name__ == "__main__":
    main()
