import argparse
import json
import sys

RAILS = ("VDD", "VSS")
TEXT_KEYS = ("design", "corner")
NUMBER_KEYS = ("supply", "power", "cell_power", "default_cell_power", "macro_power", "signoff_macro_power")


def signoff_power(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except FileNotFoundError:
        sys.exit(f"ir: no sign-off report at {path}")
    except (OSError, ValueError) as error:
        sys.exit(f"ir: unreadable sign-off report {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        sys.exit(f"ir: no figures in {path}")
    for key in ("power_mw", "macro_power_mw"):
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            sys.exit(f"ir: no {key} figure in {path}")
    print(f"report {path}")
    print(f"power {figures['power_mw'] / 1000}")
    print(f"macro_power {figures['macro_power_mw'] / 1000}")


def read_result(path):
    result = {"drops": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in TEXT_KEYS and len(words) == 2:
                result[key] = words[1]
            elif key in NUMBER_KEYS and len(words) == 2:
                result[key] = float(words[1])
            elif key == "macros" and len(words) == 2:
                result[key] = int(words[1])
            elif key == "drop" and len(words) == 7 and words[1] in RAILS:
                result["drops"][words[1]] = (float(words[2]), float(words[3]), words[4], words[5], words[6])
            else:
                sys.exit(f"ir: {path}:{number}: unread line: {line.rstrip()}")
    for key in TEXT_KEYS + NUMBER_KEYS + ("macros",):
        if key not in result:
            sys.exit(f"ir: no {key} line in {path}")
    for rail in RAILS:
        if rail not in result["drops"]:
            sys.exit(f"ir: no {rail} drop in {path}")
    return result


def summary(arguments):
    levels = []
    for entry in arguments.levels:
        path, share = entry.rsplit(":", 1)
        levels.append((read_result(path), float(share)))

    corners = {(result["corner"], result["supply"]) for result, share in levels}
    if len(corners) != 1:
        sys.exit(f"ir: levels at different corners or supplies: {sorted(corners)}")
    corner, supply = corners.pop()
    print(f"Static IR drop at the {corner} corner ({supply:.2f} V), {arguments.stage} stage, percent of VDD")
    print()
    heading = ["rail"]
    for result, share in levels:
        heading += [result["design"], "share"]
    heading += ["sum", "budget"]
    print("".join(f"{word:>10}" for word in heading))
    failures = []
    for rail in RAILS:
        row = [rail]
        total = 0.0
        for result, share in levels:
            percent = result["drops"][rail][1]
            total += percent
            row += [f"{percent:.2f}", f"{share:.2f}"]
            if percent > share:
                failures.append(f"{result['design']} {rail} {percent:.2f}% over its {share:.2f}% share")
        row += [f"{total:.2f}", f"{arguments.budget:.2f}"]
        if total > arguments.budget:
            failures.append(f"{rail} {total:.2f}% for the levels together, over the {arguments.budget:.2f}% budget")
        print("".join(f"{word:>10}" for word in row))
    print()

    for result, share in levels:
        each = 1000 * result["macro_power"] / result["macros"] if result["macros"] else 0.0
        scale = result["cell_power"] / result["default_cell_power"]
        print(f"{result['design']}: {1000 * result['power']:.1f} mW, cells {1000 * result['cell_power']:.1f} mW "
              f"({scale:.3f} of {1000 * result['default_cell_power']:.1f} mW at default activity), "
              f"{result['macros']} macros at {each:.1f} mW each ({1000 * result['signoff_macro_power']:.1f} mW "
              f"in all at sign-off)")
        for rail in RAILS:
            millivolts, percent, inst, x, y = result["drops"][rail]
            print(f"  {rail} worst {millivolts:.2f} mV at {inst} ({x}, {y} um)")
    print()
    print("note: these are static estimates from the flow's own grid analysis of the routed layout, fed along the")
    print("note: supply pins. The cells take their share of the sign-off power figure for the testbench workload,")
    print("note: spread in the proportions of the power analysis' default activity, because no per-instance activity")
    print("note: is read. The macros take the figures that the grids are sized for, each SRAM at full access and")
    print("note: each partition at its own total so found, which the gated SRAMs' workload figure lies below.")
    print("note: The sum adds each level's worst drop, wherever it lies, and is an upper bound.")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  every level within its share and both within {arguments.budget:.2f}% on each rail")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
power_command = commands.add_parser("power", help="a level's sign-off power, in watts, for the grid analysis")
power_command.add_argument("report", help="the level's sign-off report.json")
summary_command = commands.add_parser("summary", help="each level's drop against its share")
summary_command.add_argument("--budget", type=float, required=True, help="percent of the supply for all levels together")
summary_command.add_argument("--stage", required=True)
summary_command.add_argument("levels", nargs="+", help="RESULT:SHARE for each level, partition first")
arguments = parser.parse_args()

if arguments.command == "power":
    signoff_power(arguments.report)
else:
    summary(arguments)
