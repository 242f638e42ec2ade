#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Capacitance and resistance a micron of each routing layer, "
                                 "fitted to the extracted nets by least squares.")
parser.add_argument("layers", help="table of net_layers.py on the routed database")
parser.add_argument("spef", help="extraction of the same database")
parser.add_argument("--layer", action="append", default=None, help="layer to fit (default M2 to M7)")
arguments = parser.parse_args()
layers = arguments.layer or ["M2", "M3", "M4", "M5", "M6", "M7"]


def spef_nets(path):
    names = {}
    nets = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}, line {number}: a *D_NET line with {len(fields)} fields")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * 1000, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}, line {number}: a resistor line with {len(fields)} fields")
                nets[net][1] += float(fields[3])
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


# least squares by the normal equations, which stay small (one row a layer)
def fit(rows, targets):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-9:
            sys.exit(f"no nets to fit column {column}")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[index] / matrix[index][index] for index in range(size)]


extracted = spef_nets(arguments.spef)
classes = {"clock": ([], [], []), "signal": ([], [], [])}
with open(arguments.layers, newline="") as stream:
    reader = csv.DictReader(stream, delimiter="\t")
    for row in reader:
        net = row["net"].replace("\\", "")
        if net not in extracted:
            sys.exit(f"{arguments.layers}: {net} is not in the extraction")
        lengths = [float(row[layer]) for layer in layers]
        if sum(lengths) == 0:
            continue
        capacitance, resistance = extracted[net]
        chosen = classes["clock" if row["type"] == "CLOCK" else "signal"]
        chosen[0].append(lengths + [float(row["vias"])])
        chosen[1].append(capacitance)
        chosen[2].append(resistance)

print(f"{'class':7} {'quantity':22} " + " ".join(f"{name:>8}" for name in layers + ["via"]))
for name in ("clock", "signal", "all"):
    rows, capacitance, resistance = classes[name] if name != "all" else [
        classes["clock"][index] + classes["signal"][index] for index in range(3)]
    if not rows:
        sys.exit(f"no {name} nets with wires")
    per_um = fit(rows, capacitance)
    print(f"{name:7} {'capacitance fF/um':22} " + " ".join(f"{value:8.4f}" for value in per_um))
    per_um = fit(rows, resistance)
    print(f"{name:7} {'resistance ohm/um':22} " + " ".join(f"{value:8.2f}" for value in per_um))
    length = sum(sum(row[:-1]) for row in rows)
    print(f"{name:7} {len(rows)} nets, {length:.0f} um of wire, {sum(capacitance):.0f} fF")
