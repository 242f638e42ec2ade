#!/usr/bin/env python3
"""Merge two SPEF files that estimate_parasitics wrote of one database: the
nets named in a list come from the second file, every other net from the
first. Both files must carry the same name map and the same nets. A line
of the list may give a scale after the name: every capacitance of that net
from the second file is then multiplied by it."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="SPEF whose nets are kept")
parser.add_argument("replacement", help="SPEF whose listed nets replace the base's")
parser.add_argument("nets", help="file of net names, one a line, as the database gives them, each with an optional capacitance scale")
parser.add_argument("output")
arguments = parser.parse_args()


def read(path):
    head, names, nets = [], {}, {}
    section, current = "head", None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}, line {number}: a *D_NET line with {len(fields)} fields")
                section, current = "net", fields[1]
                nets[current] = []
            if section == "net":
                nets[current].append(line)
                if line.startswith("*END"):
                    section = "between"
                continue
            if section != "between":
                head.append(line)
    if section == "net":
        sys.exit(f"{path}: the last net has no *END")
    if not nets:
        sys.exit(f"{path}: no *D_NET")
    return head, names, nets


head, names, base = read(arguments.base)
_, replacement_names, replacement = read(arguments.replacement)
if names != replacement_names or base.keys() != replacement.keys():
    sys.exit(f"{arguments.base} and {arguments.replacement} do not hold the same nets")
wanted = {}
with open(arguments.nets) as stream:
    for number, line in enumerate(stream, start=1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) > 2:
            sys.exit(f"{arguments.nets}, line {number}: more than a name and a scale")
        try:
            scale = float(fields[1]) if len(fields) == 2 else 1.0
        except ValueError:
            sys.exit(f"{arguments.nets}, line {number}: the scale {fields[1]} is not a number")
        if scale <= 0:
            sys.exit(f"{arguments.nets}, line {number}: the scale {scale} is not positive")
        wanted[fields[0].replace("\\", "")] = scale


def scaled(lines, scale, key):
    """The net's lines with its total and every *CAP value times scale."""
    if scale == 1.0:
        return lines
    out, section = [], None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * scale:.6g}\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"{arguments.replacement}, net {key}: a *CAP line with {len(fields)} fields")
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            line = " ".join(fields) + "\n"
        out.append(line)
    return out


merged = 0
with open(arguments.output, "w") as stream:
    stream.writelines(head)
    for key, lines in base.items():
        name = names.get(key, key).replace("\\", "")
        if name in wanted:
            lines = scaled(replacement[key], wanted[name], key)
            merged += 1
        stream.writelines(lines)
        stream.write("\n")
if merged == 0:
    sys.exit(f"{arguments.output}: none of the {len(wanted)} listed nets is in {arguments.base}")
print(f"spef_merge: {merged} of {len(base)} nets from {arguments.replacement} ({len(wanted)} listed)")
