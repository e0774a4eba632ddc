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

The picture is the routed GDS of the run of record, R09, routing metals
only (M2 blue, M3 green, M4 red, M5 ochre, M6 violet, M7 teal): the six
SRAMs on the north edge with M6 buses over them, and the logic below and
between them. The placement by unit is in the specification, section 7.1.

**Status: release 1.1 (R09) is signed off (SIGNOFF PASS); release 1.2 is
not.** R10, one `make signoff SIGNOFF_ARGS=--record` from an empty build at
commit `c984d27`, is the first build with the ECO that keeps every other
net's routed wires, the flow's 20% slew margin before routing and the
reworked hand-off views. It ended SIGNOFF FAIL: 26 checks passed, and
`routing`, `drc` and `faults` failed. Five corner-spacing markers lie
between nets that the ECO routed and nets that it held, because the router
keeps corner spacing to regular wires only and the held wires are special
while it runs. One fault entry's command read a file that only its build
step makes. The fault entry is corrected: `signoff run --release` on R10's
database at commit `6775dab` caught all 13 own-check faults and matched
all 16 recorded figures, and failed on `routing` and `drc` alone, besides
the pending row of the corrected fault, which was then removed. The two
ECO misses stand in `signoff/pending` with their cause. Two tries at the ECO's fix were
probed on R10's database and not kept. A check inside the ECO's session
found none of the markers, and a further held-wire round cleared the five
but made five new ones. A third try is named in the R10 run record
(`runs/r10_run_of_record.rst`).
The figures below stay R09's, the run of record of release 1.1. RTL freeze
is declared (commit `17a49e8`) and the outline is fixed.

## Targets and results

