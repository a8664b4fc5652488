#!/usr/bin/env python3
"""Holds the time that flat timing finds used outside the partition, in every
instance, to the partition's port budgets."""
import argparse
import re
import sys
from pathlib import Path

from flat_results import (DIRECTIONS, OpenItems, fail, group_budgets, list_table, read_budgets, read_rows, sdc_lines,
                          write_tables)


def setup_uncertainty(sdc):
    found = None
    for number, line in sdc_lines(sdc):
        match = re.match(r"set_clock_uncertainty\s+-setup\s+([0-9.]+)\s", line)
        if match:
            found = float(match.group(1))
    if found is None:
        fail(f"{sdc} sets no setup uncertainty")
    return found


def key_of(mode, group, direction):
    stem = group.replace("*", "").rstrip("_")
    return f"budget_use_{mode}_{stem}_{direction}s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the partition's SDC of the mode")
    parser.add_argument("flat", help="folder of one flat timing run")
    parser.add_argument("pending", help="the open items file")
    parser.add_argument("--corner", default="slow", help="corner of the time used outside")
    parser.add_argument("-o", "--output", required=True, help="path of the tables, without .rst or .csv")
    arguments = parser.parse_args()

    open_items = OpenItems(arguments.pending)
    budgets = read_budgets(arguments.sdc)
    uncertainty = setup_uncertainty(arguments.sdc)
    folder = Path(arguments.flat)

    # BUDGETS
    # Each group takes the one budget that the SDC gives all its ports.
    ports = {row["port"]: (row["group"], row["direction"]) for row in read_rows(folder / "ports.csv")}
    group_budget = group_budgets(ports, budgets, arguments.sdc)
    for (group, direction), values in group_budget.items():
        if len(values) != 1:
            fail(f"the ports of {group} ({direction}) have different budgets, {sorted(values)}")

    # TIME USED
    # An output's time holds the top's setup uncertainty, which the
    # partition's SDC adds to its budget again, so it is taken off here.
    used = {}
    modes = set()
    instances = set()
    for row in read_rows(folder / "port_groups.csv"):
        if row["corner"] != arguments.corner:
            continue
        if row.get("external_ps", "") == "":
            fail(f"no time used outside for {row['instance']} {row['group']} ({row['direction']})")
        key = (row["group"], row["direction"])
        if key not in group_budget:
            fail(f"{row['group']} ({row['direction']}) has no ports in ports.csv")
        value = float(row["external_ps"])
        if row["direction"] == "output":
            value -= uncertainty
        used.setdefault(key, {})[row["instance"]] = value
        modes.add(row["mode"])
        instances.add(row["instance"])
    if not used:
        fail(f"no port group at the {arguments.corner} corner in {folder / 'port_groups.csv'}")
    if len(modes) != 1:
        fail(f"{folder} mixes the modes {sorted(modes)}")
    mode = modes.pop()
    instances = sorted(instances)
    for key, values in used.items():
        if set(values) != set(instances):
            fail(f"{key[0]} ({key[1]}) is missing from {sorted(set(instances) - set(values))}")

    # CHECK
    rows = []
    long_rows = []
    for (group, direction), values in used.items():
        budget = next(iter(group_budget[(group, direction)]))
        worst = max(values, key=values.get)
        over = values[worst] - budget
        key = key_of(mode, group, direction)
        result = open_items.check(key, f"{values[worst]:.1f} ps of {budget:g} ps ({worst})", over <= 0)
        status = {"PASS": "within", "OPEN": "over, listed", "FAIL": "over"}[result]
        rows.append([f"``{group}``", DIRECTIONS[direction], f"{budget:g}"]
                    + [f"{values[instance]:.1f}" for instance in instances]
                    + [f"{over:+.1f} ({worst})", status])
        long_rows.extend([mode, arguments.corner, group, direction, f"{budget:g}", instance,
                          f"{values[instance]:.1f}", f"{values[instance] - budget:.1f}"] for instance in instances)

    open_items.check_stale(f"budget_use_{mode}_", "no group of that name is over its budget")

    header = ["Port group", "Direction", "Budget (ps)"] + [f"``{instance}``" for instance in instances] \
        + ["Worst over budget (ps)", "Status"]
    title = f"Time used outside the partition at the {arguments.corner} corner, mode {mode} (ps)"
    write_tables(arguments.output, list_table(title, header, rows),
                 ["mode", "corner", "group", "direction", "budget_ps", "instance", "used_ps", "over_ps"], long_rows)
    sys.exit(1 if open_items.failed else 0)


if __name__ == "__main__":
    main()
