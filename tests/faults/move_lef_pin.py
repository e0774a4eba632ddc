#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# move_lef_pin.py
# Abstract with one signal pin moved along its edge
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract, rewritten in place")
parser.add_argument("--pin", default="clk")
parser.add_argument("--distance", type=float, default=0.192, help="um along the edge")
args = parser.parse_args()

path = Path(args.lef)
lines = path.read_text().splitlines(keepends=True)
rect = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", re.S)

in_pin = False
for index, line in enumerate(lines):
    words = line.split()
    if words == ["PIN", args.pin]:
        in_pin = True
    elif in_pin and words == ["END", args.pin]:
        break
    elif in_pin and (found := rect.match(line)):
        x0, y0, x1, y1 = (float(word) for word in found.groups()[1:5])

        # The narrow side of an edge pin lies along the edge
        if x1 - x0 < y1 - y0:
            x0, x1 = x0 + args.distance, x1 + args.distance
        else:
            y0, y1 = y0 + args.distance, y1 + args.distance
        numbers = " ".join(format(value, ".11g") for value in (x0, y0, x1, y1))
        lines[index] = f"{found.group(1)}{numbers}{found.group(6)}"
        path.write_text("".join(lines))
        print(f"move_lef_pin.py: {args.pin} moved {args.distance:g} um along its edge in {path}: {numbers}")
        sys.exit(0)
sys.exit(f"move_lef_pin.py: no RECT of PIN {args.pin} in {path}")
