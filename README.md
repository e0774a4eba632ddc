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
[doc/interface.rst](doc/interface.rst), the chip team's notes are in
[doc/integration.rst](doc/integration.rst), and the review record is in
[doc/design_review.rst](doc/design_review.rst).

![dpu after routing](doc/img/dpu_routed.png)

The picture is the routed GDS of the run of record, R08, routing metals
only (M2 blue, M3 green, M4 red, M5 ochre, M6 violet, M7 teal): the six
SRAMs on the north edge with M6 buses over them, and the logic below and
between them. The placement by unit is in the specification, section 7.1.

**Status: not signed off.** The run of record, R08, rebuilt the design from
a clean clone to GDS and the hand-off views with `make signoff`, ECO
included. Its `signoff run` gave SIGNOFF FAIL: 28 checks passed, hold and
the static drop among them, and one failed, the slew limit at 71 pins, which
was not yet in `signoff/pending` when the run started. The row now stands
there with its figure and cause, and `signoff run --only electrical` now
reports the check as open. Every own check passed. RTL freeze is declared (commit `17a49e8`)
and the outline is fixed.

## Targets and results

The figures below come from the run of record, R08: `make signoff
SIGNOFF_ARGS=--record` from a clean clone at commit `3d99925`
(the R08 run record), and the sign-off record `runs/signoff.csv`
that it wrote. The RTL is frozen at commit `6711c69` (unchanged since).
Figures that rest on the SRAM's abstract, typical-only model (paths through
the SRAMs, power, IR drop) are estimates.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.111 ns at SS, 5% OCV, 30 ps | setup met, worst +34.5 ps at SS (+180 ps TT, +258 ps FF), extracted | R08 sign-off |
| hold | none at FF, 8 ps | met, worst +5.8 ps at FF (+29.5 ps SS, +18.4 ps TT), both modes | R08 sign-off |
| slew | at most 0.32 ns | **open**: 71 pins over at SS, worst 0.371 ns (52 at FF, 46 at TT) | R08 sign-off |
| accumulate loop | one cycle | setup +349.5 ps at SS, extracted, on the loop registers back to themselves; from the exponent look-ahead into the loop +91.8 ps | R08, `make worst-paths` |
| register-file read, address flop through the bypass to the operand flop | one cycle | setup +252.0 ps or more at SS, hold +78.2 ps or more at FF, extracted | R08, `make regfile-slack` |
| throughput | 1.0 multiply-add per lane per cycle | 1.000 on the RTL and the final netlist | R08 sign-off, bench and gate-level `test=workload` |
| latency, last operand read to result | at most 19 cycles | 14 cycles | R08, `make latency` |
| results against the model | bit-exact | bench 15 of 15 items, gate-level simulation of the synthesized and final netlists 22 of 22 | R08 sign-off |
| final netlist against RTL and synthesis | equal | equiv passes; rtl passes, 98 of 26,412 points on 20,000 random cycles | R08 sign-off |
| line and branch coverage | 90% | 99.6% and 99.6% | R08 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R08 sign-off |
| cells | estimate 52,000 placed | 46,472 synthesized, 55,992 placed and routed | R08 sign-off |
| starting utilization | 50% | 49.5% (frozen outline); 56.1% routed | spec section 10, R08 |
| outline, aspect ratio | 1.6:1, die at most 29,955 um2 | core 216.270 by 135.000 um (1.602), die 218.323 by 137.202 um (29,954 um2) | spec section 10, R08 sign-off goals |
| SLVT share | at most 25% | 4.4% on the final database | R08, `make vt-share-final` |
| scan | 16 chains, every flop | 8,459 flops on 16 chains, all flushed on the final netlist | R08, `make scan-sim-final` |
| four-state reset | no unknown control output | none unknown | R08, `make reset-x` |
| static IR drop | at most 2% per rail (estimate) | VDD 1.35%, VSS 1.59%; 1.18 to 1.20% and 1.58% at the SRAMs | R08 sign-off, `make ir-by-macro` |
| DRC, LVS, antennas | clean | DRC: 0 (on 62 of 308 windows; 23,709 markers of rules that stock blocks break too are not judged); LVS: metal and vias traced to every pin, no device deck in the kit; antennas: no rule in the kit | R08 sign-off |
| power | (reported) | 55.5 mW at the workload, 39.3 mW of it the SRAMs (estimate) | R08 sign-off |

## Register-file ports

The worst slack of each register-file port on the extracted final database
of R08 (`make regfile-slack`) is given below, in ps.

| port | setup SS | setup FF | hold SS | hold FF |
|---|---|---|---|---|
| read lane 0 | +274.9 | +606.2 | +224.6 | +112.9 |
| read lane 1 | +252.0 | +592.6 | +206.8 | +116.0 |
| read lane 2 | +297.8 | +588.0 | +156.9 | +95.0 |
| read lane 3 | +302.7 | +641.9 | +146.6 | +78.2 |
| vector write (128 bit, load port) | +292.5 | +603.3 | +67.5 | +29.0 |
| write-back (32 bit) | +287.5 | +638.0 | +45.4 | +15.8 |

