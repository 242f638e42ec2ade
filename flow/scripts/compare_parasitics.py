#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="Join two tables of compare_parasitics.tcl by endpoint, clock pin and net.")
parser.add_argument("estimate", help="directory of the estimate's tables")
parser.add_argument("extracted", help="directory of the extracted tables")
parser.add_argument("--hold-margin", type=float, default=5.0, help="hold repair margin in ps")
parser.add_argument("--common", action="store_true",
                    help="join on the keys that both tables hold (an earlier stage's netlist), and say how many were left out")
arguments = parser.parse_args()

COLUMNS = {
    "endpoints.tsv": ["endpoint", "corner", "check", "slack", "arrival", "required", "startpoint"],
    "clock_pins.tsv": ["pin", "corner", "clock", "early", "late"],
    "nets.tsv": ["net", "driver", "cell", "loads", "clock", "wire_cap", "total_cap", "wire_delay", "hpwl"],
}
NUMBERS = {
    "endpoints.tsv": {"slack", "arrival", "required"},
    "clock_pins.tsv": {"early", "late"},
    "nets.tsv": {"loads", "clock", "wire_cap", "total_cap", "wire_delay", "hpwl"},
}


def read_table(directory, name, key):
    path = f"{directory}/{name}"
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS[name]:
            sys.exit(f"{path}: header {header} is not {COLUMNS[name]}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                sys.exit(f"{path}, line {number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                for column in NUMBERS[name]:
                    row[column] = float(row[column])
            except ValueError:
                sys.exit(f"{path}, line {number}: a number does not parse")
            rows[tuple(row[column] for column in key)] = row
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


# both tables must hold the same keys, or a corner, an endpoint or a net was lost
def join(estimate, extracted, what):
    missing = estimate.keys() ^ extracted.keys()
    if missing and arguments.common:
        only_estimate = len(estimate.keys() - extracted.keys())
        only_extracted = len(extracted.keys() - estimate.keys())
        print(f"{what}: {only_estimate} keys only in the estimate and {only_extracted} only in the extraction, left out")
        common = estimate.keys() & extracted.keys()
        if not common:
            sys.exit(f"{what}: no key in both tables")
        return [(estimate[key], extracted[key]) for key in sorted(common)]
    if missing:
        sample = sorted(missing)[:5]
        sys.exit(f"{what}: {len(missing)} keys in one table only, for example {sample}")
    return [(estimate[key], extracted[key]) for key in sorted(estimate)]


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    return (f"{len(values):6d} {statistics.median(values):8.1f} {percentile(values, 0.05):8.1f} "
            f"{percentile(values, 0.95):8.1f} {min(values):8.1f} {max(values):8.1f}")


def group(name):
    if "/" not in name:
        return "port " + re.sub(r"\[.*", "", name)
    parts = name.split("/")
    if "u_macro" in parts:
        return "SRAM pins"
    if len(parts) == 2 and parts[0].endswith(".u_tile"):
        return "tile pins"
    return re.sub(r"\[\d+\]", "[*]", parts[0])


SPREAD_HEADER = f"{'count':>6} {'median':>8} {'p5':>8} {'p95':>8} {'min':>8} {'max':>8}"

# endpoint slack, estimate minus extracted
endpoints = join(read_table(arguments.estimate, "endpoints.tsv", ["endpoint", "corner", "check"]),
                 read_table(arguments.extracted, "endpoints.tsv", ["endpoint", "corner", "check"]),
                 "endpoints")
print("Endpoint slack, estimate minus extracted (ps)")
print(f"{'check':6} {'corner':6} {SPREAD_HEADER}")
for check in ("setup", "hold"):
    for corner in ("slow", "fast"):
        differences = [estimate["slack"] - extracted["slack"] for estimate, extracted in endpoints
                       if estimate["check"] == check and estimate["corner"] == corner]
        print(f"{check:6} {corner:6} {spread(differences)}")
for check in ("setup", "hold"):
    worst = {}
    for estimate, extracted in endpoints:
        if estimate["check"] == check:
            name = estimate["endpoint"]
            previous = worst.get(name, (float("inf"), float("inf")))
            worst[name] = (min(previous[0], estimate["slack"]), min(previous[1], extracted["slack"]))
    print(f"{check} worst slack of both corners: estimate {min(value[0] for value in worst.values()):.1f} ps, "
          f"extracted {min(value[1] for value in worst.values()):.1f} ps")
    if check == "hold":
        hold = worst
print()

# hold misses under the repair margin, at either corner
margin = arguments.hold_margin
print(f"Endpoints under the hold margin of {margin:g} ps at either corner, by group")
counts = {}
for name, (estimate, extracted) in hold.items():
    if estimate < margin or extracted < margin:
        entry = counts.setdefault(group(name), [0, 0, 0, 0])
        entry[0] += extracted < margin
        entry[1] += estimate < margin
        entry[2] += extracted < margin <= estimate
        entry[3] += estimate < margin <= extracted
print(f"{'group':28} {'extracted':>9} {'estimate':>9} {'extracted only':>15} {'estimate only':>14}")
for name in sorted(counts, key=lambda name: -counts[name][0]):
    print(f"{name:28} {counts[name][0]:9d} {counts[name][1]:9d} {counts[name][2]:15d} {counts[name][3]:14d}")
totals = [sum(entry[index] for entry in counts.values()) for index in range(4)]
print(f"{'all':28} {totals[0]:9d} {totals[1]:9d} {totals[2]:15d} {totals[3]:14d}")
print()

# clock arrival at register and macro clock pins
clock_pins = join(read_table(arguments.estimate, "clock_pins.tsv", ["pin", "corner", "clock"]),
                  read_table(arguments.extracted, "clock_pins.tsv", ["pin", "corner", "clock"]),
                  "clock pins")
for corner in ("slow", "fast"):
    print(f"Late clock arrival at the {corner} corner, estimate minus extracted (ps), core_clk")
    print(f"{'group':28} {SPREAD_HEADER} {'extracted':>10}")
    groups = {}
    for estimate, extracted in clock_pins:
        if estimate["corner"] == corner and estimate["clock"] == "core_clk":
            entry = groups.setdefault(group(estimate["pin"]), ([], []))
            entry[0].append(estimate["late"] - extracted["late"])
            entry[1].append(extracted["late"])
    everything = [value for differences, _ in groups.values() for value in differences]
    arrivals = [value for _, late in groups.values() for value in late]
    for name in sorted(groups):
        print(f"{name:28} {spread(groups[name][0])} {statistics.median(groups[name][1]):10.1f}")
    print(f"{'all':28} {spread(everything)} {statistics.median(arrivals):10.1f}")
    medians = [statistics.median(differences) for differences, _ in groups.values() if len(differences) >= 10]
    print(f"range of the group medians: {max(medians) - min(medians):.1f} ps")
    print()

# wire capacitance and delay by net class and bounding box
nets = join(read_table(arguments.estimate, "nets.tsv", ["net"]), read_table(arguments.extracted, "nets.tsv", ["net"]), "nets")
bins = [0, 5, 10, 20, 50, 100, 200, float("inf")]
print("Wire capacitance and worst wire delay, estimate over extracted, slow corner")
print(f"{'class':7} {'hpwl um':>12} {'nets':>6} {'cap est fF':>11} {'cap ext fF':>11} {'cap ratio':>9} {'delay ratio':>11}")
for clock in (1.0, 0.0):
    for low, high in zip(bins, bins[1:]):
        chosen = [(estimate, extracted) for estimate, extracted in nets
                  if extracted["clock"] == clock and low < estimate["hpwl"] <= high]
        if not chosen:
            continue
        capacitance = [sum(row["wire_cap"] for row in side) for side in zip(*chosen)]
        delay = [sum(row["wire_delay"] for row in side) for side in zip(*chosen)]
        ratio = delay[0] / delay[1] if delay[1] else float("nan")
        label = "clock" if clock else "signal"
        print(f"{label:7} {f'{low:g}-{high:g}':>12} {len(chosen):6d} {capacitance[0]:11.1f} {capacitance[1]:11.1f} "
              f"{capacitance[0] / capacitance[1]:9.3f} {ratio:11.3f}")
