#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_sim.py
# Scan chain flush of the stitched netlist in shift mode
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT         = Path(__file__).resolve().parent.parent
RESULTS      = ROOT / "build/orfs/results/asap7/dpu/base"
SRAM_MODEL   = ROOT / "tb/models/fakeram_256x128.sv"

CHAINS       = 16
PATTERN      = 128
SNAPSHOTS    = 16
THREADS      = 3

VT_NAMES     = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIB_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PORTS_HIGH   = ("rst_n", "cfg_rst_n", "scan_en", "scan_mode")
PORTS_NEEDED = ("clk", "cfg_clk", "scan_in", "scan_out") + PORTS_HIGH


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ==============================================================================
# Inputs
# ==============================================================================

def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("0", "1"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in chains or position != len(chains[chain]):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append((fields[2].replace("\\", ""), fields[3] == "1"))
    for chain, cells in chains.items():
        if not cells:
            fail(f"{path}: chain {chain} is empty")
    return chains


def read_netlist(path, top):
    text = path.read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not header:
        fail(f"{path}: no module {top}")
    body = header.group(1)

    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)

    cells = {}
    empty = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\);)?", body, re.M):
        cell, instance, no_pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells.setdefault(cell, set()).add(instance.lstrip("\\"))
        if no_pins:
            empty.add(cell)
    return ports, cells, empty


