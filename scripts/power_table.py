#!/usr/bin/env python3
import argparse
import sys
import tomllib

GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
PARTITIONS = [f"u_beam_{beam}" for beam in range(6)]


def fail(message):
    print(f"FAIL  power table: {message}")
    sys.exit(1)


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        fail(f"cannot read the figure '{text}' in {path}")
    if value != value or value < 0:
        fail(f"the figure '{text}' in {path} is no power")
    return value


def read_result(path):
    result = {"blocks": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in GROUPS and len(words) == 5:
            result[words[0]] = [number(word, path) for word in words[1:]]
        elif words[0] == "block" and len(words) == 6:
            result["blocks"][words[1]] = [number(word, path) for word in words[2:]]
        elif words[0] == "window_ns" and len(words) == 3:
            result["window"] = (number(words[1], path), number(words[2], path))
        elif words[0] in ("srams", "annotated") and len(words) == 2 and words[1].isdigit():
            result[words[0]] = int(words[1])
        elif words[0] != "design":
            fail(f"cannot read the line '{line}' in {path}")
    for key in GROUPS + ("window", "srams", "annotated"):
        if key not in result:
            fail(f"{path} has no {key} line")
    if result["window"][1] <= result["window"][0]:
        fail(f"{path} covers a window of no length")
    return result


# The sign-off power adds a fixed figure to each SRAM on top of its Liberty,
# as the specification's limits give it.
def sram_adder(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    try:
        return float(limits["power"]["macro_mw"]["fakeram_256x64"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} gives no power.macro_mw.fakeram_256x64")


def row(run, level, instance, result, adder_mw, target):
    internal, switching, leakage, liberty = (1000 * figure for figure in result["total"])
    total = liberty + adder_mw
    return {"run": run, "level": level, "instance": instance, "internal": internal, "switching": switching,
            "leakage": leakage, "adder": adder_mw, "total": total, "srams": 1000 * result["macro"][3] + adder_mw,
            "clock": 1000 * result["clock"][3], "target": target, "window": result["window"]}


def main():
    parser = argparse.ArgumentParser(description="Power table of both levels over each run's window")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True,
                        help="a run and the folder of its power results")
    parser.add_argument("--limits", required=True, help="the partition's limits, for the SRAMs' added power")
    parser.add_argument("--target", nargs=2, action="append", metavar=("LEVEL", "MW"), required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    adder = sram_adder(args.limits)
    targets = {level: number(value, "--target") for level, value in args.target}
    for level in ("sic_beam", "sic_top"):
        if level not in targets:
            fail(f"no target for {level}")
    rows = []
    for run, folder in args.run:
        partitions = []
        for instance in PARTITIONS:
            result = read_result(f"{folder}/sic_beam_{instance}.power")
            if result["srams"] != 8:
                fail(f"{instance} of run {run} counts {result['srams']} SRAMs, not 8")
            partitions.append(row(run, "sic_beam", instance, result, adder * result["srams"], targets["sic_beam"]))
        top = read_result(f"{folder}/sic_top.power")
        if sorted(top["blocks"]) != PARTITIONS:
            fail(f"the top of run {run} reports the blocks {sorted(top['blocks'])}")
        windows = {part["window"] for part in partitions} | {top["window"]}
        if len(windows) != 1:
            fail(f"the levels of run {run} cover different windows: {sorted(windows)}")

        # the top's own cells, less the pins of its blocks
        for group in ("total", "macro"):
            top[group] = [figure - sum(top["blocks"][instance][column] for instance in PARTITIONS)
                          for column, figure in enumerate(top[group])]
        own = row(run, "sic_top", "own cells", top, 0.0, None)
        whole = dict(own, instance="with six partitions", target=targets["sic_top"])
        for key in ("internal", "switching", "leakage", "adder", "total", "srams", "clock"):
            whole[key] = own[key] + sum(part[key] for part in partitions)
        rows += partitions + [own, whole]

    header = ("run", "level", "instance", "internal", "switching", "leakage", "SRAM adder", "total",
              "SRAMs (share)", "clock (share)", "target", "verdict")
    lines = [header]
    over = []
    for entry in rows:
        target = entry["target"]
        verdict = "" if target is None else ("OVER" if entry["total"] > target else "within")
        if verdict == "OVER":
            over.append(f"{entry['run']} {entry['level']} {entry['instance']} {entry['total']:.2f} mW over {target:.0f} mW")
        lines.append((entry["run"], entry["level"], entry["instance"], f"{entry['internal']:.2f}",
                      f"{entry['switching']:.2f}", f"{entry['leakage']:.2f}", f"{entry['adder']:.2f}",
                      f"{entry['total']:.2f}", f"{entry['srams']:.2f} ({100 * entry['srams'] / entry['total']:.0f}%)",
                      f"{entry['clock']:.2f} ({100 * entry['clock'] / entry['total']:.0f}%)",
                      "" if target is None else f"{target:.0f}", verdict))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    text = []
    for number_of_line, line in enumerate(lines):
        text.append("  ".join(cell.ljust(width) if column < 3 or column == len(header) - 1 else cell.rjust(width)
                              for column, (cell, width) in enumerate(zip(line, widths))).rstrip())
        if number_of_line == 0:
            text.append("  ".join("-" * width for width in widths))
    text.append(f"Power at TT in mW. Total adds {adder:.1f} mW a SRAM to the Liberty figures, as sign-off counts it.")
    for run, _ in args.run:
        window = next(entry["window"] for entry in rows if entry["run"] == run)
        text.append(f"Window of {run}: {window[0]:.1f} to {window[1]:.1f} ns.")
    text += [f"power: {line}" for line in over]
    with open(args.output, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
