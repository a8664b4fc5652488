#!/usr/bin/env python3
"""Tabulates the worst flat setup and hold slack of the whole design and of
every instance, by mode and corner, and fails on negative slack that
signoff/pending does not list."""
import argparse
import sys
from pathlib import Path

from flat_results import OpenItems, fail, list_table, read_rows, write_tables

CHECKS = ("setup", "hold")


def read_summary(folder):
    path = Path(folder) / "summary.csv"
    rows = [row for row in read_rows(path) if row["scope"] in ("design", "instance")]
    if not any(row["scope"] == "design" for row in rows) or not any(row["scope"] == "instance" for row in rows):
        fail(f"{path} lacks the design or the instance rows")
    for row in rows:
        for check in CHECKS:
            if row[f"{check}_ps"] == "":
                fail(f"{path}: no {check} slack for {row['name']}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pending", help="the open items file")
    parser.add_argument("flat", nargs="+", help="folders of flat timing runs, one a mode and corner")
    parser.add_argument("-o", "--output", required=True, help="path of the tables, without .rst or .csv")
    arguments = parser.parse_args()

    open_items = OpenItems(arguments.pending)

    # RESULTS
    slack = {}
    modes = []
    corners = []
    names = []
    for folder in arguments.flat:
        for row in read_summary(folder):
            key = (row["mode"], row["corner"])
            if row["mode"] not in modes:
                modes.append(row["mode"])
            if row["corner"] not in corners:
                corners.append(row["corner"])
            if row["name"] not in names:
                names.append(row["name"])
            if (key, row["name"]) in slack:
                fail(f"{folder} repeats {row['name']} at {key[0]} {key[1]}")
            slack[(key, row["name"])] = {check: (float(row[f"{check}_ps"]), row[f"{check}_endpoint"]) for check in CHECKS}

    # CHECK
    for mode in modes:
        for corner in corners:
            present = [name for name in names if ((mode, corner), name) in slack]
            if not present:
                fail(f"no flat result for mode {mode} at the {corner} corner")
            if present != names:
                fail(f"mode {mode} at the {corner} corner lacks {sorted(set(names) - set(present))}")
            for check in CHECKS:
                name, (value, endpoint) = min(((name, slack[((mode, corner), name)][check]) for name in names),
                                              key=lambda item: item[1][0])
                key = f"flat_{check}_{mode}_{corner}"
                open_items.check(key, f"{value:.1f} ps ({name}, {endpoint})", value >= 0)
    open_items.check_stale("flat_", "nothing of that name fails")

    # TABLES
    text = []
    header = ["Scope"] + [f"{check.capitalize()} {corner} (ps)" for corner in corners for check in CHECKS]
    for mode in modes:
        rows = [[f"``{name}``"] + [f"{slack[((mode, corner), name)][check][0]:.1f}" for corner in corners for check in CHECKS]
                for name in names]
        text.append(list_table(f"Flat timing, mode {mode}, worst slack", header, rows))
    columns = ["mode", "corner", "scope", "check", "slack_ps", "endpoint"]
    long_rows = [[mode, corner, name, check, f"{checks[check][0]:.1f}", checks[check][1]]
                 for ((mode, corner), name), checks in slack.items() for check in CHECKS]
    write_tables(arguments.output, "\n".join(text), columns, long_rows)
    sys.exit(1 if open_items.failed else 0)


if __name__ == "__main__":
    main()