# ==============================================================================
# Cell models
# ==============================================================================

ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(cells, empty, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"

    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match:
            if match.group(1) not in VT_NAMES:
                fail(f"no Liberty flavour for {cell}")
            flavours.add(VT_NAMES[match.group(1)])

    libs = []
    for flavour in sorted(flavours):
        for family in LIB_FAMILIES:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {family} {flavour} Liberty file in {lib_dir}")
            libs.append(found[-1])

    # read_liberty leaves out the clock gates, whose function is a state table.
    liberty_models = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    script += f"write_verilog -noattr {liberty_models}"
    run(["yosys", "-q", "-p", script], work / "yosys.log", work)

    defined = set(re.findall(r"^module\s+(\w+)", liberty_models.read_text(), re.M))
    sources = [liberty_models]
    extra = []
    for cell in sorted(cells):
        if cell in defined:
            continue
        if re.match(r"ICGx\w+_ASAP7_75t_[A-Z]+$", cell):
            extra.append(ICG_MODEL.format(name=cell))
        elif cell == "fakeram_256x128":
            if not SRAM_MODEL.exists():
                fail(f"missing {SRAM_MODEL}")
            sources.append(SRAM_MODEL)
        elif cell in empty:
            extra.append(f"\nmodule {cell} ();\nendmodule\n")
        else:
            fail(f"no model for cell {cell}")
    own_models = work / "own_cells.v"
    own_models.write_text("".join(extra))
    return sources + [own_models]


# ==============================================================================
# Bench
# ==============================================================================

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = {chains};
  localparam int PATTERN   = {pattern};
  localparam int CYCLES    = {cycles};
  localparam int SNAPSHOTS = {snapshots};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERT = {chains}'b{invert};

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int                checked [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];
  int                misplaced [CHAINS];
  int                failures;

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  {top} u_dut (
{connections}
  );

  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = (32'(chain) * 32'h9e3779b1) ^ (32'(cycle) * 32'h85ebca77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[3];
  endfunction

  // In cycle k the cell at a position holds the bit sent in cycle
  // k - 1 - position, inverted by the cells up to and including it.
  task automatic check_cell(int cycle, int chain, int position, logic inverted, logic value);
    if (value !== (sent[cycle - 1 - position][chain] ^ inverted)) begin
      misplaced[chain]++;
    end
  endtask

  task automatic check_cells(int cycle);
{cell_checks}
  endtask

  // Inputs change and outputs are sampled at the falling edge, so the bit
  // seen in cycle k is the one sent in cycle k - LENGTH.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      misplaced[chain] = 0;
    end
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle >= CYCLES - SNAPSHOTS) begin
        check_cells(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
        sent[cycle][chain] = scan_in[chain];
      end
      @(negedge clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d errors %0d first_error_cycle %0d misplaced %0d",
               chain, LENGTH[chain], checked[chain], errors[chain], first_error[chain],
               misplaced[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN || misplaced[chain] != 0) begin
        failures++;
      end
    end
    $display("scan_shift %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
"""


def write_bench(path, top, ports, chains):
    missing = [port for port in PORTS_NEEDED if port not in ports]
    if missing:
        fail(f"netlist {top} lacks ports {' '.join(missing)}")
    if ports["scan_in"] != ("input", CHAINS) or ports["scan_out"] != ("output", CHAINS):
        fail(f"scan_in and scan_out must be {CHAINS} bits wide")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "cfg_clk", "scan_in", "scan_out"):
            value = name
        elif name in PORTS_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    parity = []
    checks = []
    for chain in range(CHAINS):
        inverted = 0
        for position, (instance, inverting) in enumerate(chains[chain]):
            inverted ^= inverting
            pin = "QN" if inverting else "Q"
            checks.append(f"    check_cell(cycle, {chain}, {position}, 1'b{inverted}, "
                          f"u_dut.\\{instance} .{pin});")
        parity.append(inverted)
    path.write_text(BENCH.format(
        chains=CHAINS,
        pattern=PATTERN,
        snapshots=SNAPSHOTS,
        cycles=max(lengths) + PATTERN,
        lengths=", ".join(str(length) for length in lengths),
        invert="".join(str(bit) for bit in reversed(parity)),
        top=top,
        connections=",\n".join(connections),
        cell_checks="\n".join(checks)))
    return lengths


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, default=RESULTS)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--top", default="dpu")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_sim")
    args = parser.parse_args()

    netlist = args.netlist or args.results / "scan_stitched.v"
    chain_file = args.chains or args.results / "scan_chains.txt"
    for path in (netlist, chain_file):
        if not path.is_file():
            fail(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    chains = read_chains(chain_file)
    ports, cells, empty = read_netlist(netlist, args.top)
    instances = set().union(*cells.values())
    for chain, members in chains.items():
        for instance, _ in members:
            if instance not in instances:
                fail(f"chain {chain} cell {instance} is not in {netlist}")

    models = write_models(cells, empty, work)
    bench = work / "scan_shift_tb.sv"
    lengths = write_bench(bench, args.top, ports, chains)

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "-j", str(THREADS),
               "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "scan_shift",
               *[str(path) for path in models], str(netlist.resolve()), str(bench)]
    run(command, work / "verilator.log", work)
    run([str(work / "obj/scan_shift")], work / "sim.log", work)

    log = (work / "sim.log").read_text(errors="replace")
    results = re.findall(r"^chain (\d+) length (\d+) checked (\d+) errors (\d+) "
                         r"first_error_cycle (-?\d+) misplaced (\d+)$", log, re.M)
    verdict = re.search(r"^scan_shift (PASS|FAIL)$", log, re.M)
    if len(results) != CHAINS or not verdict:
        fail(f"simulation ended without a result for every chain, see {work / 'sim.log'}")

    failed = 0
    for chain, length, checked, errors, first, misplaced in results:
        good = int(errors) == 0 and int(checked) == PATTERN and int(misplaced) == 0
        failed += not good
        note = "ok" if good else "FAIL"
        if int(errors):
            note += f", first error in cycle {first}"
        print(f"chain {int(chain):2d}  cells {int(length):5d}  bits {int(checked):4d}  "
              f"errors {int(errors):4d}  misplaced {int(misplaced):4d}  {note}")
    if failed or verdict.group(1) != "PASS":
        fail(f"{failed} of {CHAINS} chains fail the flush or the order check")
    print(f"scan_shift_sim: PASS {CHAINS} chains, {sum(lengths)} cells, "
          f"{PATTERN} bits each")


if __name__ == "__main__":
    main()
