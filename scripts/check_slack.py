#!/usr/bin/env python3
"""Fails on a layout stage's negative slack, router violations or unrouted
nets unless signoff/pending lists them."""
import re
import sys

log_path, level, pending_path = sys.argv[1], sys.argv[2], sys.argv[3]
stage = sys.argv[4] if len(sys.argv) > 4 else "detail"

# KEYS AND LINES
# Each figure of the stage's log, the key that lists it as pending, and
# whether it fails below zero or above it.
NUMBER = r"(-?[0-9.]+)"
if stage == "detail":
    figures = [
        (f"placed_slack_{level}", rf"^detail: wns {NUMBER} ps, tns {NUMBER} ps", "slack"),
    ]
else:
    figures = [
        (f"routed_setup_{level}", rf"^{stage}: wns {NUMBER} ps, tns {NUMBER} ps", "slack"),
        (f"routed_hold_{level}", rf"^{stage}: hold wns {NUMBER} ps, tns {NUMBER} ps", "slack"),
        (f"router_drc_{level}", rf"^{stage}: drc violations {NUMBER}$", "count"),
        (f"unrouted_{level}", rf"^{stage}: unrouted nets {NUMBER}$", "count"),
    ]

listed = set()
for line in open(pending_path):
    words = line.split()
    if words:
        listed.add(words[0])

lines = open(log_path).read().splitlines()
failed = False
for key, pattern, kind in figures:
    found = None
    for line in lines:
        match = re.match(pattern, line)
        if match:
            found = [float(value) for value in match.groups()]
    if found is None:
        print(f"FAIL  {key}: no line for it in {log_path}")
        failed = True
        continue
    if kind == "slack":
        text = f"WNS {found[0]:.1f} ps, TNS {found[1]:.0f} ps"
        bad = found[0] < 0.0
    else:
        text = f"{found[0]:.0f}"
        bad = found[0] > 0
    if not bad:
        print(f"PASS  {key}: {text}")
    elif key in listed:
        print(f"OPEN  {key}: {text}, listed in {pending_path}")
    else:
        print(f"FAIL  {key}: {text}, not listed in {pending_path}")
        failed = True

sys.exit(1 if failed else 0)
