#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_by_macro.py
# Static drop at each SRAM and worst in the core
# ------------------------------------------------------------------------------

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("ir", type=Path, help="the sign-off run's ir folder")
parser.add_argument("--volts", type=float, default=0.7)
args = parser.parse_args()

print(f"{'instance':<40} {'VDD mV':>7} {'VDD %':>6} {'VSS mV':>7} {'VSS %':>6}")
rows = {}
worst = {}
for net in ("VDD", "VSS"):
    path = args.ir / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_by_macro.py: {path} does not exist")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
            sys.exit(f"ir_by_macro.py: {path}: unexpected header {reader.fieldnames}")
        for row in reader:
            volts = float(row["Voltage"])
            drop = args.volts - volts if net == "VDD" else volts
            name = row["Instance"]
            if name.endswith(".u_macro"):
                rows.setdefault(name, {})[net] = max(drop, rows.get(name, {}).get(net, 0.0))
            if drop > worst.get(net, (-1.0, ""))[0]:
                worst[net] = (drop, name)

if len(rows) != 6 or any(len(nets) != 2 for nets in rows.values()):
    sys.exit(f"ir_by_macro.py: expected six SRAMs on both supplies, found {len(rows)}")

for name in sorted(rows, key=lambda text: text.split(".")[-2]):
    vdd, vss = rows[name]["VDD"], rows[name]["VSS"]
    print(f"{name:<40} {vdd * 1e3:>7.2f} {vdd / args.volts * 100:>6.2f} "
          f"{vss * 1e3:>7.2f} {vss / args.volts * 100:>6.2f}")
for net in ("VDD", "VSS"):
    drop, name = worst[net]
    print(f"worst {net}: {drop * 1e3:.2f} mV ({drop / args.volts * 100:.2f}%) at {name}")
