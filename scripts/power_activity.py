#!/usr/bin/env python3
import argparse
import re
import sys

SCOPE = "sic_top_tb.dut"
SRAM_CELL = "fakeram_256x64"
SRAM_PINS = ["clk", "ce_in", "we_in"] + [f"addr_in[{bit}]" for bit in range(8)] + \
            [f"wd_in[{bit}]" for bit in range(64)] + [f"rd_out[{bit}]" for bit in range(64)]
# A synthesized register keeps its RTL name, with the kind of flop after it.
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
OPENED = re.compile(r"^POWER dump (\S+) opened at ([0-9.]+) ns$")
CLOSED = re.compile(r"^POWER dump (\S+) closed at ([0-9.]+) ns$")
FIGURE = re.compile(r"^FIGURE (\S+) ([-0-9.eE+]+)$")
DECLARATION = re.compile(r"^\s*(?:logic|reg|wire|input|output)\s+(?:logic\s+)?(?:signed\s+)?\[(\d+):(\d+)\]\s*(\w+)\s*[;\[,=]")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"FAIL  power activity: {message}")
    sys.exit(1)


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# SIMULATION LOGS
def read_log(path):
    times = {}
    figures = {}
    passed = False
    with open_file(path) as log:
        for line in log:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            for pattern, key in ((OPENED, "opened"), (CLOSED, "closed")):
                match = pattern.match(line)
                if match:
                    times[key] = float(match.group(2))
                    times["from"] = match.group(1)
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if not passed:
        fail(f"{path} has no BENCH PASS line")
    if "opened" not in times or "closed" not in times:
        fail(f"{path} does not say when the activity file was opened and closed")
    return times, figures


