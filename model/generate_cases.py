#!/usr/bin/env python3
import argparse
import glob
import os
import random
import sys

import sugarbird_model as model

DEFAULT_SETTINGS = (0x0100, 0x08)
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# random values

def normal(rng, std):
    # sum of twelve uniform integers, so every platform draws the same values
    total = sum(rng.randint(-2047, 2047) for _ in range(12))
    return (2 * total * std + 4095) // 8190


def clip8(v):
    return max(-128, min(127, v))


def random_channel(rng, std):
    return [[(clip8(normal(rng, std)), clip8(normal(rng, std))) for _ in range(model.LAYERS)]
            for _ in range(model.ANTENNAS)]


def constant_channel(entry):
    return [[entry] * model.LAYERS for _ in range(model.ANTENNAS)]


def qam16(rng, amplitude):
    return [(rng.choice((-3, -1, 1, 3)) * amplitude, rng.choice((-3, -1, 1, 3)) * amplitude)
            for _ in range(model.LAYERS)]


def received(rng, channel, symbols, noise_std):
    samples = []
    for row in channel:
        total = model.ZERO
        for h, s in zip(row, symbols):
            total = model.cadd(total, model.cmul(h, s))
        samples.append((model.sat16(model.round_shift(total[0], 7) + normal(rng, noise_std)),
                        model.sat16(model.round_shift(total[1], 7) + normal(rng, noise_std))))
    return samples


def random_samples(rng, low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(model.ANTENNAS)]


def full_scale_samples(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(model.ANTENNAS)]


# case assembly

class CaseBuilder:
    def __init__(self, name, seed, settings, settings_alt=None):
        self.name = name
        self.rng = random.Random(seed)
        self.settings = settings
        self.settings_alt = settings_alt
        self.channels = {}
        self.channels_alt = {}
        self.chn = []
        self.chn_alt = None
        self.elements = []

    def load(self, block, channel, shuffle=False, alt=False):
        order = [(cluster, row) for cluster in range(model.CLUSTERS) for row in range(model.ROWS)]
        if shuffle:
            self.rng.shuffle(order)
        beats = []
        for index, (cluster, row) in enumerate(order):
            data = model.channel_row_data(channel[model.ROWS * cluster + row])
            beats.append(model.channel_beat(cluster, block, row, data, index == len(order) - 1))
        if alt:
            self.chn_alt = (self.chn_alt or []) + beats
            self.channels_alt[block] = channel
        else:
            self.chn += beats
            self.channels[block] = channel

    def element(self, block, samples, length=model.SAMPLE_BEATS, later_block=None):
        self.elements.append((block, samples, length, later_block))

    def results(self, alt, statistics):
        settings = self.settings_alt if alt and self.settings_alt else self.settings
        channels = dict(self.channels)
        if alt:
            channels.update(self.channels_alt)
        beats = []
        results = []
        for block, samples, length, _ in self.elements:
            if length != model.SAMPLE_BEATS:
                continue
            trace = model.solve(channels[block], samples, *settings)
            statistics.add(trace)
            results.append(trace.x)
            beats.extend(model.result_beats(block, trace.x))
        return beats, results

    def files(self, statistics):
        smp = []
        for block, samples, length, later_block in self.elements:
            smp += model.sample_beats(block, samples, length, later_block)
        res, results = self.results(False, statistics)
        files = {
            "settings.hex": [f"{self.settings[0]:04x}", f"{self.settings[1]:02x}"],
            "chn.hex": [model.format_channel(b) for b in self.chn],
            "smp.hex": [model.format_stream(b) for b in smp],
            "res.hex": [model.format_stream(b) for b in res],
        }
        counts = [len(self.chn), len(smp), len(res)]
        if self.settings_alt or self.chn_alt:
            res_alt, results_alt = self.results(True, statistics)
            for index, (old, new) in enumerate(zip(results, results_alt)):
                if old == new:
                    raise ValueError(f"{self.name}: element {index} gives one result under both versions")
            files["res_alt.hex"] = [model.format_stream(b) for b in res_alt]
        if self.settings_alt:
            files["settings_alt.hex"] = [f"{self.settings_alt[0]:04x}", f"{self.settings_alt[1]:02x}"]
        if self.chn_alt:
            files["chn_alt.hex"] = [model.format_channel(b) for b in self.chn_alt]
            counts.append(len(self.chn_alt))
        files["count.hex"] = [f"{n:08x}" for n in counts]
        return files


class Statistics:
    QUANTITIES = ("b", "u", "q", "r", "p", "x", "scale")

    def __init__(self):
        self.counts = {name: [0, 0] for name in self.QUANTITIES}
        self.elements = 0
        self.saturated_elements = 0
        self.b_peak = 0
        self.x_peak = 0

    def add(self, trace):
        self.elements += 1
        self.saturated_elements += any(saturated for saturated, _ in trace.saturation.values())
        for name, (saturated, total) in trace.saturation.items():
            self.counts[name][0] += saturated
            self.counts[name][1] += total
        self.b_peak = max([self.b_peak] + [abs(v) for c in trace.b for v in c])
        self.x_peak = max([self.x_peak] + [abs(v) for c in trace.x for v in c])

    def line(self, name):
        parts = []
        for quantity in self.QUANTITIES:
            saturated, total = self.counts[quantity]
            parts.append(f"{quantity} {saturated}/{total}")
        return (f"{name:<9} {self.elements:3d} solves ({self.saturated_elements} with saturation), "
                f"|b| peak {self.b_peak:5d}, |x| peak {self.x_peak:5d}, saturated: " + ", ".join(parts))


