# Powassan-DPU dot-product engine

`dpu` is the dot-product engine of one compute tile, hardened as one flat ASAP7
macro at 900 MHz. Four FP32 multiplier lanes stream 32-element rows from four
256x128 operand SRAMs against a vector held in a flop register file. The exact
products are summed in an unnormalized adder tree and accumulated in an 82-bit
base-16 pseudo-fixed-point accumulator with 16 guard bits. A normalizer rounds
each dot product to FP32 and flags cancellation, and an exponent-based
estimator reports an error bound. Two 256x128 partial-sum SRAMs hold up to 512
interleaved dot products. The specification is [doc/spec.rst](doc/spec.rst),
the ports, operations, registers and ordering rules are in
[doc/interface.rst](doc/interface.rst), and the review record is in
[doc/design_review.rst](doc/design_review.rst).

![dpu after placement](doc/img/dpu_placed.png)

The picture shows run R02 after detailed placement: the six SRAMs on the north
edge, the M5/M6 grid and the standard-cell rows below.

**Status: not signed off.** RTL freeze is declared (commit `17a49e8`), and the outline is fixed. The
frozen design passes the clock tree and global routing with setup met at SS,
but detailed routing has not finished, so no routed database, GDS or full
`signoff run` exists yet (section "Open items").

## Targets and results

The RTL is frozen at commit `6711c69` (unchanged since). Figures of R01 to R04
come from that RTL, and R05 used the flow of commit `01b7cdb`, whose outline the
frozen configuration reproduces. Placement and global-route figures rest on
estimated wires, and the SRAM figures on its abstract, typical-only model, so
they are estimates.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.111 ns at SS, 5% OCV, 30 ps | WNS +0.96 ps, TNS 0 at global route | R05 |
| hold | none at FF, 8 ps | worst +6.9 ps after the tree; 5,199 hold buffers | R05 |
| setup and hold after routing | no violation | open: not routed | R05 |
| throughput | 1.0 multiply-add per lane per cycle | 1.000 | R04, bench `test=workload` |
| latency, last operand read to result | at most 19 cycles | 14 cycles | `make latency` |
| results against the model | bit-exact | 11 of 11 bench runs pass | R04 |
| line and branch coverage | 90% | 99.6% and 99.6% | R04 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R04 |
| cells | estimate 52,000 placed | 46,478 synthesized, 53,705 at global route | R01, R05 |
| starting utilization | 50% | 49.5% (frozen outline) | spec section 10 |
| outline, aspect ratio | 1.6:1 | core 216.270 by 135.000 um (1.602), die 218.323 by 137.202 um | spec section 10 |
| SLVT share | at most 25% | 4.6% after placement | R02 |
| register-file read, address flop to operand flop | one cycle | +418 to +466 ps setup, +79 ps hold or more (placement) | R02 |
| scan | 16 chains, every flop | 8,459 flops on 16 chains, all flushed | R05, `make scan-sim` |
| four-state reset | no unknown control output | none unknown | `make reset-x` |
| static IR drop | at most 2% per rail (estimate) | open: not analysed | |
| DRC, LVS, antennas | clean | open: not routed | |

## Open items

Each item below also stands in `signoff/pending`.

- Detailed routing. The first pass leaves 13,000 to 15,000 violations, most
  of them M2 end-of-line keep-outs at cell pins, and derating M2 and M3 in
  global routing did not reduce them. The route converges, though: the next
  passes left 2,179 and then 1,608 (R05), and they take over an hour on 14
  threads. The next
  run pads cells by one site in detailed placement.
- No GDS, hand-off views, full sign-off run, IR analysis or register-file
  port report on a routed database.
- `runs/signoff.csv` does not exist until the first full sign-off run.

## Using the repository

The tools are the ones installed on the machine: OpenROAD-flow-scripts with
the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and the `signoff` command, which is the project's sign-off and is needed to
run it. `build/` holds every generated file and is never committed.

| command | does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls (24 minutes on a clean clone with an empty HOME at commit `17a49e8`, all passing): model tests, case check, bench, coverage and mutants, four-state reset, latency, the flow through global placement with the floorplan and SLVT checks, scan shift, and `signoff --early` |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `final`, `gds` | the flow stages; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | rebuilds everything to GDS, runs `signoff run signoff/dpu.toml` and the own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases/ from the reference model |

The own checks that `signoff` does not make are `scripts/check_floorplan.tcl`,
`scripts/vt_share.tcl`, `scripts/report_regfile_slack.tcl`,
`scripts/scan_shift_sim.py`, `scripts/reset_x_check.py` and
`scripts/latency_probe.py`. Each fails when a tool, file or report it needs is
missing.

The four-state reset check runs Icarus on a netlist that Yosys flattens from
the RTL with read_slang, because Icarus 13 cannot elaborate two constructs of
the RTL (a genvar in an instance port expression and a member select on an
array of structures).

## Layout

| path | contents |
|---|---|
| rtl/ | one module per file; `dpu` is the top |
| tb/ | the self-checking testbench and simulation models of the kit cells |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, model tests, latency and reset benches |
| constraints/ | `dpu_func.sdc` and `dpu_shift.sdc` |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | own checks and reports |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review record |
| runs/ | run table and run records |
