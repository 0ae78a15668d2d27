#!/usr/bin/env python3
# ============================================================================
# synth_cells.py
# Cell counts of a synthesized netlist
# ============================================================================
import re
import sys
from collections import Counter

netlist = open(sys.argv[1]).read()
cells = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL)|fake\w+|bsr_part)\s+\S+\s*\(", netlist, re.M))

standard = {name: count for name, count in cells.items() if "_ASAP7_75t_" in name}
total = sum(standard.values())
by_vt = Counter()
for name, count in standard.items():
    by_vt[name.rsplit("_", 1)[1]] += count
flops = sum(count for name, count in standard.items() if re.match(r"(DFF|SDF)", name))
gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
ties = sum(count for name, count in standard.items() if name.startswith("TIE"))

print(f"{'standard cells':<24}{total:>8}")
for vt in ("L", "R", "SL"):
    share = 100.0 * by_vt[vt] / total if total else 0.0
    print(f"{'  ' + vt + 'VT':<24}{by_vt[vt]:>8}{share:>8.1f} %")
print(f"{'flip-flops':<24}{flops:>8}")
print(f"{'clock gates':<24}{gates:>8}")
print(f"{'tie cells':<24}{ties:>8}")
for name, count in sorted(cells.items()):
    if "_ASAP7_75t_" not in name:
        print(f"{name:<24}{count:>8}")
