#!/usr/bin/env python3
"""Hand-off views of a level from its final layout, and the manifest of all levels."""
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TOOL_LINE = re.compile(r"^(#|/\*)\s*generated-by:")
CHAIN_LINE = re.compile(r"chain (\d+) in (\S+) out (\S+) flops (\d+) inversions (\d+)$")
THROUGH_LINE = re.compile(r"  through (\S+) (\S+\[(\d+)\]) (\S+\[(\d+)\])$")
COUNT_LINE = re.compile(r"scan flops (\d+) chained (\d+) spare (\d+)$")
INDEX = re.compile(r"\[(\d+)\]$")


def fail(message):
    sys.exit(f"handoff: {message}")


def require(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    with open(require(source), "rb") as data, open(target, "wb") as out:
        for block in iter(lambda: data.read(1 << 20), b""):
            out.write(block)


def body(path):
    """The file's lines without the first one that a tool writes to name itself."""
    with open(require(path)) as text:
        lines = text.readlines()
    if lines and TOOL_LINE.match(lines[0]):
        lines = lines[1:]
    return lines


def write_with_header(source, target, header):
    with open(target, "w") as out:
        out.write(header + "\n")
        out.writelines(body(source))


def stamped(stamp, source):
    """Fail unless the make stamp recorded the checksum that source has now."""
    key = os.path.join(*os.path.normpath(source).split(os.sep)[-2:])
    recorded = None
    with open(require(stamp)) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and os.path.normpath(fields[1]).endswith(os.sep + key):
                recorded = fields[0]
    if recorded is None:
        fail(f"{stamp} does not name {key}")
    if recorded != sha256(require(source)):
        fail(f"{stamp} was made from another {key}; remake that view first")


# SCAN CHAINS
def read_trace(path):
    chains = []
    counts = None
    with open(require(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = CHAIN_LINE.match(line)
            if match:
                chains.append({"index": int(match[1]), "in": match[2], "out": match[3],
                               "flops": int(match[4]), "inversions": int(match[5]),
                               "registers": [], "through": None})
                continue
            if line.startswith("  flop ") and chains:
                chains[-1]["registers"].append(line[len("  flop "):])
                continue
            match = THROUGH_LINE.match(line)
            if match and chains:
                if chains[-1]["through"] is not None:
                    fail(f"{path}:{number}: chain {chains[-1]['index']} passes two blocks")
                chains[-1]["through"] = (match[1], int(match[3]), int(match[5]))
                continue
            match = COUNT_LINE.match(line)
            if match:
                counts = (int(match[1]), int(match[2]), int(match[3]))
                continue
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"no chains in {path}")
    if counts is None:
        fail(f"{path} has no count of scan flops")
    if counts[0] != counts[1]:
        fail(f"{counts[0] - counts[1]} of {counts[0]} scan flops lie in no chain")
    for chain in chains:
        start, end = INDEX.search(chain["in"]), INDEX.search(chain["out"])
        if not start or not end or start[1] != end[1]:
            fail(f"chain {chain['index']} enters on {chain['in']} and leaves on {chain['out']}")
        if chain["flops"] != len(chain["registers"]):
            fail(f"chain {chain['index']} counts {chain['flops']} flops but lists {len(chain['registers'])}")
    return chains, counts[2]


def read_description(path):
    chains = {}
    current = None
    with open(require(path)) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            match = re.match(r"chain (\d+) in \S+ out \S+ flops (\d+) inversions (\d+)", line)
            if match:
                current = int(match[1])
                chains[current] = {"flops": int(match[2]), "inversions": int(match[3]), "registers": []}
            elif current is not None and line.strip():
                chains[current]["registers"].append(line.split(maxsplit=1)[1].strip())
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_stitching(path):
    chains = {}
    current = None
    with open(require(path)) as lines:
        for line in lines:
            match = re.match(r"chain (\d+) flops", line)
            if match:
                current = int(match[1])
                chains[current] = []
            elif current is not None and line.startswith("  "):
                chains[current].append(line.strip())
    return chains


def describe_chains(level, trace, out, partition_path, stitching_path):
    chains, spares = read_trace(trace)
    partition = read_description(partition_path) if partition_path else None
    own = [chain for chain in chains if chain["through"] is None]
    per_block = len(partition) if partition else 0
    for chain in chains:
        if chain["through"] is None:
            continue
        if partition is None:
            fail(f"chain {chain['index']} passes {chain['through'][0]}, and no block description was given")
        block, block_in, block_out = chain["through"]
        number = re.search(r"(\d+)$", block)
        if block_in != block_out or block_in not in partition or not number:
            fail(f"chain {chain['index']} passes {block} from scan input {block_in} to scan output {block_out}")
        expected = len(own) + per_block * int(number[1]) + block_in
        if chain["index"] != expected:
            fail(f"chain {chain['index']} passes chain {block_in} of {block}, which belongs on port {expected}")
        chain["flops"] = partition[block_in]["flops"]
        chain["inversions"] += partition[block_in]["inversions"]

    with open(out, "w") as text:
        text.write(f"# Scan chains of {level}, traced from its final layout by make handoff (scripts/handoff.tcl)\n")
        text.write("# Flops count from scan-in, and inversions run from the scan-in pin to the scan-out pin.\n")
        for chain in chains:
            line = (f"chain {chain['index']} in {chain['in']} out {chain['out']} "
                    f"flops {chain['flops']} inversions {chain['inversions']}")
            if chain["through"]:
                line += f" through {chain['through'][0]} chain {chain['through'][1]}"
            text.write(line + "\n")
            for position, register in enumerate(chain["registers"], 1):
                text.write(f"  {position} {register}\n")

    # The order that the placement stage stitched, against the trace.
    stitched = read_stitching(stitching_path)
    agree = sum(1 for chain in own if stitched.get(chain["index"]) == chain["registers"])
    flops = sum(chain["flops"] for chain in chains)
    print(f"handoff: {level} has {len(chains)} chains and {flops} scan flops, "
          f"{agree} of {len(own)} own chains in the order of the stitching report, {spares} spare flops in none")


# LEVEL
def level(args):
    name = args.level
    stage = args.stage or f"eco-{name} (flow/eco.tcl)"
    source = os.path.join(args.build, name)
    out = os.path.join(args.out, name)
    rows = []

    def add(file_name, generator, origin):
        rows.append((f"{name}/{file_name}", generator, origin))

    # Views made from this layout
    for pair in args.made_from:
        stamp, _, origin = pair.partition("=")
        stamped(os.path.join(source, stamp), origin)

    # Scan chains
    trace = os.path.join(args.work, name, "scan_trace.txt")
    describe_chains(name, trace, os.path.join(out, f"{name}_scan_chains.txt"),
                    args.block_chains, os.path.join(source, "reports", "scan_chains.txt"))
    add(f"{name}_scan_chains.txt", f"make handoff-{name} (scripts/handoff.tcl, scripts/handoff.py)",
        f"{source}/final.odb")

    # Netlists from the session
    for suffix, kind in (("", "without supply pins"), ("_pg", "with supply pins")):
        require(os.path.join(out, f"{name}{suffix}.v"))
        add(f"{name}{suffix}.v", f"make handoff-{name} (scripts/handoff.tcl), {kind}", f"{source}/final.odb")

    # Layout and parasitics
    copy(os.path.join(source, "final.gds"), os.path.join(out, f"{name}.gds"))
    add(f"{name}.gds", f"make gds-{name} (flow/gds.py)", f"{source}/final.gds")
    copy(os.path.join(source, "final.def"), os.path.join(out, f"{name}.def"))
    add(f"{name}.def", f"make {stage}", f"{source}/final.def")
    copy(os.path.join(source, "reports", "final.spef"), os.path.join(out, f"{name}.spef"))
    add(f"{name}.spef", f"make {stage}, one extraction for SS, TT and FF",
        f"{source}/reports/final.spef")

    # Constraints
    for mode in MODES:
        sdc = os.path.join(args.constraints, f"{args.constraints_level or name}_{mode}.sdc")
        copy(sdc, os.path.join(out, f"{name}_{mode}.sdc"))
        add(f"{name}_{mode}.sdc", "committed constraints", sdc)

    # Partition views
    if args.lef:
        abstract = os.path.join(args.work, name, f"{name}.lef")
        if body(abstract) != body(args.lef):
            fail(f"the abstract of {source}/final.odb differs from {args.lef}, which the top was built with")
        write_with_header(abstract, os.path.join(out, f"{name}.lef"),
                          f"# {name} abstract, written from its final layout by make handoff (scripts/handoff.tcl)")
        add(f"{name}.lef", f"make handoff-{name} (scripts/handoff.tcl), equal to {args.lef}", f"{source}/final.odb")
    if args.liberty:
        for corner in CORNERS:
            view = os.path.join(args.liberty, f"{name}_{corner}.lib")
            write_with_header(view, os.path.join(out, f"{name}_{corner}.lib"),
                              f"/* {name} timing view at the {corner} corner, written from its final layout "
                              f"by make routed-views (flow/views.tcl) */")
            add(f"{name}_{corner}.lib", "make routed-views (flow/views.tcl)", view)

    with open(os.path.join(args.work, name, "files.csv"), "w", newline="") as table:
        csv.writer(table).writerows(rows)
    print(f"handoff: {name} has {len(rows)} views in {out}")


# MANIFEST
def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit to record: {error}")
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), f"dirty ({len(changed)} paths)" if changed else "clean"


def manifest(args):
    head, tree = commit()
    rows = []
    for name in args.levels:
        listed = {}
        with open(require(os.path.join(args.work, name, "files.csv")), newline="") as table:
            for row in csv.reader(table):
                if len(row) != 3:
                    fail(f"unparsed row in {name}/files.csv: {row}")
                listed[row[0]] = row
        folder = os.path.join(args.out, name)
        if not os.path.isdir(folder):
            fail(f"missing {folder}")
        present = {f"{name}/{entry}" for entry in os.listdir(folder)}
        for extra in sorted(present - set(listed)):
            fail(f"{extra} is in the hand-off but no step made it")
        for file_name, generator, origin in listed.values():
            path = require(os.path.join(args.out, file_name))
            rows.append([file_name, os.path.getsize(path), sha256(path), generator, origin, head, tree])
    target = os.path.join(args.out, "MANIFEST.csv")
    with open(target, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["file", "bytes", "sha256", "generator", "source", "commit", "tree"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {target}, commit {head[:12]}, tree {tree}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level")
    one.add_argument("level")
    one.add_argument("--build", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--work", required=True)
    one.add_argument("--constraints", default="constraints")
    one.add_argument("--constraints-level", help="the level whose constraints this one keeps, for an ECO")
    one.add_argument("--stage", help="the make target and script of the final layout stage")
    one.add_argument("--lef", help="the block's LEF that the top was built with")
    one.add_argument("--liberty", help="folder of the block's routed timing views")
    one.add_argument("--block-chains", help="the hardened block's own chain description")
    one.add_argument("--made-from", action="append", default=[], metavar="STAMP=FILE",
                     help="a stage stamp of the level that must hold FILE's present checksum")
    every = commands.add_parser("manifest")
    every.add_argument("levels", nargs="+")
    every.add_argument("--out", required=True)
    every.add_argument("--work", required=True)
    args = parser.parse_args()
    level(args) if args.command == "level" else manifest(args)


main()
