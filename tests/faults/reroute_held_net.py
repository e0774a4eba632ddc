#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reroute_held_net.py
# ECO wire digests with one unchanged net rerouted
# ------------------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("digests", help="wire digests of the ECO's result, rewritten in place")
parser.add_argument("--changed", required=True, help="nets that the ECO routed again")
args = parser.parse_args()

with open(args.changed) as handle:
    changed = {line.strip() for line in handle if line.strip()}
with open(args.digests) as handle:
    lines = handle.readlines()

for index, line in enumerate(lines):
    name, count, digest = line.split()
    if name in changed or count == "0":
        continue
    lines[index] = f"{name} {count} {'0' * len(digest)}\n"
    print(f"reroute_held_net.py: wires of {name} altered")
    break
else:
    sys.exit("reroute_held_net.py: no routed net outside the ECO's list")

with open(args.digests, "w") as handle:
    handle.writelines(lines)
