#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# latency_probe.py
# Row latency measurement on the RTL
# ------------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
BENCH   = ROOT / "tests/latency/latency_tb.sv"
MODELS  = sorted((ROOT / "tb/models").glob("*.sv"))
LIMIT    = 19
THREADS  = 3
RESTORES = 2


def fail(message):
    print(f"latency_probe: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-20:]))
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/latency")
    args = parser.parse_args()

    if not shutil.which("verilator"):
        fail("verilator not found")
    sources = sorted(args.rtl.glob("*.sv"))
    if not sources or not MODELS or not BENCH.is_file():
        fail(f"missing RTL in {args.rtl}, models in tb/models or {BENCH}")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "latency_tb", "-j", str(THREADS), "--Mdir", str(work / "obj"),
         "-o", "latency", *[str(path) for path in MODELS + sources], str(BENCH)],
        work / "verilator.log")
    run([str(work / "obj/latency")], work / "sim.log")

    log = (work / "sim.log").read_text(errors="replace")
    rows = re.findall(r"^row read at cycle (\d+), res_valid at cycle (\d+), latency (\d+), "
                      r"value ([0-9a-f]{8})$", log, re.M)
    for start, end, latency, value in rows:
        print(f"row read at cycle {start:>4}  res_valid at cycle {end:>4}  "
              f"latency {latency:>2}  value {value}")
    count = re.search(r"^rows (\d+)$", log, re.M)
    figure = re.search(r"^latency_cycles (\d+)$", log, re.M)
    if not count or not figure or not rows or int(count.group(1)) != len(rows):
        fail(f"simulation ended before the figure, see {work / 'sim.log'}")

    latency = int(figure.group(1))
    if latency != max(int(row[2]) for row in rows):
        fail("latency_cycles disagrees with the rows")
    print(f"latency_cycles {latency}")
    if latency > LIMIT:
        fail(f"latency {latency} cycles is above the limit of {LIMIT}")

    # Restores queued behind a save of the same slot
    pairs = re.findall(r"^slot (\d+): save's last read at cycle (\d+), restore queued at cycle (\d+), "
                       r"first read at cycle (\d+), spacing (\d+)$", log, re.M)
    restored = re.findall(r"^restored value ([0-9a-f]{8}), expected ([0-9a-f]{8})$", log, re.M)
    if len(pairs) != RESTORES or len(restored) != 1:
        fail(f"simulation ended before the save and restore rows, see {work / 'sim.log'}")
    for slot, saved, queued, read, spacing in pairs:
        print(f"slot {slot}  save's last read at cycle {saved:>4}  restore queued at cycle {queued:>4}  "
              f"first read at cycle {read:>4}  spacing {spacing}")
        if int(queued) >= int(saved):
            fail(f"the restore of slot {slot} was queued after the save's last read")
    spacing = min(int(pair[4]) for pair in pairs)
    print(f"restore_spacing_cycles {spacing}")
    value, expected = restored[0]
    if value != expected:
        fail(f"restored value {value}, expected {expected}, with restores {spacing} cycles after the save")
    print(f"latency_probe: PASS {latency} cycles, limit {LIMIT}; restored value {value} "
          f"with restores {spacing} cycles after the save")


if __name__ == "__main__":
    main()
