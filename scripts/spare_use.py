#!/usr/bin/env python3
"""Spare cells used and left, by kind and by group, in a final netlist."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("groups", help="the level's reports/spares.txt")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    points = {}
    with open(arguments.groups) as report:
        for line in report:
            words = line.split()
            if len(words) == 3:
                points[words[0]] = (float(words[1]), float(words[2]))
    if not points:
        sys.exit(f"spare use: no groups in {arguments.groups}")

    # A spare is used once its output drives a net.
    text = open(arguments.netlist).read()
    pattern = re.compile(rf"^\s*(\w+)\s+\\?({arguments.prefix}_(\S+)_([A-Za-z0-9]+)_\d+)\s+\((.*?)\);", re.S | re.M)
    kinds = collections.Counter()
    used_kinds = collections.Counter()
    left = collections.defaultdict(collections.Counter)
    for match in pattern.finditer(text):
        master, name, group, kind, pins = match.groups()
        if kind.startswith("TIE"):
            continue
        if group not in points:
            sys.exit(f"spare use: {name} belongs to no group of {arguments.groups}")
        output = re.search(r"\.(Y|QN)\(([^()]*)\)", pins)
        kinds[kind] += 1
        if output and output[2].strip():
            used_kinds[kind] += 1
        else:
            left[group][kind] += 1
    if not kinds:
        sys.exit(f"spare use: no spare cell in {arguments.netlist}")

    with open(arguments.output, "w") as out:
        out.write("kind,total,used,left\n")
        for kind in sorted(kinds):
            out.write(f"{kind},{kinds[kind]},{used_kinds[kind]},{kinds[kind] - used_kinds[kind]}\n")
        out.write("\ngroup,x_um,y_um,cells_left,left\n")
        for group in sorted(points, key=lambda g: points[g]):
            cells = left[group]
            detail = " ".join(f"{kind}:{count}" for kind, count in sorted(cells.items()))
            out.write(f"{group},{points[group][0]:.1f},{points[group][1]:.1f},{sum(cells.values())},{detail}\n")
    print(f"spare use: {sum(used_kinds.values())} of {sum(kinds.values())} spare cells used, "
          f"{len([g for g in points if sum(left[g].values()) == 13])} groups untouched")


if __name__ == "__main__":
    main()
