#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

ANTENNAS = 64
LAYERS = 8
CLUSTERS = 8
ROWS = 8
BLOCKS = 32
ITERATIONS = 3
SAMPLE_BEATS = 32
RESULT_BEATS = 4

SAT_MIN = -(1 << 15)
SAT_MAX = (1 << 15) - 1


class WidthError(ArithmeticError):
    pass


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


# scalar rounding

def sat16(v):
    return max(SAT_MIN, min(SAT_MAX, v))


def round_shift(v, s):
    if s > 0:
        magnitude = (abs(v) + (1 << (s - 1))) >> s
        return magnitude if v >= 0 else -magnitude
    return v << -s


def rq(v, s):
    return sat16(round_shift(v, s))


# complex helpers, a complex value is a tuple (I, Q)

ZERO = (0, 0)


def cmul(h, w):
    return (h[0] * w[0] - h[1] * w[1], h[0] * w[1] + h[1] * w[0])


def cmul_conj(h, w):
    return (h[0] * w[0] + h[1] * w[1], h[0] * w[1] - h[1] * w[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def crq(c, s):
    return (rq(c[0], s), rq(c[1], s))


def energy(vector):
    return sum(c[0] * c[0] + c[1] * c[1] for c in vector)


# step sizes and the reciprocal

def norm(v):
    if v < 0:
        raise ValueError("norm takes an unsigned value")
    if v == 0:
        return 0, 0
    n = v.bit_length() - 1
    if n >= 15:
        return v >> (n - 15), n
    return v << (15 - n), n


SEED_TABLE = tuple(((1 << 31) + divisor) // (2 * divisor)
                   for divisor in ((1 << 15) + 512 * i + 256 for i in range(64)))


def recip(v):
    if v == 0:
        return 0, 0
    d, n = norm(v)
    s = SEED_TABLE[(d >> 9) & 63]
    t = (d * s) >> 15
    r = min((s * ((1 << 16) - t)) >> 15, 1 << 15)
    return r, n


def ratio(num, den, k):
    a, na = norm(num)
    r, nd = recip(den)
    m = (a * r) >> 15
    e = na - nd + k
    if num == 0 or den == 0:
        m = 0
    check_unsigned(m, 16, "step mantissa")
    check_signed(e, 8, "step exponent")
    return m, e


def scale(m, e, w):
    return rq(check_signed(m * w, 32, "scale product"), 15 - e)


# tiles

def tile_partial(slice_rows, vector):
    """MF or P2 partial sums of one tile: conj(h_k)^T w for its eight rows, exact."""
    sums = []
    for layer in range(LAYERS):
        total = ZERO
        for row in range(ROWS):
            total = cadd(total, cmul_conj(slice_rows[row][layer], vector[row]))
        check_signed(total[0], 28, "tile partial sum")
        check_signed(total[1], 28, "tile partial sum")
        sums.append(total)
    return sums


def tile_product(slice_rows, p, saturation=None):
    """P1 of one tile: u of its eight antennas and their energy."""
    u = []
    for row in range(ROWS):
        total = ZERO
        for layer in range(LAYERS):
            total = cadd(total, cmul(slice_rows[row][layer], p[layer]))
        u.append(saturation.crq("u", total, 7) if saturation else crq(total, 7))
    tile_energy = check_unsigned(energy(u), 35, "tile energy")
    return u, tile_energy


def tile_slice(channel, cluster):
    return channel[ROWS * cluster:ROWS * (cluster + 1)]


def tile_vector(vector, cluster):
    return vector[ROWS * cluster:ROWS * (cluster + 1)]


def sum_tiles(partials, bits, name):
    result = []
    for layer in range(LAYERS):
        total = ZERO
        for column in range(CLUSTERS // 2):
            pair = cadd(partials[column][layer], partials[column + CLUSTERS // 2][layer])
            check_signed(pair[0], 29, "column sum")
            check_signed(pair[1], 29, "column sum")
            total = cadd(total, pair)
        check_signed(total[0], bits, name)
        check_signed(total[1], bits, name)
        result.append(total)
    return result


# element

class Saturation:
    def __init__(self):
        self.counts = {}

    def note(self, name, raw, value):
        entry = self.counts.setdefault(name, [0, 0])
        entry[0] += raw != value
        entry[1] += 1
        return value

    def rq(self, name, v, s):
        raw = round_shift(v, s)
        return self.note(name, raw, sat16(raw))

    def crq(self, name, c, s):
        return (self.rq(name, c[0], s), self.rq(name, c[1], s))

    def sat(self, name, c):
        return (self.note(name, c[0], sat16(c[0])), self.note(name, c[1], sat16(c[1])))

    def scale(self, m, e, w):
        return (self.note("scale", round_shift(m * w[0], 15 - e), scale(m, e, w[0])),
                self.note("scale", round_shift(m * w[1], 15 - e), scale(m, e, w[1])))


@dataclass
class Iteration:
    index: int
    p: list
    pi: int
    rho: int
    tile_u: list = field(default_factory=list)
    tile_energy: list = field(default_factory=list)
    u: list = field(default_factory=list)
    energy: int = 0
    gamma: int = 0
    alpha: tuple = (0, 0)
    x: list = field(default_factory=list)
    tile_v: list = field(default_factory=list)
    v: list = field(default_factory=list)
    q: list = field(default_factory=list)
    r: list = field(default_factory=list)
    rho_next: int = 0
    beta: tuple = (0, 0)
    p_next: list = field(default_factory=list)
    pi_next: int = 0


@dataclass
class Trace:
    sigma2: int
    mf_shift: int
    tile_mf: list
    s: list
    b: list
    rho: int
    pi: int
    iterations: list
    x: list
    saturation: dict


def solve(channel, samples, sigma2, mf_shift):
    """Full element with every intermediate value."""
    check_unsigned(sigma2, 16, "sigma2")
    check_unsigned(mf_shift, 5, "mf_shift")
    saturation = Saturation()
    slices = [tile_slice(channel, k) for k in range(CLUSTERS)]

    # matched filter
    tile_mf = [tile_partial(slices[k], tile_vector(samples, k)) for k in range(CLUSTERS)]
    s = sum_tiles(tile_mf, 31, "S")
    b = [saturation.crq("b", c, mf_shift) for c in s]
    x = [ZERO] * LAYERS
    r = list(b)
    p = list(b)
    rho = check_unsigned(energy(b), 35, "rho")
    pi = rho
    trace = Trace(sigma2, mf_shift, tile_mf, s, b, rho, pi, [], None, None)

    for index in range(1, ITERATIONS + 1):
        step = Iteration(index, p, pi, rho)
        trace.iterations.append(step)

        # P1
        for k in range(CLUSTERS):
            u_k, e_k = tile_product(slices[k], p, saturation)
            step.tile_u.append(u_k)
            step.tile_energy.append(e_k)
        step.u = [c for u_k in step.tile_u for c in u_k]
        step.energy = check_unsigned(sum(step.tile_energy), 38, "E")
        step.gamma = check_unsigned((step.energy << 8) + sigma2 * pi, 52, "gamma")
        step.alpha = ratio(rho, step.gamma, 8)
        x = [saturation.sat("x", cadd(x[l], saturation.scale(*step.alpha, p[l]))) for l in range(LAYERS)]
        step.x = x
        if index == ITERATIONS:
            break

        # P2
        step.tile_v = [tile_partial(slices[k], step.tile_u[k]) for k in range(CLUSTERS)]
        step.v = sum_tiles(step.tile_v, 31, "V")
        for l in range(LAYERS):
            regularized = ((step.v[l][0] << 1) + sigma2 * p[l][0], (step.v[l][1] << 1) + sigma2 * p[l][1])
            step.q.append(saturation.crq("q", regularized, 8))
        for l in range(LAYERS):
            correction = saturation.scale(*step.alpha, step.q[l])
            step.r.append(saturation.sat("r", (r[l][0] - correction[0], r[l][1] - correction[1])))
        r = step.r
        step.rho_next = check_unsigned(energy(r), 35, "rho")
        step.beta = ratio(step.rho_next, rho, 0)
        p = [saturation.sat("p", cadd(r[l], saturation.scale(*step.beta, p[l]))) for l in range(LAYERS)]
        step.p_next = p
        pi = step.pi_next = check_unsigned(energy(p), 35, "pi")
        rho = step.rho_next

    trace.x = x
    trace.saturation = saturation.counts
    return trace


def equalize(channel, samples, sigma2, mf_shift):
    return solve(channel, samples, sigma2, mf_shift).x


# word formats

def complex_word(c):
    return (c[0] & 0xFFFF) | ((c[1] & 0xFFFF) << 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_complex(word):
    return (signed(word, 16), signed(word >> 16, 16))


def channel_row_data(row):
    data = 0
    for layer, h in enumerate(row):
        data |= ((h[0] & 0xFF) | ((h[1] & 0xFF) << 8)) << (16 * layer)
    return data


def channel_row_entries(data):
    return [(signed(data >> (16 * l), 8), signed(data >> (16 * l + 8), 8)) for l in range(LAYERS)]


def channel_beat(cluster, block, row, data, last):
    address = (cluster << 8) | (block << 3) | row
    return (int(last) << 139) | (address << 128) | data


def stream_beat(data, user, last):
    return (int(last) << 69) | (user << 64) | data


def sample_beats(block, samples, length=SAMPLE_BEATS, later_block=None):
    """Beats of one element, a wrong length repeats or truncates the samples."""
    beats = []
    for j in range(length):
        pair = (samples[(2 * j) % ANTENNAS], samples[(2 * j + 1) % ANTENNAS])
        data = complex_word(pair[0]) | (complex_word(pair[1]) << 32)
        user = block if j == 0 or later_block is None else later_block
        beats.append(stream_beat(data, user, j == length - 1))
    return beats


def result_beats(block, x):
    beats = []
    for j in range(RESULT_BEATS):
        data = complex_word(x[2 * j]) | (complex_word(x[2 * j + 1]) << 32)
        beats.append(stream_beat(data, block, j == RESULT_BEATS - 1))
    return beats


def format_channel(beat):
    return f"{beat:035x}"


def format_stream(beat):
    return f"{beat:018x}"


# case folders

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


@dataclass
class Element:
    block: int
    first_beat: int
    length: int
    samples: list


@dataclass
class Case:
    name: str
    settings: tuple
    settings_alt: tuple
    chn: list
    chn_alt: list
    smp: list
    res: list
    res_alt: list


def read_case(folder):
    def optional(name):
        path = os.path.join(folder, name)
        return read_hex(path) if os.path.exists(path) else None

    settings = tuple(read_hex(os.path.join(folder, "settings.hex")))
    settings_alt = optional("settings_alt.hex")
    return Case(os.path.basename(os.path.normpath(folder)), settings,
                tuple(settings_alt) if settings_alt else None,
                read_hex(os.path.join(folder, "chn.hex")), optional("chn_alt.hex"),
                read_hex(os.path.join(folder, "smp.hex")), optional("res.hex") or [],
                optional("res_alt.hex"))


class ChannelMemory:
    """SRAM contents and block valid bits as the channel update port leaves them."""

    def __init__(self):
        self.rows = {}
        self.valid = set()
        self.update = []

    def write(self, beat):
        address = (beat >> 128) & 0x7FF
        last = (beat >> 139) & 1
        self.update.append(address)
        self.rows[address] = beat & ((1 << 128) - 1)
        if last:
            block = (self.update[0] >> 3) & 31
            if len(self.update) == CLUSTERS * ROWS:
                self.valid.add(block)
            self.update = []

    def load(self, beats):
        for beat in beats:
            self.write(beat)
        return self

    def channel(self, block):
        if block not in self.valid:
            raise ValueError(f"block {block} is not valid")
        channel = []
        for cluster in range(CLUSTERS):
            for row in range(ROWS):
                channel.append(channel_row_entries(self.rows[(cluster << 8) | (block << 3) | row]))
        return channel


def split_elements(beats):
    """Every element of a sample stream, samples is None for a wrong length."""
    elements = []
    start = 0
    for index, beat in enumerate(beats):
        if (beat >> 69) & 1:
            run = beats[start:index + 1]
            block = (run[0] >> 64) & 31
            samples = None
            if len(run) == SAMPLE_BEATS:
                samples = []
                for word in run:
                    samples.append(word_complex(word & 0xFFFFFFFF))
                    samples.append(word_complex((word >> 32) & 0xFFFFFFFF))
            elements.append(Element(block, start, len(run), samples))
            start = index + 1
    return elements


def kept_elements(case):
    return [e for e in split_elements(case.smp) if e.samples is not None]


def case_inputs(case, alt=False):
    memory = ChannelMemory().load(case.chn)
    settings = case.settings
    if alt and case.chn_alt is not None:
        memory.load(case.chn_alt)
    if alt and case.settings_alt is not None:
        settings = case.settings_alt
    return memory, settings


def expected_results(case, alt=False):
    memory, settings = case_inputs(case, alt)
    beats = []
    for element in kept_elements(case):
        x = equalize(memory.channel(element.block), element.samples, *settings)
        beats.extend(result_beats(element.block, x))
    return beats


# debug print

def show_vector(name, vector, hexadecimal, bits=16):
    if hexadecimal and bits == 16:
        text = " ".join(f"{complex_word(c):08x}" for c in vector)
    elif hexadecimal:
        mask = (1 << bits) - 1
        digits = (bits + 3) // 4
        text = " ".join(f"({c[0] & mask:0{digits}x},{c[1] & mask:0{digits}x})" for c in vector)
    else:
        text = " ".join(f"({c[0]},{c[1]})" for c in vector)
    print(f"  {name:<8} {text}")


def show_scalar(name, value, bits):
    print(f"  {name:<8} {value} (0x{value & ((1 << bits) - 1):0{(bits + 3) // 4}x})")


def show_step(name, step):
    m, e = step
    print(f"  {name:<8} m {m} (0x{m:04x}) e {e}  value {m * 2.0 ** (e - 15):.6g}")


def show_trace(trace, hexadecimal=False, tiles=False):
    print(f"settings sigma2 0x{trace.sigma2:04x} mf_shift {trace.mf_shift}")
    print("matched filter")
    if tiles:
        for k, partial in enumerate(trace.tile_mf):
            show_vector(f"tile {k}", partial, hexadecimal, 28)
    show_vector("S", trace.s, hexadecimal, 31)
    show_vector("b", trace.b, hexadecimal)
    show_scalar("rho", trace.rho, 35)
    show_scalar("pi", trace.pi, 35)
    for iteration in trace.iterations:
        print(f"iteration {iteration.index}, P1")
        for k in range(CLUSTERS):
            show_vector(f"u {k}", iteration.tile_u[k], hexadecimal)
        if tiles:
            for k, e_k in enumerate(iteration.tile_energy):
                show_scalar(f"e {k}", e_k, 35)
        show_scalar("E", iteration.energy, 38)
        show_scalar("gamma", iteration.gamma, 52)
        show_step("alpha", iteration.alpha)
        show_vector("x", iteration.x, hexadecimal)
        if iteration.index == ITERATIONS:
            break
        print(f"iteration {iteration.index}, P2")
        if tiles:
            for k, partial in enumerate(iteration.tile_v):
                show_vector(f"tile {k}", partial, hexadecimal, 28)
        show_vector("V", iteration.v, hexadecimal, 31)
        show_vector("q", iteration.q, hexadecimal)
        show_vector("r", iteration.r, hexadecimal)
        show_scalar("rho", iteration.rho_next, 35)
        show_step("beta", iteration.beta)
        show_vector("p", iteration.p_next, hexadecimal)
        show_scalar("pi", iteration.pi_next, 35)
    show_vector("result", trace.x, hexadecimal)
    saturated = {name: count for name, count in trace.saturation.items() if count[0]}
    if saturated:
        print("saturated " + ", ".join(f"{name} {n}/{total}" for name, (n, total) in sorted(saturated.items())))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the intermediate values of one element of a case.")
    parser.add_argument("case", help="case folder, for example tests/cases/basic")
    parser.add_argument("element", type=int, help="index of the element among the kept elements, from 0")
    parser.add_argument("--alt", action="store_true", help="use settings_alt.hex and chn_alt.hex")
    parser.add_argument("--hex", action="store_true", help="print vectors as 32-bit words")
    parser.add_argument("--tiles", action="store_true", help="also print every tile's partial sums and energy")
    args = parser.parse_args(argv)

    case = read_case(args.case)
    elements = kept_elements(case)
    if not 0 <= args.element < len(elements):
        parser.error(f"{case.name} has {len(elements)} kept elements")
    element = elements[args.element]
    memory, settings = case_inputs(case, args.alt)
    print(f"{case.name} element {args.element}: block {element.block}, smp.hex lines "
          f"{element.first_beat + 1} to {element.first_beat + SAMPLE_BEATS}, res.hex lines "
          f"{RESULT_BEATS * args.element + 1} to {RESULT_BEATS * (args.element + 1)}")
    trace = solve(memory.channel(element.block), element.samples, *settings)
    show_trace(trace, args.hex, args.tiles)
    expected = case.res_alt if args.alt and case.res_alt is not None else case.res
    beats = result_beats(element.block, trace.x)
    stored = expected[RESULT_BEATS * args.element:RESULT_BEATS * (args.element + 1)]
    print("res beats " + " ".join(format_stream(b) for b in beats)
          + ("" if beats == stored else "  (differs from the case file)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
