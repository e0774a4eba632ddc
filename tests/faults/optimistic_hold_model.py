#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# optimistic_hold_model.py
# Lowers the hold arcs of a Liberty view
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
shift = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
lines = path.read_text().splitlines()
kind = ""
changed = 0
for index, line in enumerate(lines):
    found = re.match(r"\s*timing_type : (\w+);", line)
    if found:
        kind = found.group(1)
    found = re.match(r'(\s*values\(")([-\d.]+)("\);)', line)
    if found and kind == "hold_rising":
        lines[index] = f"{found.group(1)}{float(found.group(2)) - shift:.5f}{found.group(3)}"
        changed += 1
if not changed:
    sys.exit(f"{path}: no hold arc")
path.write_text("\n".join(lines) + "\n")
print(f"{path}: {changed} hold constraints lowered by {shift:g} ps")
