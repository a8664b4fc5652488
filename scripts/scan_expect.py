#!/usr/bin/env python3
"""Expected length and inversions of every scan port, from the chain reports."""
import re
import sys

PARTITIONS = 6
PARTITION_CHAINS = 8


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) flops (\d+) inversions (\d+)", line)
            if match:
                chains[int(match[1])] = (int(match[2]), int(match[3]))
    if not chains:
        sys.exit(f"scan_expect: no chains in {path}")
    return chains


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_expect.py OUTPUT LEVEL_REPORT [PARTITION_REPORT]")
    ports = read_chains(sys.argv[2])

    # Partition chain c of partition p leaves the top on port 4 + 8p + c.
    if len(sys.argv) == 4:
        partition = read_chains(sys.argv[3])
        first = len(ports)
        for index in range(PARTITIONS):
            for chain in range(PARTITION_CHAINS):
                ports[first + PARTITION_CHAINS * index + chain] = partition[chain]

    with open(sys.argv[1], "w") as out:
        for port in sorted(ports):
            flops, inversions = ports[port]
            out.write(f"{port} {flops} {inversions % 2}\n")


main()
