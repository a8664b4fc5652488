#!/usr/bin/env python3
"""Group the hold buffers that hold_buffers.tcl found by endpoint and cause, for one or more layouts."""
import argparse
import csv
import statistics
import sys

FIELDS = ["chain", "chain_end", "end", "end_kind", "start", "start_kind", "chain_buffers", "path_buffers",
          "slack", "launch", "capture", "crpr", "data", "buffer_delay", "hold", "required"]
FIGURES = ["slack", "launch", "capture", "crpr", "data", "buffer_delay", "hold", "required"]
GROUPS = ["SRAM inputs", "port inputs", "scan inputs from ports", "scan inputs from registers",
          "registers", "output ports"]
CAUSES = ["capture clock later", "short path", "both"]


def read(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != FIELDS:
            sys.exit(f"hold groups: {path} has columns {reader.fieldnames}, not {FIELDS}")
        rows = []
        for row in reader:
            try:
                for name in FIGURES:
                    row[name] = float(row[name])
                row["chain_buffers"] = int(row["chain_buffers"])
            except ValueError:
                sys.exit(f"hold groups: unreadable row in {path}: {row}")
            rows.append(row)
    if not rows:
        sys.exit(f"hold groups: no chains in {path}")
    return rows


def group(row):
    if row["end_kind"].startswith("fakeram"):
        return "SRAM inputs"
    if row["end_kind"] == "port":
        return "output ports"
    if row["end_kind"].endswith("/SI"):
        return "scan inputs from ports" if row["start_kind"] == "port" else "scan inputs from registers"
    if row["start_kind"] == "port":
        return "port inputs"
    return "registers"


def parts(row, uncertainty):
    """Skew, requirement and data delay without the buffers, in ps."""
    skew = row["capture"] + row["crpr"] - row["launch"]
    requirement = row["hold"] + uncertainty
    bare = row["data"] - row["buffer_delay"]
    return skew, requirement, bare


def cause(row, uncertainty, margin):
    skew, requirement, bare = parts(row, uncertainty)
    short = bare < requirement + margin
    late = skew > 0 and bare < skew + requirement + margin
    if short and skew > 0:
        return "both"
    if short:
        return "short path"
    if late:
        return "capture clock later"
    return "met without them"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="LABEL=FILE")
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty in ps")
    parser.add_argument("--margin", type=float, default=5.0, help="the flow's hold margin in ps")
    args = parser.parse_args()

    layouts = []
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"hold groups: give LABEL=FILE, not {item}")
        layouts.append((label, read(path)))

    # Each chain counts once, under the end whose hold path is the worst.
    counts = []
    for label, rows in layouts:
        chains = {}
        for row in rows:
            if row["chain"] not in chains or row["slack"] < chains[row["chain"]]["slack"]:
                chains[row["chain"]] = row
        tally = {}
        for row in chains.values():
            key = (group(row), cause(row, args.uncertainty, args.margin))
            tally.setdefault(key, [0, 0, []])
            tally[key][0] += 1
            tally[key][1] += row["chain_buffers"]
            tally[key][2].append(row)
        counts.append((label, chains, tally))

    labels = [label for label, _, _ in counts]
    print("Hold buffers by endpoint group (chains in brackets)")
    print("| group | " + " | ".join(labels) + " |")
    print("|---|" + "---|" * len(labels))
    for name in GROUPS:
        cells = []
        for _, _, tally in counts:
            buffers = sum(value[1] for key, value in tally.items() if key[0] == name)
            chains = sum(value[0] for key, value in tally.items() if key[0] == name)
            cells.append(f"{buffers} ({chains})")
        print(f"| {name} | " + " | ".join(cells) + " |")
    totals = [f"{sum(value[1] for value in tally.values())} ({len(chains)})" for _, chains, tally in counts]
    print("| total | " + " | ".join(totals) + " |")
    print()

    # What the repair left: buffers a chain and the hold slack after them.
    print("Chains by endpoint group: buffers a chain, the buffers' mean delay and the mean hold slack left, in ps")
    print("| group | " + " | ".join(f"{label} buffers a chain | {label} buffer delay | {label} slack left"
                                  for label in labels) + " |")
    print("|---|" + "---|---|---|" * len(labels))
    for name in GROUPS:
        cells = []
        for _, chains, _ in counts:
            members = [row for row in chains.values() if group(row) == name]
            if not members:
                cells += ["-", "-", "-"]
                continue
            cells += [f"{sum(row['chain_buffers'] for row in members) / len(members):.2f}",
                      f"{statistics.mean(row['buffer_delay'] for row in members):.1f}",
                      f"{statistics.mean(row['slack'] for row in members):.1f}"]
        if any(cell != "-" for cell in cells):
            print(f"| {name} | " + " | ".join(cells) + " |")
    print()

    print("Hold buffers by endpoint group and cause, with the mean skew (capture less launch, after the "
          "pessimism removed), the hold requirement with uncertainty, and the data delay without the buffers, in ps")
    print("| group | cause | " + " | ".join(f"{label} buffers | {label} skew, requirement, bare data"
                                         for label in labels) + " |")
    print("|---|---|" + "---|---|" * len(labels))
    for name in GROUPS:
        for reason in CAUSES + ["met without them"]:
            cells = []
            for _, _, tally in counts:
                entry = tally.get((name, reason))
                if not entry:
                    cells += ["0", "-"]
                    continue
                figures = [parts(row, args.uncertainty) for row in entry[2]]
                means = [sum(figure[index] for figure in figures) / len(figures) for index in range(3)]
                cells += [str(entry[1]), ", ".join(f"{value:.1f}" for value in means)]
            if any(cell not in ("0", "-") for cell in cells):
                print(f"| {name} | {reason} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
