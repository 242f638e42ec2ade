import random
from fractions import Fraction

import pytest

from sugarbird_model import norm, rq, sat16


def reference_rq(v, s):
    exact = Fraction(v, 1) / Fraction(2) ** s
    rounded = int(abs(exact) + Fraction(1, 2))
    return sat16(rounded if exact >= 0 else -rounded)


@pytest.mark.parametrize("v, s, expected", [
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (5, 1, 3), (-5, 1, -3),
    (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2), (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
    (64, 7, 1), (-64, 7, -1), (63, 7, 0), (-63, 7, 0), (192, 7, 2), (-192, 7, -2),
    (128, 8, 1), (-128, 8, -1), (127, 8, 0), (384, 8, 2), (-384, 8, -2),
    (1 << 30, 31, 1), (-(1 << 30), 31, -1), ((1 << 30) - 1, 31, 0),
])
def test_ties_away_from_zero(v, s, expected):
    assert rq(v, s) == expected


@pytest.mark.parametrize("v, s, expected", [
    (65533, 1, 32767), (65534, 1, 32767), (65535, 1, 32767), (-65535, 1, -32768), (-65536, 1, -32768),
    (-65537, 1, -32768), (1 << 26, 7, 32767), (-(1 << 26), 7, -32768), ((32767 << 7) + 63, 7, 32767),
    ((32767 << 7) + 64, 7, 32767), (-(32768 << 7) - 63, 7, -32768), (-(32768 << 7) - 64, 7, -32768),
    (40000, 0, 32767), (-40000, 0, -32768), (32767, 0, 32767), (-32768, 0, -32768),
    (1, -15, 32767), (-1, -15, -32768), (1, -14, 16384), (-1, -14, -16384), (0, -20, 0),
    ((1 << 31) - 1, 32, 0), (-(1 << 31) + 1, 32, 0), (1, -16, 32767), (-1, -16, -32768),
])
def test_saturation_and_shift_range(v, s, expected):
    assert rq(v, s) == expected


def test_against_exact_rounding():
    rng = random.Random(7)
    for _ in range(20000):
        s = rng.randint(-17, 34)
        v = rng.randint(-(1 << 33), 1 << 33) >> rng.randint(0, 33)
        assert rq(v, s) == reference_rq(v, s), (v, s)
    for s in range(1, 9):
        for v in range(-(3 << s), (3 << s) + 1):
            assert rq(v, s) == reference_rq(v, s), (v, s)


def test_norm():
    assert norm(0) == (0, 0)
    assert norm(1) == (1 << 15, 0)
    assert norm(3) == (3 << 14, 1)
    assert norm(0x8000) == (0x8000, 15)
    assert norm(0xFFFF) == (0xFFFF, 15)
    assert norm(0x1FFFF) == (0xFFFF, 16)
    assert norm((1 << 51) + (1 << 40) + 12345) == ((1 << 15) + (1 << 4), 51)
    for v in (1, 2, 5, 1000, 65535, 1 << 20, (1 << 34) - 1, (1 << 51) - 1):
        mantissa, n = norm(v)
        assert (1 << 15) <= mantissa < (1 << 16)
        assert (1 << n) <= v < (1 << (n + 1))
