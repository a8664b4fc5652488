#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# Zero-delay models of the cells that the netlists use, from the functions of
# their Liberty, for a simulation of a routed netlist that gives its activity.
# The kit's own models carry primitives, timing checks and notifiers, under
# which the simulator's build of a partition ran for over 20 minutes without
# an end in sight.

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def fail(message):
    print(f"FAIL  power cells: {message}")
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


# LIBERTY
# Only the groups that a model needs are kept: each cell's pins with their
# direction and function, its flip-flop and its clock gate kind.
def read_liberty(path, cells):
    stack = []
    cell = None
    with open_text(path) as lines:
        for line in lines:
            opens = line.count("{")
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "gate": None, "latch": False, "order": []}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                        cell["order"].append(name)
                    elif kind == "ff":
                        cell["ff"] = {"names": [part.strip() for part in name.split(",")]}
                    elif kind in ("latch", "statetable"):
                        cell["latch"] = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function", "state_function"):
                        cell["pins"][cell["order"][-1]][key] = value
                    elif len(stack) == 3 and stack[-1] == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                        cell["ff"][key] = value
            stack += ["group"] * opens
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if len(stack) == 2:
                    cell = None
                stack.pop()


def expression(text, cell_name):
    verilog = text.replace("!", "~").replace("*", "&").replace("+", "|")
    verilog = re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", verilog)
    if not re.fullmatch(r"[\w\s~&|^()']*", verilog) or re.search(r"\w\s+\w", verilog.replace("1'b", "")):
        fail(f"cannot turn the function '{text}' of {cell_name} into an expression")
    return verilog


# MODELS
def model(name, cell):
    pins = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            fail(f"{name} is a clock gate of kind {cell['gate']}")
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    elif cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff or len(ff["names"]) != 2:
            fail(f"{name} has a flip-flop with clear or preset")
        state, inverse = ff["names"]
        clock = ff["clocked_on"]
        edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= {expression(ff['next_state'], name)};"]
    elif cell["latch"]:
        fail(f"{name} is a latch, which has no model here")
    for pin in pins:
        attributes = cell["pins"][pin]
        if attributes["direction"] != "output" or cell["gate"]:
            continue
        if "function" not in attributes:
            fail(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(attributes['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines)


# CELLS IN USE
# Cells instantiated without connections (fill, decap, taps) get an empty
# module when their Liberty is not read.
def used_cells(paths):
    used = {}
    for path in paths:
        with open_text(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    connected = not match.group(3).strip().startswith(")")
                    used[match.group(1)] = used.get(match.group(1), False) or connected
    return used


def main():
    parser = argparse.ArgumentParser(description="Zero-delay cell models from Liberty")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--also", nargs="*", default=[], help="cells that the RTL instantiates")
    parser.add_argument("--skip", nargs="*", default=[], help="modules that have a model of their own")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    used = used_cells(args.netlists)
    for name in args.also:
        used[name] = True
    modules = []
    for name in sorted(used):
        if name in args.skip:
            continue
        if name in cells:
            modules.append(model(name, cells[name]))
        elif not used[name]:
            modules.append(f"module {name} ();\nendmodule")
        elif not any(re.match(rf"^\s*module\s+{name}\b", line) for path in args.netlists for line in open_text(path)):
            fail(f"{name} is used with connections and has no Liberty cell")
    with open(args.output, "w") as out:
        out.write("// Written by scripts/power_cells.py from the Liberty of the cells.\n")
        out.write("\n\n".join(modules) + "\n")
    print(f"power cells: {len(modules)} models in {args.output}")


if __name__ == "__main__":
    main()
