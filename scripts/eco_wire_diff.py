#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_wire_diff.py
# Nets whose wires the ECO changed, against its own list
# ------------------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="wire digests of the routed database")
parser.add_argument("--after", required=True, help="wire digests of the ECO's result")
parser.add_argument("--changed", required=True, help="nets that the ECO routed again")
parser.add_argument("--neighbours", help="of those, nets whose pins did not change, routed again by the spacing repair")
args = parser.parse_args()


def digests(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                sys.exit(f"eco_wire_diff.py: FAIL {path} line {number} does not parse: {line.strip()}")
            table[fields[0]] = (int(fields[1]), fields[2])
    if not table:
        sys.exit(f"eco_wire_diff.py: FAIL {path} holds no nets")
    return table


before = digests(args.before)
after = digests(args.after)
with open(args.changed) as handle:
    changed = {line.strip() for line in handle if line.strip()}

# A net that only one database holds counts as changed
differ = {name for name in before.keys() | after.keys() if before.get(name) != after.get(name)}
unlisted = sorted(differ - changed)
unchanged = sorted(changed - differ)

print(f"eco_wire_diff.py: {len(before)} signal nets before, {len(after)} after")
neighbours = set()
if args.neighbours:
    with open(args.neighbours) as handle:
        neighbours = {line.strip() for line in handle if line.strip()}
    if neighbours - changed:
        sys.exit(f"eco_wire_diff.py: FAIL {args.neighbours} lists nets that {args.changed} does not")
print(f"eco_wire_diff.py: {len(differ)} nets have other wires, {len(changed)} nets were changed by the ECO "
      f"({len(changed) - len(neighbours)} whose pins changed, {len(neighbours)} neighbours routed again for spacing)")
for name in sorted(neighbours):
    print(f"  routed again for spacing, pins unchanged: {name}")
for name in unlisted[:20]:
    print(f"  wires differ, not changed by the ECO: {name}")
# A net that the ECO routed again can come out with the same wires
for name in unchanged[:20]:
    print(f"  routed again by the ECO to the same wires: {name}")

if unlisted:
    print(f"eco_wire_diff.py: FAIL {len(unlisted)} nets differ that the ECO did not change")
    sys.exit(1)
print(f"eco_wire_diff.py: pass, every net with other wires was changed by the ECO "
      f"({len(unchanged)} changed nets routed to the same wires)")