# the cases

def basic():
    case = CaseBuilder("basic", 101, DEFAULT_SETTINGS)
    rng = case.rng
    for block in (3, 17):
        case.load(block, random_channel(rng, 16))
    for block in (3, 17, 17, 3):
        case.element(block, received(rng, case.channels[block], qam16(rng, 1000), 60))
    return case


def workload():
    case = CaseBuilder("workload", 202, DEFAULT_SETTINGS)
    rng = case.rng
    deviations = []
    for block in range(model.BLOCKS):
        deviations.append(rng.randint(12, 16) if block % 4 else rng.randint(22, 30))
        case.load(block, random_channel(rng, deviations[block]))

    # b is about gain / 2 times the symbols, and q at most about 1.83 gain + 1 times b at sigma2 1,
    # so the symbol level falls with the gain of the block to keep q below about 24000
    for _ in range(64):
        block = rng.randrange(model.BLOCKS)
        gain = deviations[block] ** 2 / 128
        peak = 2 * 24000 / (gain * (1.83 * gain + 1))
        amplitude = int(rng.randint(50, 100) * peak / 300)
        case.element(block, received(rng, case.channels[block], qam16(rng, amplitude), amplitude // 12))
    return case


def extremes():
    case = CaseBuilder("extremes", 303, DEFAULT_SETTINGS)
    rng = case.rng
    single_layer = [[(clip8(normal(rng, 16)), clip8(normal(rng, 16)))] + [model.ZERO] * 7
                    for _ in range(model.ANTENNAS)]
    column = [(rng.choice((-1, 1)) * rng.randint(64, 127), rng.choice((-1, 1)) * rng.randint(64, 127))
              for _ in range(model.ANTENNAS)]
    rank_one = [[h] * model.LAYERS for h in column]
    full_scale = [[(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(model.LAYERS)]
                  for _ in range(model.ANTENNAS)]
    case.load(0, random_channel(rng, 16))
    case.load(1, constant_channel(model.ZERO))
    case.load(2, full_scale)
    case.load(3, constant_channel((-128, -128)))
    case.load(4, single_layer)
    case.load(5, rank_one)
    case.load(31, constant_channel((127, 127)))

    aligned = [(32767 if row[0][0] >= 0 else -32768, 32767 if row[0][1] >= 0 else -32768)
               for row in full_scale]
    case.element(0, [model.ZERO] * model.ANTENNAS)
    case.element(1, received(rng, case.channels[0], qam16(rng, 1000), 60))
    case.element(1, [(-32768, -32768)] * model.ANTENNAS)
    case.element(2, full_scale_samples(rng))
    case.element(3, [(-32768, -32768)] * model.ANTENNAS)
    case.element(3, [(32767, 32767)] * model.ANTENNAS)
    case.element(31, [(-32768, 32767)] * model.ANTENNAS)
    case.element(0, full_scale_samples(rng))
    case.element(4, received(rng, single_layer, qam16(rng, 1000), 60))
    case.element(5, received(rng, rank_one, qam16(rng, 12), 4))
    case.element(0, random_samples(rng, -2, 2))
    case.element(2, aligned)
    case.element(31, [model.ZERO] * model.ANTENNAS)
    return case


def settings():
    case = CaseBuilder("settings", 404, (0x0340, 0x07), (0x0000, 0x06))
    rng = case.rng
    tiny = constant_channel(model.ZERO)
    tiny[0] = [(1, 0)] + [model.ZERO] * 7
    for block in (6, 13):
        case.load(block, random_channel(rng, 16))
    case.load(20, tiny)
    tiny_samples = [(2048, -2048), (0, 4096)]
    for block in (6, 13, 20, 13, 6, 20):
        if block == 20:
            samples = [model.ZERO] * model.ANTENNAS
            samples[0] = tiny_samples.pop(0)
        else:
            samples = received(rng, case.channels[block], qam16(rng, 400), 30)
        case.element(block, samples)
    return case


def update():
    case = CaseBuilder("update", 505, DEFAULT_SETTINGS)
    rng = case.rng
    for block in (9, 22):
        case.load(block, random_channel(rng, 16))
    case.load(22, random_channel(rng, 16), shuffle=True, alt=True)
    for _ in range(8):
        case.element(22, received(rng, case.channels[22], qam16(rng, 1000), 60))
    return case


def lengths():
    case = CaseBuilder("lengths", 606, (0x0080, 0x08))
    rng = case.rng
    for block in (0, 31):
        case.load(block, random_channel(rng, 16))
    plan = [(0, 32), (31, 20), (31, 32), (0, 40), (0, 32), (31, 31), (31, 32),
            (0, 33), (0, 32), (31, 1), (31, 32), (0, 64), (0, 32)]
    for index, (block, length) in enumerate(plan):
        samples = received(rng, case.channels[block], qam16(rng, 1000), 60)
        later_block = 31 - block if index == 4 else None
        case.element(block, samples, length, later_block)
    return case


CASES = (basic, workload, extremes, settings, update, lengths)


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "*.hex")):
        if os.path.basename(stale) not in files:
            os.remove(stale)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of the equalizer.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder of the case folders")
    parser.add_argument("--quiet", action="store_true", help="print no statistics")
    args = parser.parse_args(argv)

    for make in CASES:
        case = make()
        statistics = Statistics()
        files = case.files(statistics)
        write_case(os.path.join(args.out, case.name), files)
        if not args.quiet:
            counts = " ".join(files["count.hex"])
            print(statistics.line(case.name) + f"; counts {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
