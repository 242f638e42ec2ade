from sugarbird_model import (ZERO, format_stream, ratio, recip, result_beats, sample_beats, solve, split_elements,
                             tile_partial, tile_product, channel_row_data, channel_beat, format_channel)


def empty_channel():
    return [[ZERO] * 8 for _ in range(64)]


def test_single_entry_element():
    # h = 0.5 at antenna 0, layer 0 and y = 1024, so the system is (0.25 + 1) x = 256
    channel = empty_channel()
    channel[0][0] = (64, 0)
    samples = [ZERO] * 64
    samples[0] = (1024, 0)
    trace = solve(channel, samples, 0x0100, 8)

    assert trace.s[0] == (65536, 0)
    assert trace.b == [(256, 0)] + [ZERO] * 7
    assert trace.rho == trace.pi == 65536

    first = trace.iterations[0]
    assert first.u[0] == (128, 0)
    assert first.u[1:] == [ZERO] * 63
    assert first.tile_energy == [16384] + [0] * 7
    assert first.energy == 16384
    assert first.gamma == (16384 << 8) + 256 * 65536 == 20971520
    assert recip(20971520) == (26213, 24)
    assert first.alpha == (26213, 0)
    assert first.x[0] == (205, 0)
    assert first.v[0] == (8192, 0)
    assert first.q[0] == (320, 0)
    assert first.r[0] == ZERO
    assert first.rho_next == 0
    assert first.beta[0] == 0
    assert first.p_next == [ZERO] * 8

    for later in trace.iterations[1:]:
        assert later.gamma == 0
        assert later.alpha[0] == 0
    assert trace.x == [(205, 0)] + [ZERO] * 7


def test_conjugate_and_placement():
    # h = 0.5j at antenna 9 (tile 1, row 1), layer 3
    channel = empty_channel()
    channel[9][3] = (0, 64)
    samples = [ZERO] * 64
    samples[9] = (0, 1024)
    trace = solve(channel, samples, 0x0100, 8)
    assert trace.tile_mf[1][3] == (65536, 0)
    assert trace.x == [ZERO] * 3 + [(205, 0)] + [ZERO] * 4

    samples[9] = (1024, 0)
    trace = solve(channel, samples, 0x0100, 8)
    assert trace.b[3] == (0, -256)
    assert trace.iterations[0].tile_u[1][1] == (128, 0)
    assert trace.x == [ZERO] * 3 + [(0, -205)] + [ZERO] * 4
    beats = result_beats(5, trace.x)
    assert [format_stream(b) for b in beats] == [
        "050000000000000000", "05ff33000000000000", "050000000000000000", "250000000000000000"]


def test_tile_functions():
    rows = [[ZERO] * 8 for _ in range(8)]
    rows[2][5] = (3, -4)
    vector = [ZERO] * 8
    vector[2] = (10, 20)
    assert tile_partial(rows, vector) == [ZERO] * 5 + [(-50, 100)] + [ZERO] * 2

    p = [ZERO] * 8
    p[5] = (10, 20)
    u, energy = tile_product(rows, p)
    assert u == [ZERO, ZERO, (1, 0)] + [ZERO] * 5
    assert energy == 1
    p[5] = (16, 0)
    u, energy = tile_product(rows, p)
    assert u[2] == (0, -1)
    assert energy == 1


def test_tile_extremes():
    rows = [[(-128, -128)] * 8 for _ in range(8)]
    assert tile_partial(rows, [(-32768, -32768)] * 8) == [(1 << 26, 0)] * 8
    u, energy = tile_product(rows, [(-32768, -32768)] * 8)
    assert u == [(0, 32767)] * 8
    assert energy == 8 * 32767 ** 2


def test_step_ratio():
    assert ratio(65536, 20971520, 8) == (26213, 0)
    assert ratio(2048, 2048, 0) == (32766, 0)
    assert ratio(1, (1 << 51) + 1, 8)[1] == 0 - 51 + 8


def test_word_formats():
    row = [(1, -1), (-128, 127)] + [ZERO] * 6
    assert channel_row_data(row) == 0x7f80_ff01
    beat = channel_beat(7, 31, 7, channel_row_data(row), True)
    assert format_channel(beat) == "fff" + "0" * 24 + "7f80ff01"
    assert format_channel(channel_beat(1, 2, 3, 0, False)) == "113" + "0" * 32

    samples = [(a, -a) for a in range(64)]
    beats = sample_beats(9, samples)
    assert len(beats) == 32
    assert format_stream(beats[0]) == "09ffff000100000000"
    assert format_stream(beats[31]) == "29ffc1003fffc2003e"
    elements = split_elements(beats)
    assert len(elements) == 1
    assert elements[0].block == 9 and elements[0].samples == samples
