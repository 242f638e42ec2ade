import random

import pytest

from generate_cases import qam16, random_channel, received
from sugarbird_model import solve


def solve_float(channel, samples, sigma2, mf_shift):
    h = [[complex(*entry) / 128 for entry in row] for row in channel]
    y = [complex(*sample) for sample in samples]
    size = len(h[0])
    gram = [[sum(h[a][i].conjugate() * h[a][j] for a in range(len(h))) for j in range(size)] for i in range(size)]
    for i in range(size):
        gram[i][i] += sigma2 / 256
    rhs = [sum(h[a][i].conjugate() * y[a] for a in range(len(h))) * 2.0 ** (7 - mf_shift) for i in range(size)]

    # gaussian elimination with partial pivoting
    rows = [gram[i] + [rhs[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(column + 1, size):
            factor = rows[i][column] / rows[column][column]
            rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    x = [0j] * size
    for i in reversed(range(size)):
        x[i] = (rows[i][size] - sum(rows[i][j] * x[j] for j in range(i + 1, size))) / rows[i][i]
    return x


def relative_error(fixed, exact):
    difference = sum(abs(complex(*a) - b) ** 2 for a, b in zip(fixed, exact))
    return (difference / sum(abs(b) ** 2 for b in exact)) ** 0.5


@pytest.mark.parametrize("sigma2, mf_shift, amplitude", [(0x0100, 8, 800), (0x0040, 9, 1600), (0x0200, 7, 400)])
def test_approaches_float_solution(sigma2, mf_shift, amplitude, figure):
    rng = random.Random(sigma2 + mf_shift)
    errors = []
    for _ in range(12):
        channel = random_channel(rng, 16)
        samples = received(rng, channel, qam16(rng, amplitude), amplitude // 20)
        exact = solve_float(channel, samples, sigma2, mf_shift)
        trace = solve(channel, samples, sigma2, mf_shift)
        assert all(saturated == 0 for saturated, _ in trace.saturation.values())
        first = relative_error(trace.iterations[0].x, exact)
        final = relative_error(trace.x, exact)
        assert final < first
        errors.append(final)
    figure(f"cg: sigma2 0x{sigma2:04x} mf_shift {mf_shift}, relative error after three iterations "
           f"worst {max(errors):.4f}, mean {sum(errors) / len(errors):.4f} over {len(errors)} elements")
    assert max(errors) < 0.05
