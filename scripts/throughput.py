#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# throughput.py
# Sustained workload throughput from the testbench
# ------------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
BENCH     = ROOT / "tb/dpu_tb.sv"
CASE      = ROOT / "tests/cases/workload.txt"
MODELS    = sorted((ROOT / "tb/models").glob("*.sv"))
PERIOD_NS = 1.000
CLOCK_MHZ = 1000.0
FLOOR     = 1.0
THREADS   = 2


def fail(message):
    print(f"throughput: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-20:]))
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def simulate(rtl, work):
    if not shutil.which("verilator"):
        fail("verilator not found")
    sources = sorted(rtl.glob("*.sv"))
    if not sources or not MODELS or not BENCH.is_file() or not CASE.is_file():
        fail(f"missing RTL in {rtl}, models in tb/models, {BENCH} or {CASE}")

    work = work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
         "--top-module", "dpu_tb", "-j", str(THREADS), "--Mdir", str(work / "obj"),
         "-o", "bench", *[str(path) for path in MODELS + sources], str(BENCH)],
        work / "verilator.log")
    log = work / "sim.log"
    run([str(work / "obj/bench"), "+test=workload", f"+period_ns={PERIOD_NS}"], log)
    return log


def case_lanes():
    match = re.search(r"^lanes (\d+)$", CASE.read_text(), re.M)
    if not match:
        fail(f"{CASE} has no lanes line")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(
        description="Measure the sustained workload throughput, or read it from a bench log.")
    parser.add_argument("--log", type=Path, help="bench log of +test=workload to read instead")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/throughput")
    args = parser.parse_args()

    log = args.log if args.log else simulate(args.rtl, args.work)
    if not log.is_file():
        fail(f"no bench log at {log}")
    text = log.read_text(errors="replace")

    # measurement lines of the workload test
    window = re.search(r"^window: results (\d+) to (\d+), (\d+) multiply-adds in (\d+) cycles$",
                       text, re.M)
    figure = re.search(r"^FIGURE mac_per_lane_cycle ([0-9.]+)$", text, re.M)
    if not window or not figure:
        fail(f"{log} has no window or FIGURE line")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        fail(f"{log} does not end in BENCH PASS")

    first, last, macs, cycles = (int(value) for value in window.groups())
    if macs <= 0 or cycles <= 0:
        fail(f"empty window in {log}")
    lanes = case_lanes()
    per_lane = macs / (lanes * cycles)
    if abs(per_lane - float(figure.group(1))) > 0.0005:
        fail(f"FIGURE {figure.group(1)} disagrees with the window ({per_lane:.4f})")

    per_cycle = macs / cycles
    print(f"log                 {log}")
    print(f"window              results {first} to {last}")
    print(f"multiply-adds       {macs}")
    print(f"cycles              {cycles}")
    print(f"mac_per_lane_cycle  {per_lane:.3f}")
    print(f"mac_per_cycle       {per_cycle:.3f}")
    print(f"gmac_per_second     {per_cycle * CLOCK_MHZ / 1000.0:.3f} at {CLOCK_MHZ:.0f} MHz")
    if per_lane < FLOOR:
        fail(f"mac_per_lane_cycle {per_lane:.3f} is below {FLOOR}")
    print(f"throughput: PASS {per_lane:.3f} multiply-adds per lane and cycle")


if __name__ == "__main__":
    main()
