import re
import sys
from collections import Counter

netlist, limit = sys.argv[1], float(sys.argv[2])
flavours = Counter()
# Fill, decap and tap cells have no logic and are not counted.
for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s", open(netlist).read(), re.M):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    flavours[master.rsplit("_", 1)[1]] += 1

total = sum(flavours.values())
if total == 0:
    print(f"vt: no standard cells in {netlist}")
    sys.exit(1)
names = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
shares = {names[key]: 100.0 * count / total for key, count in flavours.items()}
summary = ", ".join(f"{name} {share:.1f}%" for name, share in sorted(shares.items()))
slvt = shares.get("SLVT", 0.0)
verdict = "PASS" if slvt <= limit else "FAIL"
print(f"{verdict}  SLVT {slvt:.1f}% of {total} cells, limit {limit:.0f}% ({summary})")
sys.exit(0 if slvt <= limit else 1)
