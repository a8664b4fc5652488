#!/usr/bin/env python3
import re
import sys
from collections import Counter

if len(sys.argv) != 3:
    sys.exit("usage: module_cells.py NETLIST TOP")
netlist, top = sys.argv[1:]

# MODULES AND THEIR INSTANCES
text = re.sub(r"//[^\n]*", "", open(netlist).read())
modules = {}
for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, re.S):
    body = match.group(0)
    statements = body.split(";")[1:]
    instances = []
    for statement in statements:
        found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    modules[match.group(1).lstrip("\\")] = instances

if top not in modules:
    sys.exit(f"FAIL  no module {top} in {netlist}")

totals = {}


def count(module):
    if module not in totals:
        cells = Counter()
        for kind, _ in modules[module]:
            if kind in modules:
                cells.update(count(kind))
            else:
                cells["cell" if "_ASAP7_" in kind else "macro"] += 1
                cells["register"] += kind.startswith("DFF")
        totals[module] = cells
    return totals[module]


# UNITS OF THE TOP
# An instance's name is cut at its first index or dot, so that the copies of
# a unit in a generate loop add up under one row.
rows = Counter()
registers = Counter()
copies = Counter()
own = 0
for kind, name in modules[top]:
    if kind in modules:
        unit = re.split(r"[.\[]", name)[0] + f" ({kind.split('$')[0]})"
        rows[unit] += count(kind)["cell"]
        registers[unit] += count(kind)["register"]
        copies[unit] += 1
    elif "_ASAP7_" in kind:
        own += 1

total = count(top)["cell"]
if sum(rows.values()) + own != total:
    sys.exit("FAIL  the units do not add up to the top")
print(f"{'unit':44s} {'copies':>6s} {'cells':>8s} {'registers':>9s}")
for unit, cells in rows.most_common():
    print(f"{unit:44s} {copies[unit]:6d} {cells:8d} {registers[unit]:9d}")
print(f"{'(top level)':44s} {'':6s} {own:8d}")
print(f"{'total standard cells':44s} {'':6s} {total:8d} {count(top)['register']:9d}")
print(f"{'macros':44s} {'':6s} {count(top)['macro']:8d}")
