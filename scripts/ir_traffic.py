#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
WORDS = ("design", "corner", "activity")
NUMBERS = ("supply", "power", "cell_power", "default_cell_power", "macros", "macro_power", "signoff_macro_power",
           "annotated")
TRAFFIC_KEYS = ("design", "corner", "supply", "activity", "window_ns", "annotated", "power", "cell_power", "macros",
                "macro_power")
SHARE_KEYS = ("design", "corner", "supply", "power", "cell_power", "macros", "macro_power")
SIGNOFF_DROP = re.compile(r"^([0-9.]+) % ")
NOTES = """\
note: static drop from the flow's own grid analysis of the routed layout, fed along the supply pins. In
note: each run every cell takes the power that the timer gives it under that run's activity, the SRAMs
note: take the full-access figure that the grid is sized for, and the top takes each partition at the
note: highest total of the partition's cases in the same run. ir-share spreads the sign-off power of
note: the workload over the cells at default activity, and sign-off reads the workload's own activity.
note: The sum adds each level's worst drop, wherever it lies, and is an upper bound."""


def fail(message):
    print(f"FAIL  ir traffic: {message}")
    sys.exit(1)


def figure(text):
    value = float(text)
    if value != value or value < 0:
        raise ValueError(text)
    return value


# RESULTS
# One file a case of the drop script: key and value lines, and a line for
# each rail with its worst drop in mV and percent and where it lies.
def read_result(path, keys, design):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    result = {"path": path, "drops": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key in WORDS and len(values) == 1:
                result[key] = values[0]
            elif key in NUMBERS and len(values) == 1:
                result[key] = figure(values[0])
            elif key == "window_ns" and len(values) == 2:
                result[key] = (figure(values[0]), figure(values[1]))
            elif key == "drop" and len(values) == 6 and values[0] in RAILS:
                result["drops"][values[0]] = (figure(values[1]), figure(values[2]), values[3], values[4], values[5])
            else:
                raise ValueError(line)
        except ValueError:
            fail(f"{path} line {number}: cannot read '{line}'")
    for key in keys:
        if key not in result:
            fail(f"{path} has no {key} line")
    for rail in RAILS:
        if rail not in result["drops"]:
            fail(f"{path} has no {rail} drop")
    if result["design"] != design:
        fail(f"{path} is a result of {result['design']}, not {design}")
    return result


# The sign-off report gives each rail's drop as the text of an item of its
# IR check.
def signoff_drops(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    except ValueError as error:
        fail(f"unreadable sign-off report {path}: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    check = checks.get("ir") if isinstance(checks, dict) else None
    items = check.get("items") if isinstance(check, dict) else None
    if not isinstance(items, list):
        fail(f"no IR check in {path}")
    drops = {}
    for item in items:
        if not isinstance(item, dict) or not str(item.get("name", "")).startswith("drop/"):
            continue
        match = SIGNOFF_DROP.match(str(item.get("text", "")))
        if not match:
            fail(f"cannot read the drop of {item.get('name')} in {path}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops:
            fail(f"no {rail} drop in the IR check of {path}")
    return drops


# RUNS
# The partition's cases are its instances under one run's activity, and the
# top took every partition at the highest of their totals.
def read_run(label, folder, instances):
    partitions = {instance: read_result(f"{folder}/sic_beam_{instance}.txt", TRAFFIC_KEYS, "sic_beam")
                  for instance in instances}
    top = read_result(f"{folder}/sic_top.txt", TRAFFIC_KEYS, "sic_top")
    windows = {result["window_ns"] for result in partitions.values()} | {top["window_ns"]}
    if len(windows) != 1:
        fail(f"the results of {label} cover different windows: {sorted(windows)}")
    if not top["macros"]:
        fail(f"the top of {label} has no partitions")
    highest = max(result["power"] for result in partitions.values())
    each = top["macro_power"] / top["macros"]
    if abs(each - highest) > 1e-6 * highest:
        fail(f"the top of {label} took each partition at {1000 * each:.2f} mW, "
             f"the highest partition case of the run is {1000 * highest:.2f} mW")
    worst = {}
    for rail in RAILS:
        instance = max(instances, key=lambda name: partitions[name]["drops"][rail][1])
        worst[rail] = (partitions[instance]["drops"][rail][1], instance)
    return {"label": label, "folder": folder, "partitions": partitions, "top": top, "worst": worst,
            "window": windows.pop()}


def describe(name, result):
    each = 1000 * result["macro_power"] / result["macros"] if result["macros"] else 0.0
    drops = ", ".join(f"{rail} {result['drops'][rail][1]:.2f}% ({result['drops'][rail][0]:.2f} mV at "
                      f"{result['drops'][rail][2]})" for rail in RAILS)
    return (f"  {name}: {1000 * result['power']:.1f} mW, cells {1000 * result['cell_power']:.1f} mW, "
            f"{result['macros']:.0f} macros at {each:.2f} mW; {drops}")


def main():
    parser = argparse.ArgumentParser(description="Static drop of both levels under each power run's activity")
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a run's label and the folder of its drop results")
    parser.add_argument("--instances", nargs="+", required=True, help="partition instances, one case each")
    parser.add_argument("--share", nargs=2, action="append", metavar=("LEVEL", "PERCENT"), required=True)
    parser.add_argument("--budget", type=float, required=True, help="percent of the supply for both levels together")
    parser.add_argument("--own", nargs=2, action="append", metavar=("LEVEL", "RESULT"), required=True,
                        help="the level's drop with its cells at their share of the sign-off power")
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "REPORT"), required=True)
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    levels = ("sic_beam", "sic_top")
    shares = dict(args.share)
    for level in levels:
        for option, given in (("--share", shares), ("--own", dict(args.own)), ("--signoff", dict(args.signoff))):
            if level not in given:
                fail(f"no {option} for {level}")
    try:
        shares = {level: figure(shares[level]) for level in levels}
    except ValueError as error:
        fail(f"cannot read the share {error}")
    own = {level: read_result(path, SHARE_KEYS, level) for level, path in args.own}
    signoff = {level: signoff_drops(path) for level, path in args.signoff}
    runs = [read_run(label, folder, args.instances) for label, folder in args.run]

    every = list(own.values()) + [run["top"] for run in runs] + \
        [result for run in runs for result in run["partitions"].values()]
    corners = {(result["corner"], result["supply"]) for result in every}
    if len(corners) != 1:
        fail(f"results at different corners or supplies: {sorted(corners)}")
    corner, supply = corners.pop()

    # TABLE
    # A level's figure in a run is its worst case on that rail.
    print(f"Static IR drop at the {corner} corner ({supply:.2f} V), {args.stage} stage, percent of the supply")
    print()
    header = ["level", "rail"] + [run["label"] for run in runs] + ["ir-share", "sign-off", "share", "verdict"]
    rows = [header]
    failures = []
    for rail in RAILS:
        sums = [0.0] * len(runs)
        for level in levels:
            figures = []
            for index, run in enumerate(runs):
                percent = run["worst"][rail][0] if level == "sic_beam" else run["top"]["drops"][rail][1]
                sums[index] += percent
                figures.append(percent)
                if percent > shares[level]:
                    failures.append(f"{level} {rail} {percent:.2f}% in {run['label']}, over its "
                                    f"{shares[level]:.2f}% share")
            verdict = "OVER" if max(figures) > shares[level] else "within"
            rows.append([level, rail] + [f"{percent:.2f}" for percent in figures] +
                        [f"{own[level]['drops'][rail][1]:.2f}", f"{signoff[level][rail]:.2f}",
                         f"{shares[level]:.2f}", verdict])
        for index, run in enumerate(runs):
            if sums[index] > args.budget:
                failures.append(f"{rail} {sums[index]:.2f}% for both levels together in {run['label']}, over the "
                                f"{args.budget:.2f}% budget")
        rows.append(["together", rail] + [f"{total:.2f}" for total in sums] +
                    [f"{sum(own[level]['drops'][rail][1] for level in levels):.2f}",
                     f"{sum(signoff[level][rail] for level in levels):.2f}", f"{args.budget:.2f}",
                     "OVER" if max(sums) > args.budget else "within"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) if column in (0, 1, len(header) - 1) else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()

    # CASES
    for run in runs:
        start, end = run["window"]
        print(f"{run['label']} ({run['folder']}), window {start:.3f} to {end:.3f} ns:")
        for instance in args.instances:
            print(describe(f"sic_beam {instance}", run["partitions"][instance]))
        print(describe("sic_top", run["top"]))
    print("ir-share, cells at their share of the sign-off power over the workload:")
    for level in levels:
        print(describe(level, own[level]))
    print()
    print(NOTES)
    if failures:
        print("\n".join(f"FAIL  {failure}" for failure in failures))
        sys.exit(1)
    print(f"PASS  every level within its share and both within {args.budget:.2f}% on each rail, in every run")


if __name__ == "__main__":
    main()
