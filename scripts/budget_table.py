#!/usr/bin/env python3
"""Writes the partition's port budgets against the worst flat slack through each port group, and proposes new ones."""
import argparse
import math
import sys
from pathlib import Path

from flat_results import DIRECTIONS, fail, group_budgets, list_table, read_budgets, read_rows


def read_flat(folders, budget_corner=None):
    """Worst setup and hold of each port group and direction over the corners given,
    and the time used outside the partition at the budget corner."""
    groups = {}
    ports = {}
    corners = []
    for folder in folders:
        summary = read_rows(Path(folder) / "summary.csv")
        corners.append(summary[0]["corner"])
        for row in summary:
            if row["scope"] != "port_group":
                continue
            key = (row["name"], row["direction"])
            entry = groups.setdefault(key, {"order": len(groups)})
            for check in ("setup", "hold"):
                if row[f"{check}_ps"] == "":
                    fail(f"{folder}: no {check} slack for {key[0]} {key[1]}")
                slack = float(row[f"{check}_ps"])
                if check not in entry or slack < entry[check][0]:
                    entry[check] = (slack, row[f"{check}_instance"], row["corner"])
            if row["corner"] == budget_corner:
                if row.get("external_ps", "") == "":
                    fail(f"{folder}: no external time for {key[0]} {key[1]}")
                entry["external"] = (float(row["external_ps"]), row["external_instance"])
        for row in read_rows(Path(folder) / "ports.csv"):
            ports[row["port"]] = (row["group"], row["direction"])
    if len(set(corners)) != len(corners):
        fail(f"the flat results repeat a corner: {' '.join(corners)}")
    if budget_corner is not None and budget_corner not in corners:
        fail(f"no flat result at the {budget_corner} corner, only {' '.join(corners)}")
    return groups, ports


def read_alone(folder):
    """Setup slack of each port group and direction in the partition alone."""
    slacks = {}
    for row in read_rows(Path(folder) / "ports.csv"):
        if row["setup_ps"] == "":
            fail(f"{folder}: no setup slack for {row['group']} {row['direction']}")
        slacks[(row["group"], row["direction"])] = float(row["setup_ps"])
    return slacks


def propose(used, old, alone, margin, step):
    """A new budget and a note, or the old budget and why it stays."""
    if len(old) != 1:
        return budget_cell(old), "kept, as the group's ports have different budgets"
    old = next(iter(old))
    new = math.ceil(round((used + margin) / step, 6)) * step
    left = alone + old - new
    if left < 0:
        return f"{old:g}", f"kept, as {new:g} ps would leave the partition {left:.1f} ps"
    return f"{new:g}", f"partition slack {left:.1f} ps"


def budget_cell(values):
    return " or ".join(f"{value:g}" for value in sorted(values))


def slack_cell(entry):
    slack, instance, corner = entry
    return f"{slack:.1f}", f"{instance} ({corner})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the partition's SDC")
    parser.add_argument("flat", nargs="+", help="folders of flat timing results, one a corner")
    parser.add_argument("--after-sdc", help="the partition's SDC with changed budgets")
    parser.add_argument("--after-flat", nargs="+", help="flat timing results under the changed budgets")
    parser.add_argument("--alone", help="folder of the partition's own port slacks, for a proposal")
    parser.add_argument("--budget-corner", default="slow", help="corner of the time used outside")
    parser.add_argument("--margin", type=float, default=25.0, help="ps added to the time used outside")
    parser.add_argument("--step", type=float, default=10.0, help="ps that a new budget is rounded up to")
    parser.add_argument("-o", "--output", help="file to write, instead of standard output")
    arguments = parser.parse_args()
    if arguments.after_flat and not arguments.after_sdc:
        parser.error("--after-flat needs --after-sdc")
    proposing = arguments.after_sdc is None
    if proposing and not arguments.alone:
        parser.error("a proposal needs --alone")

    groups, ports = read_flat(arguments.flat, arguments.budget_corner if proposing else None)
    before = group_budgets(ports, read_budgets(arguments.sdc), arguments.sdc)
    alone = read_alone(arguments.alone) if proposing else None
    after = None
    after_groups = None
    if arguments.after_sdc:
        after = group_budgets(ports, read_budgets(arguments.after_sdc), arguments.after_sdc)
    if arguments.after_flat:
        after_groups, _ = read_flat(arguments.after_flat)

    header = ["Port group", "Direction", "Budget (ps)"]
    if proposing:
        header += ["Used outside (ps)", "Instance", "Partition alone slack (ps)"]
    if after is not None:
        header = ["Port group", "Direction", "Budget before (ps)", "Budget after (ps)"]
    if after_groups is None:
        header += ["Worst setup slack (ps)", "Instance", "Worst hold slack (ps)", "Instance"]
    else:
        header += ["Setup slack before (ps)", "Hold slack before (ps)", "Setup slack after (ps)", "Hold slack after (ps)"]

    if proposing:
        header += ["Proposed budget (ps)", "Note"]

    rows = []
    proposals = []
    for key, entry in sorted(groups.items(), key=lambda item: item[1]["order"]):
        group, direction = key
        if key not in before:
            fail(f"port group {group} {direction} has no ports in ports.csv")
        row = [f"``{group}``", DIRECTIONS[direction], budget_cell(before[key])]
        if proposing:
            if key not in alone:
                fail(f"port group {group} {direction} is missing from the partition alone")
            used, instance = entry["external"]
            row += [f"{used:.1f}", instance, f"{alone[key]:.1f}"]
        if after is not None:
            row.append(budget_cell(after[key]))
        if after_groups is None:
            row += [*slack_cell(entry["setup"]), *slack_cell(entry["hold"])]
        else:
            if key not in after_groups:
                fail(f"port group {group} {direction} is missing from the later flat results")
            for source in (entry, after_groups[key]):
                for check in ("setup", "hold"):
                    slack, instance, corner = source[check]
                    row.append(f"{slack:.1f} ({instance}, {corner})")
        if proposing:
            new, note = propose(used, before[key], alone[key], arguments.margin, arguments.step)
            row += [new, note]
            proposals.append(f"budget table: {group} {DIRECTIONS[direction]} {budget_cell(before[key])} ps to {new} ps, {note}")
        rows.append(row)

    text = list_table("Port budgets against flat slack", header, rows)
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    for line in proposals:
        print(line)


if __name__ == "__main__":
    main()
