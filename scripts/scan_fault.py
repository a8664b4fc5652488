#!/usr/bin/env python3
"""Writes a copy of a placed netlist with one scan chain broken."""
import re
import sys


def chain_flops(path, wanted):
    flops = []
    chain = None
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) ", line)
            if match:
                chain = int(match[1])
            elif chain == wanted and line.strip():
                flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    if len(flops) < 4:
        sys.exit(f"scan_fault: chain {wanted} not found in {path}")
    return flops


def scan_input(text, flop):
    # The instance is written as an escaped name followed by its pin list.
    pattern = re.compile(r"\\" + re.escape(flop) + r" +\([^;]*?\.SI\(([^)]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_fault: flop {flop} not found in the netlist")
    return match.start(1), match.end(1), match[1]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_fault.py NETLIST REPORT CHAIN swap|open OUTPUT")
    netlist, report, chain, mode, output = sys.argv[1:]
    flops = chain_flops(report, int(chain))
    with open(netlist) as source:
        text = source.read()

    # Two flops that trade scan inputs cut the chain short and close a loop.
    if mode == "swap":
        first = scan_input(text, flops[len(flops) // 4])
        second = scan_input(text, flops[3 * len(flops) // 4])
        edits = [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
        print(f"scan_fault: chain {chain}, scan inputs of flops {len(flops) // 4} and {3 * len(flops) // 4} swapped")
    elif mode == "open":
        middle = scan_input(text, flops[len(flops) // 2])
        edits = [(middle[0], middle[1], "")]
        print(f"scan_fault: chain {chain}, scan input of flop {len(flops) // 2} left open")
    else:
        sys.exit(f"scan_fault: unknown fault {mode}")

    # Apply from the end of the text so that earlier offsets stay valid.
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(output, "w") as out:
        out.write(text)


main()
