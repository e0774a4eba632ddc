#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_clock_arrival.py
# Sign-off figures with the mean clk arrival moved
# ------------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", help="sign-off report.json, rewritten in place")
parser.add_argument("--corner", default="FF")
parser.add_argument("--ps", type=float, default=20.0)
args = parser.parse_args()

path = Path(args.report)
report = json.loads(path.read_text())
name = f"clock_arrival_clk_func_{args.corner}_ns"
if name not in report.get("figures", {}):
    sys.exit(f"shift_clock_arrival.py: no figure {name} in {path}")
before = report["figures"][name]
report["figures"][name] = before + args.ps / 1000
path.write_text(json.dumps(report, indent=1) + "\n")
print(f"shift_clock_arrival.py: {name} moved from {before:.6f} to {report['figures'][name]:.6f} ns in {path}")
