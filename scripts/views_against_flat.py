#!/usr/bin/env python3
"""Sets each partition port group's worst slack with the partitions timed by
their views against flat timing: setup at the slow corner, hold at the fast."""
import argparse
from pathlib import Path

from flat_results import DIRECTIONS, fail, list_table, read_rows, write_tables

CHECKS = (("setup", "slow"), ("hold", "fast"))


def read_groups(folder, corner):
    path = Path(folder) / "port_groups.csv"
    slacks = {}
    for row in read_rows(path, "result"):
        if row["corner"] != corner:
            fail(f"{path} holds the {row['corner']} corner, not the {corner}")
        slacks[(row["group"], row["direction"], row["instance"])] = row
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", nargs=2, required=True, metavar=("SLOW", "FAST"), help="folders of the view sessions")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SLOW", "FAST"), help="folders of the flat sessions")
    parser.add_argument("--limit", type=float, default=5.0, help="ps of difference that a row is marked at")
    parser.add_argument("-o", "--output", required=True, help="path of the tables, without .rst or .csv")
    arguments = parser.parse_args()

    sessions = {}
    for index, (check, corner) in enumerate(CHECKS):
        views = read_groups(arguments.views[index], corner)
        flat = read_groups(arguments.flat[index], corner)
        if set(views) != set(flat):
            fail(f"the {corner} sessions differ in their groups or instances: {sorted(set(views) ^ set(flat))}")
        sessions[check] = (views, flat)

    # DIFFERENCES
    # Positive where the views give more slack than flat timing.
    groups = []
    per_instance = []
    for key in sessions["setup"][0]:
        if key[:2] not in groups:
            groups.append(key[:2])
    rows = []
    marked = 0
    for group, direction in groups:
        row = [f"``{group}``", DIRECTIONS[direction]]
        widest = 0.0
        for check, corner in CHECKS:
            views, flat = sessions[check]
            keys = [key for key in views if key[:2] == (group, direction)]
            worst_view = min(keys, key=lambda key: float(views[key][f"{check}_ps"]))
            worst_flat = min(keys, key=lambda key: float(flat[key][f"{check}_ps"]))
            view_value = float(views[worst_view][f"{check}_ps"])
            flat_value = float(flat[worst_flat][f"{check}_ps"])
            for key in keys:
                difference = float(views[key][f"{check}_ps"]) - float(flat[key][f"{check}_ps"])
                widest = max(widest, abs(difference))
                per_instance.append([group, direction, key[2], check, corner, views[key][f"{check}_ps"],
                                     flat[key][f"{check}_ps"], f"{difference:.1f}"])
            row += [f"{view_value:.1f} ({worst_view[2]})", f"{flat_value:.1f} ({worst_flat[2]})",
                    f"{view_value - flat_value:+.1f}"]
        row.append(f"{widest:.1f}" + (" (over limit)" if widest > arguments.limit else ""))
        marked += widest > arguments.limit
        rows.append(row)

    header = ["Port group", "Direction",
              "Setup SS, views (ps)", "Setup SS, flat (ps)", "Difference (ps)",
              "Hold FF, views (ps)", "Hold FF, flat (ps)", "Difference (ps)",
              "Largest difference in one instance (ps)"]
    title = "Worst slack over the six instances, partitions by their views against flat"
    columns = ["group", "direction", "instance", "check", "corner", "views_ps", "flat_ps", "difference_ps"]
    write_tables(arguments.output, list_table(title, header, rows), columns, per_instance)
    print(f"views against flat: {len(rows)} port groups, {marked} differ by more than {arguments.limit:g} ps in some instance")


if __name__ == "__main__":
    main()
