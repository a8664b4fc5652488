import argparse
import sys

RAILS = ("VDD", "VSS")


def read_result(path):
    result = {"drops": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("design", "corner") and len(words) == 2:
                result[key] = words[1]
            elif key in ("power", "cell_power", "macro_power") and len(words) == 2:
                result[key] = float(words[1])
            elif key == "macros" and len(words) == 2:
                result[key] = int(words[1])
            elif key == "drop" and len(words) == 7 and words[1] in RAILS:
                result["drops"][words[1]] = (float(words[2]), float(words[3]), words[4], words[5], words[6])
            else:
                sys.exit(f"ir: {path}:{number}: unread line: {line.rstrip()}")
    for key in ("design", "corner", "power", "cell_power", "macros", "macro_power"):
        if key not in result:
            sys.exit(f"ir: no {key} line in {path}")
    for rail in RAILS:
        if rail not in result["drops"]:
            sys.exit(f"ir: no {rail} drop in {path}")
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--budget", type=float, required=True, help="percent of the supply for all levels together")
parser.add_argument("--stage", required=True)
parser.add_argument("levels", nargs="+", help="RESULT:SHARE for each level, partition first")
arguments = parser.parse_args()

levels = []
for entry in arguments.levels:
    path, share = entry.rsplit(":", 1)
    levels.append((read_result(path), float(share)))

corners = {result["corner"] for result, share in levels}
print(f"Static IR drop at the {'/'.join(sorted(corners))} corner, {arguments.stage} stage, percent of VDD")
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
    print(f"{result['design']}: {1000 * result['power']:.1f} mW, cells {1000 * result['cell_power']:.1f} mW, "
          f"{result['macros']} macros at {each:.1f} mW each")
    for rail in RAILS:
        millivolts, percent, inst, x, y = result["drops"][rail]
        print(f"  {rail} worst {millivolts:.2f} mV at {inst} ({x}, {y} um)")
print()
print("note: these are static estimates from the flow's own grid analysis of the routed layout, fed along the")
print("note: supply pins. Cell power is the power analysis' default activity, because no simulation activity is")
print("note: read. The sum adds each level's worst drop, wherever it lies, and is an upper bound.")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  every level within its share and both within {arguments.budget:.2f}% on each rail")