The figures below come from the run of record, R09: `make signoff
SIGNOFF_ARGS=--record` on a clean clone at commit `2b33a39`, its stages to
detailed routing made by R08 and the ECO onward at `348ca60` (the R09 run
record), and the sign-off record `runs/signoff.csv` that it wrote
(commit `6e3f651`). The RTL is frozen at commit `6711c69` (unchanged since).
Figures that rest on the SRAM's abstract, typical-only model (paths through
the SRAMs, power, IR drop) are estimates.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.111 ns at SS, 5% OCV, 30 ps | setup met, worst +35.0 ps at SS (+180 ps TT, +258 ps FF), extracted | R09 sign-off |
| hold | none at FF, 8 ps | met, worst +9.6 ps at FF (+29.5 ps SS, +18.9 ps TT), both modes | R09 sign-off |
| slew | at most 0.32 ns | met, worst 0.283 ns at SS (0.235 ns FF, 0.231 ns TT); capacitance at most 14.2 fF of 23.04 | R09 sign-off |
| accumulate loop | one cycle | setup +349.5 ps at SS, extracted, on the loop registers back to themselves; from the exponent look-ahead into the loop +91.8 ps | R09, `make worst-paths` |
| register-file read, address flop through the bypass to the operand flop | one cycle | setup +252.4 ps or more at SS, hold +78.1 ps or more at FF, extracted | R09, `make regfile-slack` |
| throughput | 1.0 multiply-add per lane per cycle | 1.000 on the RTL and the final netlist | R09 sign-off, bench and gate-level `test=workload` |
| latency, last operand read to result | at most 19 cycles | 14 cycles | R09, `make latency` |
| results against the model | bit-exact | bench 15 of 15 items, gate-level simulation of the synthesized and final netlists 22 of 22 | R09 sign-off |
| final netlist against RTL and synthesis | equal | equiv passes; rtl passes: 8,432 of 8,530 register next states proved equal, and no difference in 64 random runs of 20,000 cycles | R09 sign-off |
| line and branch coverage | 90% | 99.6% and 99.6% | R09 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R09 sign-off |
| cells | estimate 52,000 placed | 46,472 synthesized, 56,010 placed and routed | R09 sign-off |
| starting utilization | 50% | 49.5% (frozen outline); 56.1% routed | spec section 10, R09 |
| outline, aspect ratio | 1.6:1, die at most 29,955 um2 | core 216.270 by 135.000 um (1.602), die 218.323 by 137.202 um (29,954 um2) | spec section 10, R09 sign-off goals |
| SLVT share | at most 25% | 4.4% on the final database | R09, `make vt-share-final` |
| scan | 16 chains, every flop | 8,459 flops on 16 chains, all flushed on the final netlist | R09, `make scan-sim-final` |
| four-state reset | no unknown control output | none unknown | R09, `make reset-x` |
| static IR drop | at most 2% per rail (estimate) | VDD 1.35%, VSS 1.59%; 1.18 to 1.20% and 1.58% at the SRAMs | R09 sign-off, `make ir-by-macro` |
| DRC, LVS, antennas | clean | DRC: 0 (the deck ran on 62 of the die's 308 windows; 23,715 markers of rules that stock blocks break too are not judged); LVS: metal and vias traced to every pin, no device deck in the kit; antennas: no rule in the kit | R09 sign-off |
| power | (reported) | 55.5 mW at the workload, 39.3 mW of it the SRAMs (estimate) | R09 sign-off |

## Register-file ports

The worst slack of each register-file port on the extracted final database
of R09 (`make regfile-slack`) is given below, in ps.

| port | setup SS | setup FF | hold SS | hold FF |
|---|---|---|---|---|
| read lane 0 | +275.6 | +606.8 | +224.0 | +112.4 |
| read lane 1 | +252.4 | +592.9 | +206.6 | +115.9 |
| read lane 2 | +297.9 | +588.1 | +156.6 | +94.6 |
| read lane 3 | +303.0 | +642.0 | +146.3 | +78.1 |
| vector write (128 bit, load port) | +293.0 | +603.6 | +67.5 | +29.0 |
| write-back (32 bit) | +287.9 | +634.6 | +45.5 | +15.8 |

The read ports start at the address flops, the write ports at the load
unit's copy registers and the result queue's write-back registers, and
all end on the entries or, through the bypass, on the lane operand flops.

## Sustained throughput

The workload of the specification, section 12, is a 32 by 128 matrix
resident in the four operand banks against four 128-element vectors, with
a window of two vectors (8,192 multiply-adds) between results 32 and 96.

| workload | figure | run |
|---|---|---|
| RTL, bench `test=workload` | 1.000 multiply-adds per lane and cycle, 4.0 per cycle, 3.6 x 10^9 per second at 900 MHz | R09, `make throughput` |
| final netlist, gate level from four initial states | 1.000 per lane and cycle, 2,048 cycles in the window | R09 sign-off |
| power at TT at that activity | 55.5 mW, 39.3 mW of it the SRAMs (estimate, averaged over the whole run) | R09 sign-off |

## Open items

`signoff/pending` holds R10's two ECO misses. The other items below are the project's own.

- R10 failed sign-off on the ECO's corner spacing (5 markers in `routing`,
  1 in `drc`), so release 1.2 is not signed off and has no tag. R10
  otherwise gave setup +37.5 ps at SS, hold +10.4 ps at FF (the ECO's own
  10 ps aim met), worst slew 0.276 ns, and 19 of 19 ECO nets with other
  wires, exactly the ones it changed. Its figures are in its run record, not
  in `runs/signoff.csv`.
- Release 1.1 (R09) has a worst FF hold of +9.6 ps, 0.4 ps under the ECO's
  own 10 ps aim for flat timing at the chip (specification, section 9.1).
  The hold target is met. R10 meets the aim with +10.4 ps.
- `view_report.py` takes sign-off's port figures from its list of the
  worst path to each endpoint. In R10 every port with an arc was found
  there (34 operation inputs, the other 31 bits being unread, and 14 scan
  inputs on `clk`, the 15th having no timed path), but an input whose
  paths all end where a worse path ends would be missing from it.
- The ECO's detailed route still visits every routing window of the die in
  its first two passes, about 4 minutes each on 8 threads, although only the
  changed nets are routed (`runs/r10_eco_probe.rst`).
- The hand-off models are exact only at the constraints' driver and 4 fF
  load, since each arc is set from the derated path there; the slope over
  load is nominal. Clock-tree, reset and transition arcs are nominal.
