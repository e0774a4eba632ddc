#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_x_check.py
# Four-state simulation of the control outputs after reset
# ------------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
BENCH  = ROOT / "tests/reset_x/reset_x_tb.sv"
MODELS = sorted((ROOT / "tb/models").glob("*.sv"))


def fail(message):
    print(f"reset_x_check: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/reset_x")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    sources = sorted(args.rtl.glob("*.sv"))
    if not sources or not MODELS or not BENCH.is_file():
        fail(f"missing RTL in {args.rtl}, models in tb/models or {BENCH}")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Icarus cannot elaborate parts of the RTL (genvars in port expressions,
    # members of unpacked struct arrays), so Yosys elaborates it with the same
    # front end as synthesis, and the kit cells keep their own models.
    kit_cells = []
    for model in MODELS:
        kit_cells += re.findall(r"^module\s+(\w+)", model.read_text(), re.M)
    netlist = work / "dpu_elaborated.v"
    script = "read_slang --top dpu "
    script += "".join(f"--blackboxed-module {cell} " for cell in kit_cells)
    script += " ".join(str(path) for path in MODELS + sources)
    script += f"; hierarchy -top dpu; proc; opt_clean; write_verilog -noattr {netlist}"
    run(["yosys", "-q", "-p", script], work / "yosys.log")

    simulation = work / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "reset_x_tb",
         *[str(path) for path in MODELS], str(netlist), str(BENCH)], work / "iverilog.log")
    run(["vvp", "-n", str(simulation)], work / "sim.log")

    log = (work / "sim.log").read_text(errors="replace")
    for line in re.findall(r"^unknown in cycle .*$", log, re.M)[:10]:
        print(line)
    result = re.search(r"^reset_x checks (\d+) unknown (\d+)$", log, re.M)
    if not result:
        fail(f"simulation ended before the check, see {work / 'sim.log'}")
    checks, unknown = int(result.group(1)), int(result.group(2))
    if checks == 0 or unknown:
        fail(f"{unknown} of {checks} cycles with an unknown control output")
    print(f"reset_x_check: PASS ld_ready, op_ready, res_valid, cfg_ack and scan_out "
          f"known in {checks} cycles after reset")


if __name__ == "__main__":
    main()
