#!/usr/bin/env python3
"""Compare the setup endpoints of two layouts written by setup_paths.tcl."""
import argparse
import csv
import re
import sys

FIELDS = ["endpoint", "end_kind", "startpoint", "start_kind", "slack", "launch", "capture",
          "data", "setup", "crpr", "hold_buffers", "stages"]
FIGURES = ["slack", "launch", "capture", "data", "setup", "crpr"]


def read(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != FIELDS:
            sys.exit(f"setup compare: {path} has columns {reader.fieldnames}, not {FIELDS}")
        rows = {}
        for row in reader:
            try:
                for name in FIGURES:
                    row[name] = float(row[name])
                row["hold_buffers"] = int(row["hold_buffers"])
            except ValueError:
                sys.exit(f"setup compare: unreadable row in {path}: {row}")
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"setup compare: no endpoints in {path}")
    return rows


def group(row):
    if row["start_kind"] == "scan port":
        return "scan input to SI"
    if row["start_kind"] == "port":
        return "port input"
    if row["end_kind"].endswith("port"):
        return "output port"
    if row["start_kind"] == "sram":
        return "SRAM read"
    if row["end_kind"] == "sram":
        return "SRAM input"
    match = re.match(r"(g_lane\[\d\]\.)?(u_\w+)", row["endpoint"])
    return f"{match.group(2) if match else 'other'} registers"


def short(name):
    return re.sub(r"\$_\w+_/", "/", name)


def table(title, names, before, after, labels):
    print(title)
    print(f"| endpoint | group | slack {labels[0]} | slack {labels[1]} | launch | capture | data | setup "
          f"| CRPR | hold buffers |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for name in names:
        old, new = before.get(name), after.get(name)
        row = new or old
        cells = [short(name), group(row)]
        cells += [f"{old['slack']:.1f}" if old else "-", f"{new['slack']:.1f}" if new else "-"]
        for figure in ["launch", "capture", "data", "setup", "crpr"]:
            if old and new:
                cells.append(f"{new[figure]:.1f} ({new[figure] - old[figure]:+.1f})")
            else:
                cells.append(f"{row[figure]:.1f}")
        cells.append(f"{old['hold_buffers'] if old else '-'} / {new['hold_buffers'] if new else '-'}")
        print("| " + " | ".join(cells) + " |")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--margin", type=float, default=25.0, help="slack in ps under which an endpoint is counted")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)

    for rows, label in ((after, args.labels[1]), (before, args.labels[0])):
        worst = sorted(rows, key=lambda name: rows[name]["slack"])[:args.count]
        table(f"The {args.count} worst endpoints of {label} (figures of {args.labels[1]}, change from "
              f"{args.labels[0]} in brackets)", worst, before, after, args.labels)

    # A shared endpoint's change in slack is the capture's gain less the
    # launch's, the data's and the setup time's, plus the pessimism removed.
    print(f"Endpoints of both under {args.margin:g} ps in either, by the part that moved")
    shared = [name for name in after if name in before and
              min(after[name]["slack"], before[name]["slack"]) < args.margin]
    for name in shared:
        old, new = before[name], after[name]
        parts = (new["capture"] - old["capture"]) - (new["launch"] - old["launch"]) \
            - (new["data"] - old["data"]) - (new["setup"] - old["setup"]) + (new["crpr"] - old["crpr"])
        if abs(parts - (new["slack"] - old["slack"])) > 0.2:
            sys.exit(f"setup compare: the parts of {name} add to {parts:.2f} ps, the slack moved "
                     f"{new['slack'] - old['slack']:.2f} ps")
    print("| group | endpoints | mean slack change | launch | capture | data | setup | CRPR |")
    print("|---|---|---|---|---|---|---|---|")
    groups = sorted({group(after[name]) for name in shared})
    for name in groups:
        members = [endpoint for endpoint in shared if group(after[endpoint]) == name]
        mean = {figure: sum(after[m][figure] - before[m][figure] for m in members) / len(members)
                for figure in FIGURES}
        print(f"| {name} | {len(members)} | {mean['slack']:+.1f} | {mean['launch']:+.1f} | {mean['capture']:+.1f} "
              f"| {mean['data']:+.1f} | {mean['setup']:+.1f} | {mean['crpr']:+.1f} |")
    print()

    print(f"Worst slack by group and endpoints under {args.margin:g} ps")
    print(f"| group | worst {args.labels[0]} | worst {args.labels[1]} | under {args.margin:g} ps "
          f"{args.labels[0]} | under {args.margin:g} ps {args.labels[1]} |")
    print("|---|---|---|---|---|")
    for name in sorted({group(row) for row in list(before.values()) + list(after.values())}):
        figures = []
        for rows in (before, after):
            members = [row["slack"] for row in rows.values() if group(row) == name]
            figures.append(min(members) if members else None)
        counts = [sum(1 for row in rows.values() if group(row) == name and row["slack"] < args.margin)
                  for rows in (before, after)]
        print(f"| {name} | " + " | ".join("-" if value is None else f"{value:.1f}" for value in figures)
              + f" | {counts[0]} | {counts[1]} |")


if __name__ == "__main__":
    main()
