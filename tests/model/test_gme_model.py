# ============================================================================
# test_gme_model.py    Checks of the Douz-GME reference model
# ============================================================================
import math
import os
import random
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

from model import gme_model as gm  # noqa: E402
from model.gme_files import read_beats, read_config  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
ONE_PASS = gm.FitConfig(1, 16, (4096, 2048, 1024, 512, 256, 256))

# units of x_i and y_i, fixed here because the model exports none
X_UNIT = Fraction(1, 1 << 7)
Y_UNIT = Fraction(1, 1 << 8)


def still_field(texture=100):
    return gm.field_from_tdata([gen_cases.beat(0, 0, texture, 0)] * gm.BLOCKS)


def clean_field(params):
    tdata = []
    for index in range(gm.BLOCKS):
        x, y = gen_cases.centre(index)
        mvx, mvy = gen_cases.displacement(params, x, y)
        tdata.append(gen_cases.beat(round(mvx), round(mvy), 100, 0))
    return tdata


# ============================================================================
# Rounding and saturation
# ============================================================================
@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
    (2, 2, 1), (-2, 2, 0), (6, 2, 2), (-6, 2, -1),
    (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
    (1 << 29, 30, 1), (-(1 << 29), 30, 0), (-(1 << 29) - 1, 30, -1),
    (12345, 0, 12345), (-12345, 0, -12345),
])
def test_rounding_ties_toward_plus_infinity(value, shift, expected):
    assert gm.rnd(value, shift) == expected


def test_rounding_matches_real_rounding():
    rng = random.Random(1)
    for _ in range(20000):
        shift = rng.randint(1, 30)
        value = rng.randint(-(1 << 50), 1 << 50)
        assert gm.rnd(value, shift) == math.floor(value / 2 ** shift + 0.5)


