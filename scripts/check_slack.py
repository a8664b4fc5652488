#!/usr/bin/env python3
"""Fails on negative setup slack of a layout stage unless signoff/pending lists it."""
import re
import sys

log_path, level, pending_path = sys.argv[1], sys.argv[2], sys.argv[3]
key = f"placed_slack_{level}"

found = None
for line in open(log_path):
    match = re.match(r"detail: wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps", line)
    if match:
        found = (float(match.group(1)), float(match.group(2)))
if found is None:
    print(f"FAIL  {key}: no slack line in {log_path}")
    sys.exit(1)

listed = False
for line in open(pending_path):
    words = line.split()
    if words and words[0] == key:
        listed = True

wns, tns = found
if wns >= 0.0:
    print(f"PASS  {key}: WNS {wns:.1f} ps, TNS {tns:.0f} ps")
    sys.exit(0)
if listed:
    print(f"OPEN  {key}: WNS {wns:.1f} ps, TNS {tns:.0f} ps, listed in {pending_path}")
    sys.exit(0)
print(f"FAIL  {key}: WNS {wns:.1f} ps, TNS {tns:.0f} ps, not listed in {pending_path}")
sys.exit(1)
