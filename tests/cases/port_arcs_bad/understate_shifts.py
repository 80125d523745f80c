#!/usr/bin/env python3
# Stated port-arc shifts made smaller

import re
import sys

source, target, cut_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
row = re.compile(r'^(   "[^"]*", "[^"]*", ")([+-]?[0-9.]+)(".*)$')
changed = 0
lines = []
for line in open(source).read().splitlines():
    match = row.match(line)
    if match:
        shift = float(match.group(2))
        smaller = max(0.0, abs(shift) - cut_ps)
        line = f"{match.group(1)}{'-' if shift < 0 else '+'}{smaller:.1f}{match.group(3)}"
        changed += 1
    lines.append(line)
if changed == 0:
    sys.exit(f"understate_shifts: no stated shift in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"understate_shifts: {changed} stated shifts made {cut_ps:g} ps smaller in {target}")