# ACTIVITY FILES
# Verilator writes one line a bit, with T1 and TC counted from the point
# where the file was opened, nested in INSTANCE blocks.
def read_saif(path):
    values = {}
    names = []
    blocks = []
    duration = None
    prefix = SCOPE + "."
    with open_file(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                blocks.append("instance")
                names.append(unescape(text[len("(INSTANCE "):].strip()))
            elif text in ("(NET", "(SAIFILE", "(PORT"):
                blocks.append(text[1:])
            elif text == ")":
                if not blocks:
                    fail(f"{path} line {number}: unbalanced parenthesis")
                if blocks.pop() == "instance":
                    names.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif text.startswith("(") and "(T1 " in text:
                name, counts = text[1:].split(" ", 1)
                t1 = re.search(r"\(T1 (\d+)\)", counts)
                tc = re.search(r"\(TC (\d+)\)", counts)
                if not t1 or not tc:
                    fail(f"{path} line {number}: cannot read '{text}'")
                path_name = ".".join(names + [unescape(name)])
                if path_name.startswith(prefix):
                    values[path_name[len(prefix):]] = (int(t1.group(1)), int(tc.group(1)))
            elif not re.match(r'^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|VERSION|DATE|VENDOR) .*\)$', text):
                fail(f"{path} line {number}: cannot read '{text}'")
    if blocks:
        fail(f"{path} ends inside a block")
    if duration is None or not values:
        fail(f"{path} has no duration or no nets under {SCOPE}")
    return values, duration


# RTL VECTORS
# The simulator numbers the bits of every vector from 0 in its activity file,
# while synthesis keeps the declared numbers, so a register of a vector whose
# lowest bit is not 0 is shifted back by it. The module of a register is found
# from the nearest instance name above it, which must name one module only.
def read_vectors(paths):
    lowest = {}
    instances = {}
    module_line = re.compile(r"^\s*module\s+(\w+)")
    instance_line = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\($")
    sources = []
    for path in paths:
        sources.append(open_file(path).read().splitlines())
    modules = set()
    for lines in sources:
        module = None
        for line in lines:
            match = module_line.match(line)
            if match:
                module = match.group(1)
                modules.add(module)
            match = DECLARATION.match(line)
            if match and module and int(match.group(2)) != 0:
                lowest.setdefault(module, {})[match.group(3)] = int(match.group(2))
    for lines in sources:
        for line in lines:
            match = instance_line.match(line)
            if match and match.group(1) in modules:
                instances.setdefault(match.group(2), set()).add(match.group(1))
    placed = set().union(*instances.values()) if instances else set()
    for module in lowest:
        if module not in placed and module not in ("sic_beam", "sic_top"):
            fail(f"no instance of {module} found, whose vectors {sorted(lowest[module])} do not start at bit 0")
    return lowest, instances


def activity_name(rtl_name, level, vectors):
    lowest, instances = vectors
    match = BIT.match(rtl_name)
    if not match:
        return rtl_name
    head, bit = match.group(1), int(match.group(2))
    parts = head.split(".")
    leaf = parts[-1].split("[")[0]
    modules = {level}
    for part in reversed(parts[:-1]):
        if part in instances:
            modules = instances[part]
            break
    shifts = {lowest.get(module, {}).get(leaf, 0) for module in modules}
    if len(shifts) > 1:
        fail(f"{rtl_name} lies in an instance of {sorted(modules)}, whose vectors {leaf} start at different bits")
    return f"{head}[{bit - shifts.pop()}]"


# NETLIST
def read_netlist(path, module):
    cells = {}
    ports = []
    in_module = False
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
    with open_file(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = line.split()[1].rstrip("(") == module
                continue
            if not in_module:
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((direction, name))
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports.append((direction, f"{name}[{bit}]"))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no cells of module {module} in {path}")
    return cells, ports


# CELL MODELS
def read_models(paths):
    outputs = {}
    module_line = re.compile(r"^\s*module\s+(\w+)")
    for path in paths:
        module = None
        with open_file(path) as source:
            for line in source:
                match = module_line.match(line)
                if match:
                    module = match.group(1)
                    outputs[module] = []
                elif line.strip().startswith("endmodule"):
                    module = None
                elif module and line.strip().startswith("output"):
                    names = line.strip()[len("output"):].rstrip(";").split(",")
                    outputs[module] += [name.strip() for name in names if name.strip()]
    if not outputs:
        fail(f"no cell models in {' '.join(paths)}")
    return outputs


def is_register(cell):
    return cell.startswith("SDFH") or cell.startswith("DFFH")


def register_output(cell):
    return "QN" if cell.startswith("SDFH") or cell.startswith("DFFHQN") else "Q"


def write_activity(args, values, window, instance, cells, ports, vectors, models, block_ports):
    window_start, window_end, window_ps = window
    scope = f"{instance}." if instance else ""
    clock = values.get(scope + args.clock)
    if clock is None or clock[1] < 2:
        fail(f"no toggles of {scope}{args.clock} in the window")
    cycles = clock[1] / 2.0
    period_ps = window_ps / cycles

    def activity(name):
        t1, tc = values[scope + name]
        return tc / cycles, min(1.0, t1 / window_ps)

    rows = []
    missing = []

    # PORTS
    # The clock is the SDC's, and the test controls are held by case analysis.
    for direction, name in ports:
        if direction != "input" or name in (args.clock, "scan_en", "test_mode") or name.startswith("scan_in"):
            continue
        if scope + name not in values:
            missing.append(f"port {name}")
            continue
        rows.append(("port", name, *activity(name)))

    # CELLS
    # A level that ran as its netlist gives every cell output its own
    # activity. One that ran as RTL gives its registers the activity of the
    # register of their name, and the timer propagates the rest.
    registers = 0
    gates = 0
    unmatched = []
    matched = set()
    for name, cell in sorted(cells.items()):
        if cell == SRAM_CELL or (args.block and cell == args.block[0]):
            continue
        if args.gates:
            if cell not in models:
                fail(f"no model of {cell} ({name})")
            registers += is_register(cell)
            gates += cell.startswith("ICG")
            for pin in models[cell]:
                if scope + f"{name}.{pin}" not in values:
                    missing.append(f"cell pin {name}/{pin}")
                    continue
                rows.append(("pin", f"{name}/{pin}", *activity(f"{name}.{pin}")))
        elif cell.startswith("ICG"):
            gates += 1
            if scope + f"{name}.GCLK" not in values:
                missing.append(f"clock gate {name}")
                continue
            rows.append(("pin", f"{name}/GCLK", *activity(f"{name}.GCLK")))
        elif is_register(cell) and not name.startswith("spare_"):
            registers += 1
            rtl_name = activity_name(REGISTER_SUFFIX.sub("", name), args.module, vectors)
            if scope + rtl_name not in values:
                unmatched.append(name)
                continue
            matched.add(scope + rtl_name)
            toggles, duty = activity(rtl_name)
            if register_output(cell) == "QN":
                duty = 1.0 - duty
            rows.append(("pin", f"{name}/{register_output(cell)}", toggles, duty))

    # REGISTERS OF THE RTL ALONE
    # Registers carry the suffix _q in the RTL. Those that have no flop in the
    # netlist, such as registers added after the layout, count for nothing.
    rtl_only = {}
    if not args.gates:
        blocks = {name for name, cell in cells.items() if args.block and cell == args.block[0]}
        for key in values:
            if not key.startswith(scope) or key in matched:
                continue
            path = key[len(scope):]
            head = BIT.match(path).group(1) if BIT.match(path) else path
            parts = head.split(".")
            if parts[0] in blocks or "u_cell" in parts or "u_macro" in parts:
                continue
            if parts[-1].split("[")[0].endswith("_q"):
                rtl_only[head] = rtl_only.get(head, 0) + 1

    # SRAMS
    # Every pin takes its own activity, and the gated clock must pulse only on
    # the edges whose chip enable is high.
    srams = []
    for name, cell in sorted(cells.items()):
        if cell != SRAM_CELL:
            continue
        for pin in SRAM_PINS:
            if scope + f"{name}.{pin}" not in values:
                missing.append(f"SRAM pin {name}/{pin}")
                continue
            rows.append(("pin", f"{name}/{pin}", *activity(f"{name}.{pin}")))
        if scope + f"{name}.clk" in values and scope + f"{name}.ce_in" in values:
            pulses = values[scope + f"{name}.clk"][1] / 2.0
            enabled = values[scope + f"{name}.ce_in"][0] / period_ps
            srams.append((name, pulses, enabled))

    # HARDENED BLOCKS
    # A block's view has no functions, so each of its pins takes the activity
    # of its port in the RTL instance.
    if args.block:
        for name, cell in sorted(cells.items()):
            if cell != args.block[0]:
                continue
            for _, port in block_ports:
                if scope + f"{name}.{port}" not in values:
                    missing.append(f"pin {name}/{port}")
                    continue
                rows.append(("pin", f"{name}/{port}", *activity(f"{name}.{port}")))

    if missing:
        for item in missing[:10]:
            print(f"FAIL  power activity: no activity for {item}")
        fail(f"{len(missing)} pins of {args.module} have no activity in the window")
    share = 100.0 * len(unmatched) / registers if registers else 100.0
    if share > args.max_unmatched:
        for name in unmatched[:10]:
            print(f"  unmatched register {name}")
        fail(f"{len(unmatched)} of {registers} registers ({share:.2f}%) have no RTL signal of their name")

    # GATED SRAM CLOCKS
    failed = False
    for name, pulses, enabled in srams:
        if abs(pulses - enabled) > 1.0:
            print(f"FAIL  power activity: {name} took {pulses:.0f} clock pulses on {enabled:.1f} enabled edges")
            failed = True
        if pulses > cycles:
            print(f"FAIL  power activity: {name} took {pulses:.0f} clock pulses in {cycles:.0f} cycles")
            failed = True
    if failed:
        sys.exit(1)

    output = args.output.replace("%s", instance) if "%s" in args.output else args.output
    with open(output, "w") as out:
        out.write(f"# window {window_start:.3f} {window_end:.3f} ns, {cycles:.0f} cycles of {period_ps:.1f} ps\n")
        for kind, name, toggles, duty in rows:
            out.write(f"{kind} {name} {toggles:.6g} {duty:.6g}\n")
    with open(output + ".summary", "w") as summary:
        summary.write(f"window_start_ns {window_start:.3f}\nwindow_end_ns {window_end:.3f}\n")
        summary.write(f"cycles {cycles:.0f}\nperiod_ps {period_ps:.3f}\n")
        summary.write(f"registers {registers}\nunmatched {len(unmatched)}\ngates {gates}\nsrams {len(srams)}\n")
        for name, pulses, enabled in srams:
            summary.write(f"sram {name} pulses {pulses:.0f} enabled {enabled:.1f} duty {100.0 * pulses / cycles:.2f}\n")
        for name in unmatched:
            summary.write(f"unmatched {name}\n")
        for name, bits in sorted(rtl_only.items()):
            summary.write(f"rtl_only {name} {bits}\n")
    mean_duty = sum(pulses for _, pulses, _ in srams) / len(srams) / cycles if srams else 0.0
    print(f"power activity: {args.module} {instance or 'top'} window {window_start:.3f} to {window_end:.3f} ns, "
          f"{cycles:.0f} cycles, {registers - len(unmatched)} of {registers} registers, {gates} clock gates, "
          f"{len(srams)} SRAMs clocked on {100.0 * mean_duty:.2f}% of the edges"
          + (f", {sum(rtl_only.values())} register bits of the RTL alone" if rtl_only else ""))


def main():
    parser = argparse.ArgumentParser(description="Activity of one level over a window, from the RTL run")
    parser.add_argument("--start", nargs=2, metavar=("SAIF", "LOG"), required=True,
                        help="activity file opened at the start of the window, and its run's log")
    parser.add_argument("--end", nargs=2, metavar=("SAIF", "LOG"),
                        help="the same run's activity file opened at the end of the window")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, for the numbers of their vectors")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instances", nargs="+", default=[""], help="RTL instances under the top that the netlist stands for")
    parser.add_argument("--gates", nargs="+", metavar="MODELS", help="the level ran as its netlist, with these cell models")
    parser.add_argument("--block", nargs=2, metavar=("MODULE", "NETLIST"), help="hardened block and its netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-unmatched", type=float, default=1.0, help="percent of registers")
    parser.add_argument("-o", "--output", required=True, help="activity file, with %%s for the instance")
    args = parser.parse_args()

    # WINDOW
    start_times, figures = read_log(args.start[1])
    start_values, start_duration = read_saif(args.start[0])
    window_start = start_times["opened"]
    window_end = start_times["closed"]
    values = start_values
    if args.end:
        end_times, _ = read_log(args.end[1])
        end_values, end_duration = read_saif(args.end[0])
        if end_duration != start_duration or abs(end_times["closed"] - window_end) > 1e-3:
            fail(f"the two runs end at different times ({start_duration} and {end_duration} ps), so they are not the same run")
        window_end = end_times["opened"]
        values = {}
        for name, (t1, tc) in start_values.items():
            if name not in end_values:
                fail(f"{name} is in {args.start[0]} and not in {args.end[0]}")
            end_t1, end_tc = end_values[name]
            if end_t1 > t1 or end_tc > tc:
                fail(f"{name} has more activity after the end of the window than from its start")
            values[name] = (t1 - end_t1, tc - end_tc)
        if window_end <= window_start:
            fail(f"the window from {window_start:.3f} to {window_end:.3f} ns has no length")
        for key, time in (("sustained_start_ns", window_start), ("sustained_end_ns", window_end)):
            if key not in figures:
                fail(f"{args.start[1]} has no FIGURE {key}")
            if abs(figures[key] - time) > 1.0:
                fail(f"the activity file opened at {time:.3f} ns, the bench's {key} is {figures[key]:.3f} ns")
    window_ps = round((window_end - window_start) * 1000.0)
    if window_ps <= 0:
        fail(f"the window from {window_start:.3f} to {window_end:.3f} ns has no length")

    window = (window_start, window_end, window_ps)
    cells, ports = read_netlist(args.netlist, args.module)
    vectors = read_vectors(args.rtl)
    models = read_models(args.gates) if args.gates else {}
    block_ports = read_netlist(args.block[1], args.block[0])[1] if args.block else []
    if len(args.instances) > 1 and "%s" not in args.output:
        fail("several instances need %s in the output name")
    for instance in args.instances:
        write_activity(args, values, window, instance, cells, ports, vectors, models, block_ports)


if __name__ == "__main__":
    main()
