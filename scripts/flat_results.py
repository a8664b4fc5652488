import csv
import fnmatch
import re
import shlex
import sys
from pathlib import Path

from pending import PendingError, read_pending

# Messages start with the script's name in words, as in "budget table: ...".
SCRIPT = Path(sys.argv[0]).stem.replace("_", " ")
DIRECTIONS = {"input": "in", "output": "out"}
DELAY_COMMANDS = {"set_input_delay": "input", "set_output_delay": "output"}


def fail(message):
    print(f"{SCRIPT}: {message}", file=sys.stderr)
    sys.exit(1)


# RESULT FILES
def read_rows(path, kind="flat result"):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {kind} {path}")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_tables(output, text, header, rows):
    """The table for the documents at OUTPUT.rst and its rows at OUTPUT.csv."""
    Path(f"{output}.rst").write_text(text)
    with open(f"{output}.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


# OPEN ITEMS
class OpenItems:
    """Checks against the project's own rows of signoff/pending."""

    def __init__(self, path):
        self.path = path
        try:
            self.listed = read_pending(path)
        except PendingError as error:
            fail(str(error))
        self.open = set()
        self.failed = False

    def check(self, key, text, passed):
        """Prints the key's result and returns PASS, OPEN or FAIL."""
        if passed:
            print(f"PASS  {key}: {text}")
            return "PASS"
        if key in self.listed:
            self.open.add(key)
            print(f"OPEN  {key}: {text}, listed in {self.path}")
            return "OPEN"
        self.failed = True
        print(f"FAIL  {key}: {text}, not listed in {self.path}")
        return "FAIL"

    def check_stale(self, prefix, reason):
        """A listed row that no longer fails is an error too."""
        for key in sorted(self.listed):
            if key.startswith(prefix) and key not in self.open:
                print(f"FAIL  {key}: listed in {self.path}, but {reason}")
                self.failed = True


# PORT BUDGETS
def sdc_lines(path):
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def port_patterns(argument, variables, where):
    # The delay's direction already limits all_inputs and all_outputs.
    if re.fullmatch(r"\[all_(inputs|outputs)\]", argument):
        return ["*"]
    match = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", argument)
    if match:
        return match.group(1).strip("{}").split()
    match = re.fullmatch(r"\$(\w+)", argument)
    if match and match.group(1) in variables:
        return variables[match.group(1)]
    fail(f"{where}: cannot read the ports of {argument}")


def read_budgets(path):
    """The -max delay of each port pattern, in the order that the SDC sets them."""
    if not Path(path).is_file():
        fail(f"missing SDC {path}")
    variables = {}
    budgets = []
    for number, line in sdc_lines(path):
        where = f"{path}:{number}"
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s+.*\])", line)
        if match:
            variables[match.group(1)] = port_patterns(match.group(2), variables, where)
            continue
        command = line.split()[0]
        if command not in DELAY_COMMANDS:
            continue
        words = shlex.split(line.replace("{*}", ""), posix=False)
        if "-min" in words and "-max" not in words:
            continue
        numbers = [word for word in words[1:-1] if re.fullmatch(r"-?[0-9.]+", word)]
        target = re.search(r"(\$\w+|\[get_ports\s+(\{[^}]*\}|[^\]]+)\]|\[all_(inputs|outputs)\])$", line)
        if len(numbers) != 1 or not target:
            fail(f"{where}: cannot read the delay or the ports of: {line}")
        patterns = port_patterns(target.group(1), variables, where)
        budgets.append((DELAY_COMMANDS[command], patterns, float(numbers[0])))
    if not budgets:
        fail(f"no port delays in {path}")
    return budgets


def budget_of(port, direction, budgets):
    """The last delay that matches the port, as in the SDC."""
    base = re.sub(r"\[[0-9]+\]$", "", port)
    found = None
    for budget_direction, patterns, value in budgets:
        if budget_direction != direction:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            found = value
    return found


def group_budgets(ports, budgets, sdc):
    """The budgets of each group and direction, from the budgets of its ports,
    where ports maps each port to its group and direction."""
    values = {}
    for port, (group, direction) in sorted(ports.items()):
        value = budget_of(port, direction, budgets)
        if value is None:
            fail(f"{sdc} gives port {port} ({direction}) no -max delay")
        values.setdefault((group, direction), set()).add(value)
    return values
