#!/usr/bin/env python3
"""Flat slack of the partition port groups beside the top's wire to each stage register."""

import argparse
import csv
import math
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))


class TableError(Exception):
    pass


def read_rows(path, columns):
    if not path.is_file():
        raise TableError(f"missing {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise TableError(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    # Flat runs that carry a mode column hold the functional mode here.
    if "mode" in reader.fieldnames:
        rows = [row for row in rows if row["mode"] == "func"]
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def number(value, where):
    try:
        result = float(value)
    except ValueError:
        raise TableError(f"{where}: '{value}' is not a number") from None
    if not math.isfinite(result):
        raise TableError(f"{where}: '{value}' is not a finite number")
    return result


def group_slack(flat_dir, groups):
    """{(group, instance): {(corner, check): slack}} from the flat runs' port groups."""
    slack = {}
    for corner, _ in CORNERS:
        path = flat_dir[corner] / "port_groups.csv"
        for row in read_rows(path, ("corner", "instance", "group", "direction", "setup_ps", "hold_ps")):
            if row["group"] not in groups:
                continue
            if row["corner"] != corner:
                raise TableError(f"{path} holds a row of corner {row['corner']}")
            entry = slack.setdefault((row["group"], row["instance"]), {})
            where = f"{path}, {row['instance']} {row['group']}"
            entry[(corner, "setup")] = number(row["setup_ps"], where + " setup")
            entry[(corner, "hold")] = number(row["hold_ps"], where + " hold")
            entry["direction"] = row["direction"]
    return slack


def worst_ports(path, groups):
    """{(group, instance): (port, setup)} with the least setup slack of each group."""
    worst = {}
    for row in read_rows(path, ("instance", "port", "group", "setup_ps")):
        if row["group"] not in groups or row["setup_ps"] == "":
            continue
        key = (row["group"], row["instance"])
        setup = number(row["setup_ps"], f"{path}, {row['instance']}/{row['port']}")
        if key not in worst or setup < worst[key][1]:
            worst[key] = (row["port"], setup)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("wires", type=Path, help="csv of the top's traces")
    parser.add_argument("slow", type=Path, help="flat run folder at SS")
    parser.add_argument("fast", type=Path, help="flat run folder at FF")
    parser.add_argument("--groups", nargs="+", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    flat_dir = {"slow": args.slow, "fast": args.fast}
    slack = group_slack(flat_dir, args.groups)
    worst = worst_ports(args.slow / "ports.csv", args.groups)
    traces = {}
    for row in read_rows(args.wires, ("instance", "port", "direction", "register", "wire_um", "repeaters",
                                      "distance_um", "hop_register", "hop_wire_um", "hop_repeaters")):
        traces[(row["instance"], row["port"])] = row

    instances = sorted({instance for instance, _ in traces})
    if not instances:
        raise TableError(f"{args.wires} traces no instance")
    for group in args.groups:
        for instance in instances:
            entry = slack.get((group, instance))
            if entry is None:
                raise TableError(f"no flat slack for {instance} {group}")
            for corner, _ in CORNERS:
                for check in ("setup", "hold"):
                    if (corner, check) not in entry:
                        raise TableError(f"no {check} slack at {corner} for {instance} {group}")
            if (group, instance) not in worst:
                raise TableError(f"no port slack at slow for {instance} {group}")
            if (instance, worst[(group, instance)][0]) not in traces:
                raise TableError(f"port {instance}/{worst[(group, instance)][0]} was not traced in the top")
    extra = sorted({instance for _, instance in slack} - set(instances))
    if extra:
        raise TableError(f"flat runs have instances that the top's trace lacks: {', '.join(extra)}")

    columns = [(corner, check) for corner, _ in CORNERS for check in ("setup", "hold")]
    lines = [
        ".. list-table:: Flat slack (ps) of each instance's port group, and the top's wire on its worst net",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Instance",
    ]
    for corner, name in CORNERS:
        lines += [f"     - Setup {name}", f"     - Hold {name}"]
    lines += [
        "     - Worst port (setup SS)",
        "     - Wire (um)",
        "     - Repeaters",
        "     - Pin to stage (um)",
        "     - Next hop wire (um) and repeaters",
    ]
    summary = []
    for group in args.groups:
        least = {column: min(slack[(group, instance)][column] for instance in instances) for column in columns}
        for instance in instances:
            entry = slack[(group, instance)]
            port, _ = worst[(group, instance)]
            trace = traces[(instance, port)]
            lines.append(f"   * - ``{group}`` {'in' if entry['direction'] == 'input' else 'out'}")
            lines.append(f"     - {instance}")
            for column in columns:
                value = f"{entry[column]:.1f}"
                lines.append(f"     - **{value}**" if entry[column] == least[column] else f"     - {value}")
            hop = "none" if trace["hop_wire_um"] == "" else f"{trace['hop_wire_um']} ({trace['hop_repeaters']})"
            lines += [
                f"     - ``{port}``",
                f"     - {trace['wire_um']}",
                f"     - {trace['repeaters']}",
                f"     - {trace['distance_um']}",
                f"     - {hop}",
            ]
        setup_instance = min(instances, key=lambda instance: slack[(group, instance)][("slow", "setup")])
        hold_instance = min(instances, key=lambda instance: slack[(group, instance)][("fast", "hold")])
        port, _ = worst[(group, setup_instance)]
        trace = traces[(setup_instance, port)]
        summary.append(
            f"* ``{group}``: setup at SS is worst in {setup_instance} "
            f"({least[('slow', 'setup')]:.1f} ps, ``{port}``, {trace['wire_um']} um with "
            f"{trace['repeaters']} repeaters), hold at FF in {hold_instance} ({least[('fast', 'hold')]:.1f} ps)."
        )
    text = "\n".join(lines + [""] + summary) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"risk wires: {len(args.groups)} groups in {len(instances)} instances, written to {args.output}")
    for line in summary:
        print("risk wires: " + line[2:])


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"risk wires: {error}", file=sys.stderr)
        sys.exit(1)