- The shift-mode hand-off constraints hold the clock gates' SE pins at 0, a
  workaround for the kit's gate model in OpenSTA. Another timer reading them
  should be checked for the same result.
- The chip-level routing trial crosses 12 of the 1,137 reserved M7 tracks,
  with straight guides, since the global router closes M7 over any macro
  obstruction. Its pins are reached by straight top-level wires.
- Cell padding was judged at global route and not detail-routed
  (the R08 run record, section 5).

## Hand-off views

`make views` builds the views below from the final database. They are
built, never committed. `scripts/view_report.py` (`make view-report`)
holds them to the outline, the reserved M7 tracks, the pin edges, and each
interface's margin against sign-off's. `scripts/views_sdc_check.tcl`
(`make views-sdc-check`) times the constraints in plain `sta` with the
kit's Liberty only, and `scripts/lef_trial.tcl` (`make lef-trial`) routes
the abstract in a top level.

| view | path |
|---|---|
| GDS | `build/views/dpu.gds` |
| final netlist (with the physical-only cells) | `build/views/dpu.v` |
| LEF abstract | `build/views/dpu.lef` |
| Liberty timing model, SS and FF, late arcs | `build/views/dpu_slow.lib`, `build/views/dpu_fast.lib` |
| Liberty timing model, SS and FF, early arcs (read with `read_liberty -min`) | `build/views/dpu_slow_min.lib`, `build/views/dpu_fast_min.lib` |
| parasitics | `build/views/dpu.spef` |
| constraints, functional and shift, per corner | `build/views/dpu_func_slow.sdc`, `dpu_func_fast.sdc`, `dpu_shift_slow.sdc`, `dpu_shift_fast.sdc` |

Release 1.1 is commit `e7290aa`, tagged `v1.1`, and carries the R09 records. `signoff run
signoff/dpu.toml --release` on R09's database at commit `6e3f651` gave
SIGNOFF PASS: 30 checks passed, the nine own-check faults among them (the
three that need the routed database included), and the record check found
all 16 figures of `runs/signoff.csv` as measured. Later commits touch
documents only. Release 1.0 (commit `103f281`, tag `v1.0`, R08) was not
signed off.

## Using the repository

The tools are the ones installed on the machine: OpenROAD-flow-scripts with
the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and the `signoff` command, which is the project's sign-off and is needed to
run it. `build/` holds every generated file and is never committed.

| command | does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model tests, case check, bench, coverage and mutants, four-state reset and latency on one side, the flow through global placement with the floorplan and SLVT checks, scan shift and `signoff --early` on the other, run side by side with `make -j 2`; `.ci/run` took 754 s on a fresh clone with an empty HOME at commit `e48d51c` |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views above |
| `make signoff` | rebuilds everything to GDS and the views, runs `signoff run signoff/dpu.toml`, every own check and the reports, and fails if any of them fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an empty build it took 3 h 54 min in R10 (1 h 45 min of it detailed routing on 14 threads, 10 min the ECO, 39 min sign-off, 31 min own checks and reports) |
| `make eco-wires`, `regfile-slack`, `vt-share-final`, `scan-sim-final`, `view-report`, `views-sdc-check`, `lef-trial` | own checks on the ECO, the final database, netlist and views |
| `make worst-paths`, `placement-picture`, `hold-shift`, `ir-by-macro`, `throughput` | reports under `build/reports/` |
| `python3 model/gen_cases.py` | regenerates tests/cases/ from the reference model |

The own checks that `signoff` does not make are `scripts/check_floorplan.tcl`,
`scripts/vt_share.tcl`, `scripts/report_regfile_slack.tcl`,
`scripts/scan_shift_sim.py`, `scripts/reset_x_check.py`,
`scripts/latency_probe.py`, `scripts/view_report.py`,
`scripts/eco_wire_diff.py` (with `scripts/wire_signatures.tcl`),
`scripts/views_sdc_check.tcl` and `scripts/lef_trial.tcl`. Each fails when a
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
