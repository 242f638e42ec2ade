import math
import random

from sugarbird_model import SEED_TABLE, ratio, recip, scale


def relative_error(v):
    r, n = recip(v)
    exact = 2.0 ** n / v
    return abs(r / 2.0 ** 15 - exact) / exact


def test_seed_table():
    assert len(SEED_TABLE) == 64
    assert all(0 < s < (1 << 15) for s in SEED_TABLE)
    assert SEED_TABLE[0] == 32514
    assert SEED_TABLE[16] == 26052
    assert SEED_TABLE[63] == 16448


def test_zero():
    assert recip(0) == (0, 0)
    assert ratio(0, 12345, 8)[0] == 0
    assert ratio(12345, 0, 8)[0] == 0


def test_every_mantissa(figure):
    worst = max(range(1 << 15, 1 << 16), key=relative_error)
    error = relative_error(worst)
    figure(f"recip: worst relative error {error:.3e} (2^{math.log2(error):.2f}) at mantissa 0x{worst:04x}, "
           f"over all 32768 mantissas")
    assert error < 2.0 ** -13
    for d in range(1 << 15, 1 << 16):
        r, n = recip(d)
        assert n == 15
        assert (1 << 14) <= r <= (1 << 15)


def test_wide_values(figure):
    rng = random.Random(11)
    values = [rng.randint(1, 1 << 52) >> rng.randint(0, 51) or 1 for _ in range(20000)]
    values += [1, 2, 3, (1 << 34) - 1, 1 << 34, (1 << 51) - 1, (1 << 52) - 1]
    worst = max(relative_error(v) for v in values)
    figure(f"recip: worst relative error {worst:.3e} over {len(values)} values from 1 to 2^52")
    assert worst < 2.0 ** -13


def test_ratio_and_scale():
    rng = random.Random(12)
    worst = 0.0
    for _ in range(5000):
        num = rng.randint(1, (1 << 35) - 1)
        den = rng.randint(1, (1 << 52) - 1)
        m, e = ratio(num, den, 8)
        exact = num * 256 / den
        worst = max(worst, abs(m * 2.0 ** (e - 15) - exact) / exact)
        w = rng.randint(-32768, 32767)
        value = m * w * 2.0 ** (e - 15)
        if abs(value) < 32000:
            assert abs(scale(m, e, w) - value) <= 0.5 + 1e-9
    assert worst < 2.0 ** -12
    assert scale(0xFFFF, -17, 32767) == 0
    assert scale(0xFFFF, -16, 32767) == 1
    assert scale(1, 31, 1) == 32767
    assert scale(1, 31, -1) == -32768
    assert scale(0x8000, 0, -32768) == -32768
    assert scale(0x4000, 0, 3) == 2
    assert scale(0x4000, 0, -3) == -2