@pytest.mark.parametrize("width", [14, 15, 24, 26, 30, 32, 48])
def test_saturation_bounds(width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    assert gm.sat(high, width) == high
    assert gm.sat(high + 1, width) == high
    assert gm.sat(low, width) == low
    assert gm.sat(low - 1, width) == low
    assert gm.usat(-1, width) == 0
    assert gm.usat((1 << width) - 1, width) == (1 << width) - 1
    assert gm.usat(1 << width, width) == (1 << width) - 1


def test_neg_saturates_only_the_most_negative_sum():
    assert gm.neg(-(1 << 47)) == (1 << 47) - 1
    assert gm.neg((1 << 47) - 1) == -(1 << 47) + 1
    assert gm.neg(0) == 0


@pytest.mark.parametrize("mvx, stored", [
    (-32768, -16384), (-16385, -16384), (-16384, -16384), (16383, 16383),
    (16384, 16383), (32767, 16383), (0, 0), (-1, -1)])
def test_stored_mvx_saturates_to_15_bits(mvx, stored):
    word = gm.store_word(gen_cases.beat(mvx, 0, 0, 0))
    assert gm.unpack_word(word).mvx == stored


@pytest.mark.parametrize("mvy, stored", [
    (-32768, -8192), (-8193, -8192), (-8192, -8192), (8191, 8191),
    (8192, 8191), (32767, 8191), (5, 5), (-5, -5)])
def test_stored_mvy_saturates_to_14_bits(mvy, stored):
    word = gm.store_word(gen_cases.beat(0, mvy, 0, 0))
    assert gm.unpack_word(word).mvy == stored


def test_stored_word_layout():
    word = gm.store_word(gen_cases.beat(-2, 3, 0xA5, 2, spare=(1 << 22) - 1))
    assert word >> 39 == 0
    assert word & 0x7FFF == 0x7FFE
    assert (word >> 15) & 0x3FFF == 3
    assert (word >> 29) & 0xFF == 0xA5
    assert (word >> 37) & 0x3 == 2


def test_field_address_split():
    assert gm.field_address(0) == (0, 0)
    assert gm.field_address(2047) == (0, 2047)
    assert gm.field_address(2048) == (1, 0)
    assert gm.field_address(gm.LAST_BEAT) == (3, 8159 - 3 * 2048)


# ============================================================================
# Restoring division
# ============================================================================
def test_recip_per_pass_equals_floor_for_every_threshold():
    for thr in range(1, 1 << 16):
        assert gm.solver_recip(thr) == (1 << 32) // thr
    assert gm.solver_recip(1) == 1 << 32
    assert gm.solver_recip(0xFFFF) == 65537


def test_vector_recip_equals_floor_over_its_range():
    low = gm.DEN_FLOOR
    high = (1 << 25) - 1
    values = list(range(low, low + (1 << 14)))
    values += list(range(high - (1 << 12), high + 1))
    values += list(range(low, high + 1, 1021))
    rng = random.Random(2)
    values += [rng.randint(low, high) for _ in range(20000)]
    for dq in values:
        r = gm.recip(dq)
        assert r == (1 << 40) // dq
        assert r < 1 << 23
    assert gm.recip(low) == 1 << 22


def truncated(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def test_elimination_factor_division():
    rng = random.Random(3)
    for _ in range(20000):
        pivot = rng.choice([1, -1]) * rng.randint(gm.PIVOT_FLOOR, 1 << 47)
        below = rng.randint(-abs(pivot), abs(pivot))
        factor = gm.div(below << 30, pivot)
        assert factor == truncated(below << 30, pivot)
        assert abs(factor) <= 1 << 30
    assert gm.div(-(1 << 47) << 30, -(1 << 47)) == 1 << 30


def test_back_substitution_division():
    rng = random.Random(4)
    for _ in range(20000):
        pivot = rng.choice([1, -1]) * rng.randint(gm.PIVOT_FLOOR, 1 << 47)
        acc = rng.randint(-(1 << 47), (1 << 47) - 1)
        assert gm.div(acc << 30, pivot) == truncated(acc << 30, pivot)


@pytest.mark.parametrize("numerator, denominator, expected", [
    (7, 2, 3), (-7, 2, -3), (7, -2, -3), (-7, -2, 3), (0, 5, 0), (1, 3, 0), (-1, 3, 0)])
def test_division_truncates_toward_zero(numerator, denominator, expected):
    assert gm.div(numerator, denominator) == expected


# ============================================================================
# Block coordinates
# ============================================================================
def frame_position(column, row):
    """Block centre normalised to the frame centre, 2,048 pixels to one."""
    return Fraction(32 * column + 16 - 1920, 2048), Fraction(32 * row + 16 - 1080, 2048)


def test_block_centre_is_normalised_to_the_frame_centre():
    for index in range(gm.BLOCKS):
        column, row, x_i, y_i = gm.block_position(index)
        assert (column, row) == (index % gm.COLUMNS, index // gm.COLUMNS)
        assert (x_i * X_UNIT, y_i * Y_UNIT) == frame_position(column, row), (column, row)


def test_target_is_the_centre_plus_the_motion():
    rng = random.Random(5)
    for index in range(gm.BLOCKS):
        column, row, x_i, y_i = gm.block_position(index)
        x, y = frame_position(column, row)
        tdata = gen_cases.beat(rng.randint(-16384, 16383), rng.randint(-8192, 8191), 0, 0)
        vector = gm.unpack_word(gm.store_word(tdata))
        u_i, v_i = gm.targets(x_i, y_i, vector)
        assert Fraction(u_i, 8192) == x + Fraction(vector.mvx, 8192), (column, row)
        assert Fraction(v_i, 8192) == y + Fraction(vector.mvy, 8192), (column, row)


def test_projection_rounds_the_exact_numerators():
    rng = random.Random(6)
    near_identity = [gm.ONE_Q20, 0, 0, 0, gm.ONE_Q20, 0, 0, 0]
    parameter_sets = [gm.IDENTITY, (gm.ONE_Q20, 0, 12345, 0, gm.ONE_Q20, -6789, 0, 0)]
    for _ in range(3):
        parameter_sets.append(tuple(value + rng.randint(-60000, 60000) for value in near_identity))
    for _ in range(2):
        parameter_sets.append(tuple(rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(8)))

    half = Fraction(1, 2)
    for params in parameter_sets:
        a, b, c, d, e, f, g, h = params
        for index in range(0, gm.BLOCKS, 7):
            column, row, x_i, y_i = gm.block_position(index)
            x, y = frame_position(column, row)
            expected = (gm.sat(math.floor(a * x + b * y + c + half), 26),
                        gm.sat(math.floor(d * x + e * y + f + half), 26),
                        gm.sat(math.floor(g * x + h * y + gm.ONE_Q20 + half), 26))
            assert gm.project(params, x_i, y_i) == expected, (params, column, row)


# ============================================================================
# Per-vector datapath
# ============================================================================
def test_weight_edges():
    thr = 4
    word = gm.store_word(gen_cases.beat(0, 0, 100, 0))
    centre_result = gm.vector_weight(word, 60 * 120 + 60, gm.IDENTITY, 16, thr)
    assert centre_result.s == 0
    assert centre_result.weight == 65535
    assert centre_result.map_byte == 255

    # residual of 1 pixel (4 quarter pel) against a 1 pixel threshold
    at_limit = gm.vector_weight(gm.store_word(gen_cases.beat(4, 0, 100, 0)), 0, gm.IDENTITY, 16, thr)
    assert at_limit.s == thr * 256
    assert at_limit.weight == 0 and at_limit.cause == "threshold"

    inside = gm.vector_weight(gm.store_word(gen_cases.beat(3, 0, 100, 0)), 0, gm.IDENTITY, 16, thr)
    assert 0 < inside.s < thr * 256
    expected = (1 - inside.s / (thr * 256.0)) ** 2 * 65536
    assert abs(inside.weight - expected) <= 1


def test_rejection_causes():
    index = 1234
    cases = [
        (gen_cases.beat(0, 0, 100, 1), gm.IDENTITY, "type"),
        (gen_cases.beat(0, 0, 100, 2), gm.IDENTITY, "type"),
        (gen_cases.beat(0, 0, 100, 3), gm.IDENTITY, "type"),
        (gen_cases.beat(0, 0, 15, 0), gm.IDENTITY, "texture"),
        (gen_cases.beat(0, 0, 100, 0), (gm.ONE_Q20, 0, 0, 0, gm.ONE_Q20, 0, (1 << 23) - 1, 0),
         "denominator"),
    ]
    for tdata, params, cause in cases:
        result = gm.vector_weight(gm.store_word(tdata), index, params, 16, 4096)
        assert result.weight == 0 and result.map_byte == 0 and result.cause == cause
    accepted = gm.vector_weight(gm.store_word(gen_cases.beat(0, 0, 16, 0)), index, gm.IDENTITY, 16, 4096)
    assert accepted.weight == 65535


def test_denominator_floor_is_inclusive():
    word = gm.store_word(gen_cases.beat(0, 0, 100, 0))
    index = 119

    # g x_i + 2^27 narrows to exactly 2^18 at x_i = 119
    at_floor = gm.vector_weight(word, index, gm.IDENTITY[:6] + (-845910, 0), 16, 65535)
    assert at_floor.dq == gm.DEN_FLOOR and at_floor.cause != "denominator"
    below = gm.vector_weight(word, index, gm.IDENTITY[:6] + (-845911, 0), 16, 65535)
    assert below.dq == gm.DEN_FLOOR - 1 and below.cause == "denominator"


def test_monomials_match_exact_values():
    # frame corners with the stored motion at its limits, u_i = 64 x_i + mvx, v_i = 32 y_i + mvy
    for x_i, y_i, u_i, v_i in [(-119, -133, -24000, -12448), (119, 135, 23999, 12511),
                               (119, -133, 23999, -12448), (-119, 135, -24000, 12511),
                               (-119, 135, 0, 8191), (1, -1, 64, -32)]:
        values = gm.monomials(x_i, y_i, u_i, v_i)
        x, y = x_i * X_UNIT, y_i * Y_UNIT
        u, v = Fraction(u_i, 8192), Fraction(v_i, 8192)
        q = u * u + v * v
        exact = [1, x, y, x * x, x * y, y * y, u, x * u, y * u, x * x * u, x * y * u, y * y * u,
                 v, x * v, y * v, x * x * v, x * y * v, y * y * v,
                 x * q, y * q, x * x * q, x * y * q, y * y * q]
        assert len(values) == gm.SLOTS
        for slot, (value, real) in enumerate(zip(values, exact)):
            assert value == math.floor(real * 2 ** 24 + Fraction(1, 2)), gm.SLOT_NAMES[slot]
            assert -(1 << 29) <= value < 1 << 29


def test_lane_split_does_not_change_sums():
    field = gm.field_from_tdata(gen_cases.f_four()[0])
    twelve = gm.pass_sums(field, gm.IDENTITY, ONE_PASS, 1, lanes=12)
    eight = gm.pass_sums(field, gm.IDENTITY, ONE_PASS, 1, lanes=8)
    assert twelve.sums == eight.sums and twelve.inliers == eight.inliers == 4
    assert gm.slot_of(11, 1, 12) is None
    assert gm.slot_of(7, 1, 8) == 22
    assert gm.slot_of(7, 2, 8) is None


# ============================================================================
# Fits
# ============================================================================
def test_zero_motion_fit_is_identity():
    result = gm.fit(still_field(), gm.FitConfig())
    assert result.status == gm.STATUS_OK
    assert result.passes_run == 4 and result.map_valid
    assert [record.inliers for record in result.passes] == [gm.BLOCKS] * 4
    assert result.params == gm.IDENTITY
    assert set(result.map_bytes) == {255}


@pytest.mark.parametrize("truth", [
    gen_cases.motion(1.01, 0.3, 9.0, -6.0, 0.004, -0.003),
    gen_cases.motion(0.985, -0.6, -14.0, 11.0, -0.006, 0.005),
])
def test_projective_motion_recovered(truth):
    result = gm.fit(gm.field_from_tdata(clean_field(truth)), gm.FitConfig())
    assert result.status == gm.STATUS_OK
    for value, expected in zip(result.params, gen_cases.q20(truth)):
        assert abs(value - expected) <= 6


def test_all_rejected_field_stops_in_first_pass():
    result = gm.fit(gm.field_from_tdata(gen_cases.f_reject()[0]), gm.FitConfig())
    assert result.status == gm.STATUS_INLIERS
    assert result.passes_run == 1 and result.inliers == 0
    assert not result.map_valid and result.params == gm.IDENTITY
    beats = result.beats()
    assert all(tdata == 0 for tdata, _ in beats[gm.HEADER_BEATS:])


def test_three_inliers_stop_in_first_pass():
    result = gm.fit(gm.field_from_tdata(gen_cases.f_three()[0]), gm.FitConfig())
    assert result.status == gm.STATUS_INLIERS
    assert result.passes_run == 1 and result.inliers == 3
    assert result.params == gm.IDENTITY
    header = result.header()
    assert (header >> 16) & 7 == 1 and (header >> 20) & 3 == 1
    assert (header >> 24) & 1 == 0 and (header >> 32) & 0x1FFF == 3


def test_collinear_inliers_stop_on_the_pivot_floor():
    result = gm.fit(gm.field_from_tdata(gen_cases.f_line()[0]), gm.FitConfig())
    assert result.status == gm.STATUS_PIVOT
    assert result.passes_run == 1 and result.inliers == 20
    assert result.params == gm.IDENTITY


def test_four_inliers_fit():
    result = gm.fit(gm.field_from_tdata(gen_cases.f_four()[0]), gm.FitConfig())
    assert result.status == gm.STATUS_OK
    assert [record.inliers for record in result.passes] == [4, 4, 4, 4]


def test_failure_in_the_final_pass_keeps_the_map():
    result = gm.fit(gm.field_from_tdata(gen_cases.f_three()[0]), ONE_PASS)
    assert result.status == gm.STATUS_INLIERS and result.map_valid
    assert sum(1 for value in result.map_bytes if value) == 3


def zoom_field():
    """Zoom of 1.03 about the frame centre, one quarter-pel vector a block."""
    tdata = []
    for index in range(gm.BLOCKS):
        column, row = index % gm.COLUMNS, index // gm.COLUMNS
        # 0.03 of the offset in pixels is 0.12 of it in quarter pel
        mvx = round(Fraction(3, 25) * (32 * column + 16 - 1920))
        mvy = round(Fraction(3, 25) * (32 * row + 16 - 1080))
        tdata.append(gen_cases.beat(mvx, mvy, 200, 0))
    return gm.field_from_tdata(tdata)


@pytest.mark.parametrize("lanes", [12, 8])
def test_zoom_about_the_frame_centre_has_no_pan(lanes):
    registers = gm.config_from_writes([(gm.ADDR_PASSES, 6), (gm.ADDR_THRESH, 65535),
                                       (gm.ADDR_CTRL, 1)])
    result = gm.fit(zoom_field(), registers.committed, lanes=lanes)
    assert result.status == gm.STATUS_OK and result.passes_run == 6
    assert [record.inliers for record in result.passes] == [gm.BLOCKS] * 6

    # Rounding each vector to a quarter pel moves it by up to 64 units of
    # 2^-20. Over the field this shifts the least-squares c by 0, f by about
    # 1 and a and e by under 7 units, while an origin 8 pixels off the frame
    # centre gives f = 0.03 x 8 / 2048, about 123 units.
    a, b, c, d, e, f, g, h = result.params
    zoom = round(1.03 * gm.ONE_Q20)
    assert abs(c) <= 8 and abs(f) <= 8, (c, f)
    assert abs(a - zoom) <= 12 and abs(e - zoom) <= 12, (a - zoom, e - zoom)


def test_zoom_case_follows_the_frame_geometry():
    assert gm.field_from_tdata(gen_cases.f_zoom()[0]) == zoom_field()


# ============================================================================
# Frame and registers
# ============================================================================
def test_frame_layout():
    params = (-1, 2, -(1 << 23), (1 << 23) - 1, 5, -6, 7, -8)
    map_bytes = [n & 0xFF for n in range(gm.BLOCKS)]
    result = gm.FitResult(0x1234, 2, 5, True, 8160, params, map_bytes)
    beats = result.beats()
    assert len(beats) == gm.FRAME_BEATS
    assert [tlast for _, tlast in beats] == [0] * 1024 + [1]
    assert beats[0][0] == 0x1234 | 5 << 16 | 2 << 20 | 1 << 24 | 8160 << 32
    assert beats[1][0] == 0x00000002FFFFFFFF
    assert beats[2][0] == 0x007FFFFFFF800000
    assert beats[5][0] == 0x0706050403020100
    assert beats[1024][0] == 0xDFDEDDDCDBDAD9D8


def test_registers_after_fit():
    result = gm.FitResult(6, 1, 3, False, 17, gm.IDENTITY, [0] * gm.BLOCKS)
    values = result.registers()
    assert values[gm.ADDR_LAST_CAUSE] == 1 | 3 << 2 | 17 << 16
    assert values[gm.ADDR_FIT_COUNT] == 7
    assert values[gm.ADDR_MODEL] == gm.ONE_Q20 and values[gm.ADDR_MODEL + 4] == 0


def test_register_file_commit():
    registers = gm.RegisterFile()
    assert registers.read(gm.ADDR_ID) == (gm.ID_VALUE, gm.RESP_OKAY)
    assert registers.write(gm.ADDR_PASSES, 7) == gm.RESP_OKAY
    registers.write(gm.ADDR_CTRL, 1)
    assert registers.status & gm.STATUS_COMMIT_ERR
    assert registers.read(gm.ADDR_C_PASSES)[0] == 4
    assert registers.read(gm.ADDR_PASSES)[0] == 7

    registers.write(gm.ADDR_STATUS, gm.STATUS_COMMIT_ERR)
    assert registers.status == 0
    registers.write(gm.ADDR_PASSES, 2)
    registers.write(gm.ADDR_THRESH + 8, 0)
    registers.write(gm.ADDR_CTRL, 1)
    assert registers.status == 0
    assert registers.read(gm.ADDR_C_PASSES)[0] == 2

    assert registers.write(0x018, 1) == gm.RESP_SLVERR
    assert registers.read(0x018) == (0, gm.RESP_SLVERR)
    assert registers.write(gm.ADDR_ID, 0) == gm.RESP_OKAY
    registers.write(gm.ADDR_THRESH, 0x12345678, strobe=0x1)
    assert registers.read(gm.ADDR_THRESH)[0] == (4096 & 0xFF00) | 0x78


# ============================================================================
# Stream framing
# ============================================================================
def field_beats(mvx, tlast_at=gm.LAST_BEAT, count=gm.BLOCKS):
    return [(gen_cases.beat(mvx, 0, 100, 0), int(n == tlast_at)) for n in range(count)]


def test_stream_framing():
    short = field_beats(0, tlast_at=3000, count=3001)
    long_field = field_beats(0, tlast_at=gm.BLOCKS + 49, count=gm.BLOCKS + 50)
    missing = field_beats(0, tlast_at=-1)
    lost = field_beats(8)
    fitted = field_beats(16)
    outcome = gm.run_stream(short + long_field + missing + lost + fitted, ONE_PASS)
    names = [name for _, name in outcome.events]
    assert names == ["FIELD_SHORT", "FIELD_LONG", "FIELD_LONG", "FIELD", "FIT_DONE"]
    assert len(outcome.fits) == 1 and outcome.fits[0].sequence == 0
    c_value = outcome.fits[0].params[2]
    assert abs(c_value - 16 * 128) <= 2
    status = outcome.registers.status
    assert status & gm.STATUS_FIELD_SHORT and status & gm.STATUS_FIELD_LONG
    assert outcome.registers.fit_count == 1


# ============================================================================
# Committed cases
# ============================================================================
def test_committed_case_is_current():
    field = gm.field_from_tdata([tdata for tdata, _ in read_beats(os.path.join(CASES, "f_four.vec"))])
    registers = gm.config_from_writes(read_config(os.path.join(CASES, "c_default.cfg")))
    expected = read_beats(os.path.join(CASES, "f_four__c_default.res"))
    assert gm.run_fit(field, registers.committed) == expected
    assert field == gm.field_from_tdata(gen_cases.f_four()[0])


@pytest.mark.parametrize("stream, single", [
    ("s_short", "f_pan"), ("s_long", "f_pan2"), ("s_missing", "f_pan2")])
def test_stream_case_fits_only_the_framed_field(stream, single):
    frames = read_beats(os.path.join(CASES, stream + "__c_default.res"))
    expected = read_beats(os.path.join(CASES, single + "__c_default.res"))
    assert frames == expected


def test_mixed_stream_numbers_its_fits():
    frames = read_beats(os.path.join(CASES, "s_mixed__c_default.res"))
    assert len(frames) == 4 * gm.FRAME_BEATS
    headers = [frames[n * gm.FRAME_BEATS][0] for n in range(4)]
    assert [header & 0xFFFF for header in headers] == [0, 1, 2, 3]
    assert (headers[2] >> 20) & 3 == gm.STATUS_INLIERS
