#!/usr/bin/env python3
"""Tabulates the worst flat setup and hold slack of the whole design and of
every instance, by mode and corner, and fails on negative slack that
signoff/pending does not list."""
import argparse
import csv
import sys
from pathlib import Path

from pending import PendingError, read_pending

CHECKS = ("setup", "hold")


def fail(message):
    print(f"flat summary: {message}", file=sys.stderr)
    sys.exit(1)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def read_summary(folder):
    path = Path(folder) / "summary.csv"
    if not path.is_file():
        fail(f"missing flat result {path}")
    with open(path, newline="") as file:
        rows = [row for row in csv.DictReader(file) if row["scope"] in ("design", "instance")]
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

    try:
        listed = read_pending(arguments.pending)
    except PendingError as error:
        fail(str(error))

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
    failed = False
    failing = set()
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
                text = f"{value:.1f} ps ({name}, {endpoint})"
                if value >= 0:
                    print(f"PASS  {key}: {text}")
                elif key in listed:
                    failing.add(key)
                    print(f"OPEN  {key}: {text}, listed in {arguments.pending}")
                else:
                    failed = True
                    print(f"FAIL  {key}: {text}, not listed in {arguments.pending}")
    for key in sorted(listed):
        if key.startswith("flat_") and key not in failing:
            print(f"FAIL  {key}: listed in {arguments.pending}, but nothing of that name fails")
            failed = True

    # TABLES
    text = []
    header = ["Scope"] + [f"{check.capitalize()} {corner} (ps)" for corner in corners for check in CHECKS]
    for mode in modes:
        rows = [[f"``{name}``"] + [f"{slack[((mode, corner), name)][check][0]:.1f}" for corner in corners for check in CHECKS]
                for name in names]
        text.append(list_table(f"Flat timing, mode {mode}, worst slack", header, rows))
    Path(f"{arguments.output}.rst").write_text("\n".join(text))
    with open(f"{arguments.output}.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mode", "corner", "scope", "check", "slack_ps", "endpoint"])
        for ((mode, corner), name), checks in slack.items():
            for check in CHECKS:
                writer.writerow([mode, corner, name, check, f"{checks[check][0]:.1f}", checks[check][1]])
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
