"""Drops the parameter list from instances of black-boxed modules in a netlist.

Usage: strip_block_parameters.py IN OUT [MODULE ...]
"""
import re
import sys

source, target, *modules = sys.argv[1:]
with open(source) as file:
    netlist = file.read()
for module in modules:
    pattern = r"^(\s*" + re.escape(module) + r")\s*#\((?:[^()]|\([^()]*\))*\)"
    netlist, count = re.subn(pattern, r"\1", netlist, flags=re.M)
    print(f"{module}: parameters dropped from {count} instances")
with open(target, "w") as file:
    file.write(netlist)
