#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_shift.py
# Hold slack moved by routing, by path class
# ------------------------------------------------------------------------------

import argparse
import csv
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("estimated", help="hold_shift.tcl CSV on global-route estimates")
parser.add_argument("extracted", help="hold_shift.tcl CSV on extracted wires")
parser.add_argument("--near-ps", type=float, default=50.0,
                    help="endpoints whose estimated slack is below this are counted")
args = parser.parse_args()

PIN_KINDS = {"SI": "scan in", "SE": "scan enable", "RESETN": "reset", "SETN": "reset"}


def read(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["endpoint", "class", "startpoint", "scene", "slack_ps"]:
                sys.exit(f"hold_shift.py: {path}: unexpected header {reader.fieldnames}")
            for row in reader:
                rows[(row["endpoint"], row["scene"])] = (row["class"], float(row["slack_ps"]))
    except OSError as error:
        sys.exit(f"hold_shift.py: {error}")
    if len(rows) < 10000:
        sys.exit(f"hold_shift.py: {path}: only {len(rows)} rows")
    return rows


estimated = read(args.estimated)
extracted = read(args.extracted)
missing = set(estimated) ^ set(extracted)
if len(missing) > 0.01 * len(estimated):
    sys.exit(f"hold_shift.py: {len(missing)} endpoints are in one file only")

# Shift by class and corner
groups = {}
for key in set(estimated) & set(extracted):
    endpoint, scene = key
    path_class, slack_extracted = extracted[key]
    pin = endpoint.rsplit("/", 1)[-1]
    if pin in PIN_KINDS:
        path_class += f" ({PIN_KINDS[pin]})"
    slack_estimated = estimated[key][1]
    if slack_estimated >= args.near_ps:
        continue
    groups.setdefault((path_class, scene), []).append(
        (slack_extracted - slack_estimated, slack_estimated, slack_extracted, endpoint))

if not groups:
    sys.exit("hold_shift.py: no endpoint below the chosen estimated slack")

print(f"Endpoints with estimated hold slack under {args.near_ps:.0f} ps; "
      "shift = extracted minus estimated, ps")
print(f"{'class':<20} {'scene':<5} {'count':>6} {'worst':>7} {'p1':>7} {'p5':>7} "
      f"{'median':>7} {'min extracted':>14}")
for (path_class, scene) in sorted(groups):
    items = groups[(path_class, scene)]
    shifts = np.array([item[0] for item in items])
    worst_extracted = min(item[2] for item in items)
    print(f"{path_class:<20} {scene:<5} {len(items):>6} {shifts.min():>7.1f} "
          f"{np.percentile(shifts, 1):>7.1f} {np.percentile(shifts, 5):>7.1f} "
          f"{np.median(shifts):>7.1f} {worst_extracted:>14.1f}")

print()
print("Ten largest losses")
losses = sorted((item + (path_class, scene)) for (path_class, scene), items in groups.items()
                for item in items)[:10]
for shift, before, after, endpoint, path_class, scene in losses:
    print(f"{shift:>7.1f}  {before:>7.1f} -> {after:>7.1f}  {scene:<4} {path_class:<16} {endpoint}")