The read ports start at the address flops, the write ports at the load
unit's copy registers and the result queue's write-back registers, and
all end on the entries or, through the bypass, on the lane operand flops.

## Sustained throughput

The workload of the specification, section 12, is a 32 by 128 matrix
resident in the four operand banks against four 128-element vectors, with
a window of two vectors (8,192 multiply-adds) between results 32 and 96.

| workload | figure | run |
|---|---|---|
| RTL, bench `test=workload` | 1.000 multiply-adds per lane and cycle, 4.0 per cycle, 3.6 x 10^9 per second at 900 MHz | R08, `make throughput` |
| final netlist, gate level from four initial states | 1.000 per lane and cycle, 2,048 cycles in the window | R08 sign-off |
| power at TT at that activity | 55.5 mW, 39.3 mW of it the SRAMs (estimate, averaged over the whole run) | R08 sign-off |

## Open items

- Slew (`dpu:electrical:slew/*` in `signoff/pending`): 71 pins exceed
  0.32 ns at SS, worst 0.371 ns. 64 of them are inputs on one net, which an
  `INVx8_ASAP7_75t_L` drives to 109 loads in the result queue's write-back
  buffer, and the rest lie on scan port nets with a long wire between the
  south-edge pin and the port buffer. The flow repairs slew on estimated
  wires with no margin, and R06 already stood at 0.3195 ns. The next run
  sets a slew margin for the flow's repair and adds slew repair to the ECO.
- The ECO works in the chain but reroutes every net: its first pass rips
  up the whole design, so four hold buffers cost 78 minutes of routing and
  moved the worst FF hold from +6.3 to +5.8 ps, under the 10 ps that it aims
  at for flat timing at the chip. An ECO that holds the other nets' wires
  has not been tried (the R08 run record).
- The run of record was made in steps on one clean clone: stages to detailed
  placement at `1e5c058`, the clock tree and route at `634a262`, the ECO and
  later stages at `b065231`, and sign-off at `3d99925`. Each update changed
  no input of a stage already made, so the content stamps kept them.
- The Liberty models leave more hold margin at the ports than sign-off
  finds (the integration notes, section 4), so the chip takes port hold from
  sign-off.
- `make ci` now runs its two halves side by side. Its time on a clean
  clone has not been measured since; the last measurement was 31 minutes.
- Cell padding was judged at global route and not detail-routed
  (the R08 run record, section 5).

## Hand-off views

`make views` builds the views below from the final database. They are
built, never committed. `scripts/view_report.py` (`make view-report`)
holds them to the outline, the reserved M7 tracks, the pin edges and the
port budgets.

| view | path |
|---|---|
| GDS | `build/views/dpu.gds` |
| final netlist (with the physical-only cells) | `build/views/dpu.v` |
| LEF abstract | `build/views/dpu.lef` |
| Liberty timing model, SS and FF | `build/views/dpu_slow.lib`, `build/views/dpu_fast.lib` |
| parasitics | `build/views/dpu.spef` |
| constraints, functional and shift | `build/views/dpu_func.sdc`, `build/views/dpu_shift.sdc` |

Release 1.0 is commit `103f281`, tagged `v1.0`. It is not signed off: the slew miss under "Open items" stands open, and `signoff run signoff/dpu.toml --release` was therefore not run.

## Using the repository

The tools are the ones installed on the machine: OpenROAD-flow-scripts with
the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and the `signoff` command, which is the project's sign-off and is needed to
run it. `build/` holds every generated file and is never committed.

| command | does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model tests, case check, bench, coverage and mutants, four-state reset and latency on one side, the flow through global placement with the floorplan and SLVT checks, scan shift and `signoff --early` on the other, run side by side with `make -j 2` |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views above |
| `make signoff` | rebuilds everything to GDS and the views (about five and a half hours in R08, three and a half of them detailed routing on 14 threads), runs `signoff run signoff/dpu.toml`, every own check and the reports, and fails if any of them fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make regfile-slack`, `vt-share-final`, `scan-sim-final`, `view-report` | own checks on the final database, netlist and views |
| `make worst-paths`, `placement-picture`, `hold-shift`, `ir-by-macro`, `throughput` | reports under `build/reports/` |
| `python3 model/gen_cases.py` | regenerates tests/cases/ from the reference model |

The own checks that `signoff` does not make are `scripts/check_floorplan.tcl`,
`scripts/vt_share.tcl`, `scripts/report_regfile_slack.tcl`,
`scripts/scan_shift_sim.py`, `scripts/reset_x_check.py`,
`scripts/latency_probe.py` and `scripts/view_report.py`. Each fails when a
tool, file or report it needs is missing, and each is seen to fail on a
planted fault (`[[fault]]` in `signoff/dpu.toml`, and the R08 record of those faults).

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
| tests/ | generated cases, model tests, latency and reset benches, planted faults |
| constraints/ | `dpu_func.sdc` and `dpu_shift.sdc` |
| flow/ | ORFS configuration, margins and hook scripts |
| scripts/ | own checks and reports |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, review record |
| runs/ | run table and run records |
