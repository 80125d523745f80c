#!/usr/bin/env python3
# Stated port-arc shifts named as another release's

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: restate_release.py STATED.rst OUTPUT.rst RELEASE")
source, target, release = sys.argv[1:]
caption = re.compile(r"^(\.\. csv-table:: Port arcs more than \S+ ps from release )\S+('s)$")
lines = []
changed = 0
for line in open(source).read().splitlines():
    line, count = caption.subn(lambda match: match.group(1) + release + match.group(2), line)
    changed += count
    lines.append(line)
if changed != 1:
    sys.exit(f"restate_release: {source} has {changed} table captions, not one")
open(target, "w").write("\n".join(lines) + "\n")
print(f"restate_release: the stated shifts of {source} named as release {release}'s in {target}")
