#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_scan_link.py
# Netlist with one scan input on the wrong net
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    # cell at the chosen position of the chain
    instance = None
    for line in args.chains.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[:2] == [str(args.chain), str(args.position)]:
            instance = fields[2].replace("\\", "")
    if instance is None:
        sys.exit(f"break_scan_link: no cell at chain {args.chain} position {args.position}")

    # The scan input takes the cell's own functional input, as a stitch that
    # mixes up SI and D would leave it.
    text = args.netlist.read_text()
    cell = re.search(r"\\" + re.escape(instance) + r"\s+\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"break_scan_link: {instance} is not in {args.netlist}")
    pins = cell.group(1)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    scan = re.search(r"\.SI\(([^()]*)\)", pins)
    if not data or not scan:
        sys.exit(f"break_scan_link: {instance} has no D or SI connection")
    broken = pins[:scan.start(1)] + data.group(1) + pins[scan.end(1):]
    text = text[:cell.start(1)] + broken + text[cell.end(1):]

    args.netlist.write_text(text)
    print(f"break_scan_link: {instance} SI moved from {scan.group(1).strip()} "
          f"to {data.group(1).strip()}")


if __name__ == "__main__":
    main()
