#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py    Datapath unit bench vectors and expected results
# ============================================================================
"""Writes the stimulus and the expected results of the datapath unit bench.

Every pass holds a parameter set, TEX_MIN and THR, and a list of vectors
(column, row, stored word, idle cycles after it).  The expected map bytes,
inlier count and 23 sums come from the reference model.  An independent
evaluation of the same arithmetic runs beside it, and any difference stops
the generator.

Output files (all generated, written to the folder given):
  passes.hex     one line a pass: {count, t2, recip_t2, thr, tex_min, h..a}
  vectors.hex    one line a vector: {gap, col, row, word}
  map.hex        one line a vector: expected map byte
  sums.hex       24 lines a pass: sums of slots 0..22, then the inlier count
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import gme_model as model  # noqa: E402

# ============================================================================
# Independent evaluation
# ============================================================================
def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def check_vector(col, row, word, params, tex_min, thr):
    """Weight and monomials of one vector, written out from the arithmetic."""
    mvx = word & 0x7FFF
    mvx -= (mvx >> 14) << 15
    mvy = (word >> 15) & 0x3FFF
    mvy -= (mvy >> 13) << 14
    tex = (word >> 29) & 0xFF
    kind = (word >> 37) & 0x3
    x = 2 * col - 119
    y = 4 * row - 133
    u = 64 * x + mvx
    v = 32 * y + mvy
    a, b, c, d, e, f, g, h = params
    nxq = clamp(rnd(2 * a * x + b * y + 256 * c, 8), -(1 << 25), (1 << 25) - 1)
    nyq = clamp(rnd(2 * d * x + e * y + 256 * f, 8), -(1 << 25), (1 << 25) - 1)
    dq = clamp(rnd(2 * g * x + h * y + (1 << 28), 8), -(1 << 25), (1 << 25) - 1)
    weight = 0
    if kind == 0 and tex >= tex_min and dq >= (1 << 18):
        r = (1 << 40) // dq
        px = clamp(rnd(nxq * r, 20), -(1 << 23), (1 << 23) - 1)
        py = clamp(rnd(nyq * r, 20), -(1 << 23), (1 << 23) - 1)
        ex = 128 * u - px
        ey = 128 * v - py
        s = min(rnd(ex * ex + ey * ey, 8), (1 << 32) - 1)
        if s < thr * 256:
            ratio = min(rnd(s * ((1 << 32) // thr), 24), 65536)
            weight = min(rnd((65536 - ratio) ** 2, 16), 65535)
    q = u * u + v * v
    terms = [(1, 24, 0), (x, 17, 0), (y, 16, 0), (x * x, 10, 0), (x * y, 9, 0), (y * y, 8, 0)]
    for t in (u, v):
        terms += [(t, 11, 0), (x * t, 4, 0), (y * t, 3, 0), (x * x * t, 0, 3), (x * y * t, 0, 4), (y * y * t, 0, 5)]
    terms += [(x * q, 0, 9), (y * q, 0, 10), (x * x * q, 0, 16), (x * y * q, 0, 17), (y * y * q, 0, 18)]
    monos = [clamp(rnd(value << up, down), -(1 << 29), (1 << 29) - 1) for value, up, down in terms]
    return weight, monos


# ============================================================================
# Stimulus
# ============================================================================
def word_of(mvx, mvy, tex, kind):
    return (mvx & 0x7FFF) | (mvy & 0x3FFF) << 15 | (tex & 0xFF) << 29 | (kind & 0x3) << 37


def s24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def random_vector(rng, params, tex_min, mv_scale):
    """A vector whose motion follows the model where it can, plus noise."""
    col = rng.randrange(120)
    row = rng.randrange(68)
    x = 2 * col - 119
    y = 4 * row - 133
    nxq, nyq, dq = model.project(params, x, y)
    pick = rng.random()
    if pick < 0.1:
        mvx = rng.choice((-16384, 16383, 0))
        mvy = rng.choice((-8192, 8191, 0))
    elif pick < 0.8 and dq >= model.DEN_FLOOR:
        r = model.recip(dq)
        px = model.sat(model.rnd(nxq * r, 20), 24)
        py = model.sat(model.rnd(nyq * r, 20), 24)
        mvx = clamp(round(px / 128) - 64 * x + int(rng.gauss(0, mv_scale)), -16384, 16383)
        mvy = clamp(round(py / 128) - 32 * y + int(rng.gauss(0, mv_scale)), -8192, 8191)
    else:
        mvx = clamp(int(rng.gauss(0, 40 * mv_scale)), -16384, 16383)
        mvy = clamp(int(rng.gauss(0, 40 * mv_scale)), -8192, 8191)
    kind = 0 if rng.random() < 0.85 else rng.randrange(1, 4)
    tex = rng.choice((tex_min, max(tex_min - 1, 0), rng.randrange(256), 255, 255))
    return col, row, word_of(mvx, mvy, tex, kind)


def projective(rng, scale):
    one = 1 << 20
    return (
        s24(one + int(rng.gauss(0, 0.02 * scale) * one)),
        s24(int(rng.gauss(0, 0.02 * scale) * one)),
        s24(int(rng.gauss(0, 0.05 * scale) * one)),
        s24(int(rng.gauss(0, 0.02 * scale) * one)),
        s24(one + int(rng.gauss(0, 0.02 * scale) * one)),
        s24(int(rng.gauss(0, 0.05 * scale) * one)),
        s24(int(rng.gauss(0, 0.002 * scale) * one)),
        s24(int(rng.gauss(0, 0.002 * scale) * one)),
    )


def make_passes(rng, count):
    identity = model.IDENTITY
    passes = []

    # identity, residual right at the threshold: s = 64 (mvx^2 + mvy^2)
    vectors = []
    for mvx in range(-11, 12):
        for mvy in range(-11, 12):
            vectors.append((rng.randrange(120), rng.randrange(68), word_of(mvx, mvy, 40, 0)))
    passes.append((identity, 16, 25, vectors))
    passes.append((identity, 16, 26, vectors))

    # every column and every row, saturated and zero motion
    vectors = []
    for col in range(120):
        for row in (0, 67, rng.randrange(68)):
            vectors.append((col, row, word_of(rng.choice((-16384, 16383, 0, 5)), rng.choice((-8192, 8191, 0, -3)), 200, 0)))
    for row in range(68):
        for col in (0, 119):
            vectors.append((col, row, word_of(rng.choice((-16384, 16383)), rng.choice((-8192, 8191)), 16, 0)))
    passes.append((identity, 16, 65535, vectors))
    passes.append((projective(rng, 1.0), 16, 65535, vectors))

    # denominator exactly at the floor on one column, below it on its neighbours
    for col in (0, 7, 59, 60, 112, 119):
        x = 2 * col - 119
        g = s24(round(((1 << 25) - (1 << 27)) / x))
        params = (1 << 18, 0, 0, 0, 1 << 18, 0, g, rng.choice((0, 3, -3)))
        vectors = []
        for _ in range(150):
            vcol = clamp(col + rng.randrange(-3, 4), 0, 119)
            vectors.append((vcol, rng.randrange(68), word_of(rng.randrange(-300, 300), rng.randrange(-300, 300), 50, 0)))
        passes.append((params, 16, 65535, vectors))

    # texture at TEX_MIN and one below
    vectors = []
    for tex in range(0, 256, 3):
        for kind in (0, 0, 1, 2, 3):
            vectors.append((rng.randrange(120), rng.randrange(68), word_of(rng.randrange(-40, 40), rng.randrange(-40, 40), tex, kind)))
    passes.append((identity, 120, 256, vectors))
    passes.append((identity, 0, 1, vectors))
    passes.append((identity, 255, 65535, vectors))

    # random passes: realistic, small projective and full-range parameters
    for index in range(count):
        kind = index % 4
        if kind == 0:
            params = projective(rng, 1.0)
        elif kind == 1:
            params = projective(rng, 0.1)
        elif kind == 2 and index % 8 == 2:
            params = tuple(rng.randrange(-(1 << 23), 1 << 23) for _ in range(8))
        else:
            params = projective(rng, 5.0)
        tex_min = rng.choice((0, 16, 100))
        thr = rng.choice((1, 4, 64, 256, 1024, 4096, 65535, 65535, rng.randrange(1, 65536)))
        mv_scale = rng.choice((0.5, 2, 8, 32))
        vectors = [random_vector(rng, params, tex_min, mv_scale) for _ in range(rng.randrange(200, 900))]
        passes.append((params, tex_min, thr, vectors))
    return passes


# ============================================================================
# Expected results
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=12)
    parser.add_argument("--gap", type=float, default=0.1, help="share of vectors followed by idle cycles")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    passes = make_passes(rng, args.passes)
    os.makedirs(args.out, exist_ok=True)

    pass_lines = []
    vector_lines = []
    map_lines = []
    sum_lines = []
    total = 0
    inlier_list = []
    cover = {}
    for name in ("den at floor", "den at floor, inlier", "den one below floor", "s at T2", "s just below T2",
                 "s saturated", "projection saturated", "weight 65535", "map byte 255",
                 "texture at TEX_MIN, inlier", "texture below TEX_MIN", "mv saturated"):
        cover[name] = 0
    for params, tex_min, thr, vectors in passes:
        recip_t2 = model.solver_recip(thr)
        sums = [0] * model.SLOTS
        inliers = 0
        for col, row, word in vectors:
            index = row * model.COLUMNS + col
            result = model.vector_weight(word, index, params, tex_min, thr)
            monos = model.monomials(result.x, result.y, result.u, result.v)
            check_weight, check_monos = check_vector(col, row, word, params, tex_min, thr)
            if (check_weight, check_monos) != (result.weight, monos):
                sys.exit("model and independent evaluation differ: col %d row %d word %x params %s tex_min %d thr %d"
                         % (col, row, word, params, tex_min, thr))
            t2 = thr * 256
            cover["den at floor"] += result.dq == model.DEN_FLOOR
            cover["den at floor, inlier"] += result.dq == model.DEN_FLOOR and result.weight > 0
            cover["den one below floor"] += result.dq == model.DEN_FLOOR - 1
            cover["s at T2"] += result.s == t2
            cover["s just below T2"] += result.s is not None and t2 - 256 <= result.s < t2
            cover["s saturated"] += result.s == (1 << 32) - 1
            cover["projection saturated"] += result.px in (-(1 << 23), (1 << 23) - 1) or result.py in (-(1 << 23), (1 << 23) - 1)
            cover["weight 65535"] += result.weight == 65535
            cover["map byte 255"] += result.map_byte == 255
            cover["texture at TEX_MIN, inlier"] += result.vector.texture == tex_min and result.weight > 0
            cover["texture below TEX_MIN"] += result.vector.texture == tex_min - 1
            cover["mv saturated"] += abs(result.vector.mvx) >= 16383 or abs(result.vector.mvy) >= 8191
            if result.weight:
                inliers += 1
                for slot in range(model.SLOTS):
                    sums[slot] = model.wrap(sums[slot] + model.lane_product(result.weight, monos[slot]), 48)
            gap = rng.randrange(1, 6) if rng.random() < args.gap else 0
            vector_lines.append("%015x" % (gap << 53 | col << 46 | row << 39 | word))
            map_lines.append("%02x" % result.map_byte)
        fields = [p & 0xFFFFFF for p in reversed(params)]
        packed = len(vectors)
        packed = (packed << 24) | thr * 256
        packed = (packed << 33) | recip_t2
        packed = (packed << 16) | thr
        packed = (packed << 8) | tex_min
        for value in fields:
            packed = (packed << 24) | value
        pass_lines.append("%080x" % packed)
        sum_lines += ["%012x" % (value & ((1 << 48) - 1)) for value in sums]
        sum_lines.append("%012x" % inliers)
        total += len(vectors)
        inlier_list.append(inliers)

    header = "// generated by gen_vectors.py --seed %d --passes %d\n" % (args.seed, args.passes)
    for name, lines in (("passes.hex", pass_lines), ("vectors.hex", vector_lines),
                        ("map.hex", map_lines), ("sums.hex", sum_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
    print("%d passes, %d vectors, inliers per pass %s" % (len(passes), total, inlier_list))
    for name, value in cover.items():
        print("  %-28s %d" % (name, value))
    missing = [name for name, value in cover.items() if value == 0]
    if missing:
        sys.exit("corner cases not reached: %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
