# Powassan-DPU dot-product engine

`dpu` is the dot-product engine of one compute tile, hardened as one flat
ASAP7 macro. Release 1.2 runs at 900 MHz. Release 2.0 is the 1.0 GHz grade of
the same block, and it also serves a 900 MHz chip. Four FP32 multiplier lanes
stream 32-element rows from four 256x128 operand SRAMs against a vector held
in a flop register file. The exact products are summed in an unnormalized
adder tree and accumulated in an 82-bit base-16 pseudo-fixed-point accumulator
with 16 guard bits. A normalizer rounds each dot product to FP32 and flags
cancellation, and an exponent-based estimator reports an error bound. Two
256x128 partial-sum SRAMs hold up to 512 interleaved dot products. The
specification is [doc/spec.rst](doc/spec.rst), the ports, operations,
registers and ordering rules are in [doc/interface.rst](doc/interface.rst),
the chip team's notes are in [doc/integration.rst](doc/integration.rst), and
the review record is in [doc/design_review.rst](doc/design_review.rst).

![dpu after routing](doc/img/dpu_routed.png)

The picture is R13's routed GDS (`scripts/layout_picture.py`), routing metals
only (M2 blue, M3 green, M4 red, M5 ochre, M6 violet, M7 teal): the six
SRAMs on the north edge with M6 buses over them, and the logic below and
between them. The placement by unit is in the specification, section 7.1.

**Status: release 1.2 is signed off on R13, a clean build of one commit.**
R13 is one `make signoff SIGNOFF_ARGS=--record` of commit `60dfb35` on a
fresh clone with `build/` linked to a new, empty folder, with nothing
carried over. It gave SIGNOFF PASS (29 checks) with every own check
passing, in 1 h 30 min, and wrote a `runs/signoff.csv` equal to the
committed one. `signoff run signoff/dpu.toml --release` on its build then
gave SIGNOFF PASS: 30 checks, all 14 own-check faults caught and all 16
recorded figures as measured (`runs/r13_run_of_record.rst`). The ECO holds
every other net's wires as obstructions and follows the route with a
spacing repair (`runs/r11_eco_spacing.rst`); in R13, as in R11, it changed
10 cells and 19 nets, the repair took two rounds and routed three
neighbouring nets again, and sign-off's `routing` and `drc` checks found 0
violations. Release 1.2's RTL freeze was declared at commit `17a49e8`, and
the outline is fixed.

**Release 2.0, the 1.0 GHz grade, is in progress on this branch and is not
signed off.** Its clock and port budgets (1.000 ns; 0.450, 0.400 and
0.500 ns) are in the specification, section 9, and what changes for the
chip is in the integration notes, section 11.

## Releases

The releases are listed below. The repository holds branch main only, so
each release is named by its commit.

| release | grade | commit | run of record | verdict |
|---|---|---|---|---|
| 1.0 | 900 MHz | `103f281` | R08 | not signed off (SIGNOFF FAIL on slew) |
| 1.1 | 900 MHz | `e7290aa` | R09 | signed off |
| 1.2 | 900 MHz | `a6a97fe` | R13 | signed off |
| 2.0 | 1.0 GHz | in progress | in progress | not signed off |

A release is rebuilt by checking out its commit in a fresh clone, linking
`build/` to a new, empty folder and running `make signoff`. R13 built
commit `60dfb35`. Commit `a6a97fe` adds R13's records to it and changes
documents only, and `make signoff` there on R13's build redid no stage and
passed again with the record check (R13 record, section 8).

## Targets and results

The figures below are release 1.2's. They come from R13, the clean build of
commit `60dfb35`, and its sign-off record `runs/signoff.csv`; every one of
them equals R11's, the build that release 1.2's ECO was first proved on.
Release 1.2's RTL is that of commit `6711c69`.
Figures that rest on the SRAM's abstract, typical-only model (paths through
the SRAMs, power, IR drop) are estimates.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.111 ns at SS, 5% OCV, 30 ps | setup met, worst +37.5 ps at SS (+181.9 ps TT, +261.6 ps FF), extracted | R13 sign-off |
| hold | none at FF, 8 ps | met, worst +10.4 ps at FF (+33.0 ps SS, +20.3 ps TT), both modes | R13 sign-off |
| slew | at most 0.32 ns | met, worst 0.276 ns at SS (0.247 ns FF, 0.242 ns TT); capacitance at most 13.8 fF of 23.04 | R13 sign-off |
| accumulate loop | one cycle | setup +351.2 ps at SS, extracted, on the loop registers back to themselves; no path into the loop is among the ten worst (the tenth is +87.5 ps) | R13, `make worst-paths` |
| register-file read, address flop through the bypass to the operand flop | one cycle | setup +297.5 ps or more at SS, hold +52.2 ps or more at FF, extracted | R13, `make regfile-slack` |
| throughput | 1.0 multiply-add per lane per cycle | 1.000 on the RTL and the final netlist | R13 sign-off, bench and gate-level `test=workload` |
| latency, last operand read to result | at most 19 cycles | 14 cycles | R13, `make latency` |
| results against the model | bit-exact | bench 15 of 15 items, gate-level simulation of the synthesized and final netlists 22 of 22 | R13 sign-off |
| final netlist against RTL and synthesis | equal | equiv passes; rtl passes: 8,432 of 8,530 register next states proved equal, and no difference in 64 random runs of 20,000 cycles | R13 sign-off |
| line and branch coverage | 90% | 99.6% and 99.6% | R13 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R13 sign-off |
| cells | estimate 52,000 placed | 46,472 synthesized, 56,284 placed and routed | R13 sign-off |
| starting utilization | 50% | 49.5% (frozen outline); 56.2% routed | spec section 10, R13 |
| outline, aspect ratio | 1.6:1, die at most 29,955 um2 | core 216.270 by 135.000 um (1.602), die 218.323 by 137.202 um (29,954 um2) | spec section 10, R13 sign-off goals |
| SLVT share | at most 25% | 4.4% on the final database | R13, `make vt-share-final` |
| scan | 16 chains, every flop | 8,459 flops on 16 chains, all flushed on the final netlist | R13, `make scan-sim-final` |
| four-state reset | no unknown control output | none unknown | R13, `make reset-x` |
| static IR drop | at most 2% per rail (estimate) | VDD 1.22%, VSS 1.58%; 1.18 to 1.20% and 1.58% at the SRAMs | R13 sign-off, `make ir-by-macro` |
| DRC, LVS, antennas | clean | DRC: 0 (the deck ran on 62 of the die's 308 windows; 23,482 markers of rules that stock blocks break too are not judged); LVS: metal and vias traced to every pin, no device deck in the kit; antennas: no rule in the kit | R13 sign-off |
| power | (reported) | 55.5 mW at the workload, 39.3 mW of it the SRAMs (estimate) | R13 sign-off |

## Register-file ports

The worst slack of each register-file port on the extracted final database
of R13 (`make regfile-slack`) is given below, in ps.

| port | setup SS | setup FF | hold SS | hold FF |
|---|---|---|---|---|
| read lane 0 | +297.5 | +616.6 | +179.9 | +95.9 |
| read lane 1 | +298.6 | +619.1 | +138.3 | +77.2 |
| read lane 2 | +340.9 | +622.8 | +132.2 | +72.9 |
| read lane 3 | +309.4 | +643.4 | +101.5 | +52.2 |
| vector write (128 bit, load port) | +324.2 | +636.7 | +34.7 | +19.0 |
| write-back (32 bit) | +277.0 | +622.0 | +62.9 | +26.2 |

The read ports start at the address flops, the write ports at the load
unit's copy registers and the result queue's write-back registers, and
all end on the entries or, through the bypass, on the lane operand flops.

## Sustained throughput

The workload of the specification, section 12, is a 32 by 128 matrix
resident in the four operand banks against four 128-element vectors, with
a window of two vectors (8,192 multiply-adds) between results 32 and 96.

| workload | figure | run |
|---|---|---|
| RTL, bench `test=workload` | 1.000 multiply-adds per lane and cycle, 4.0 per cycle, 3.6 x 10^9 per second at 900 MHz | R13, `make throughput` |
| final netlist, gate level from four initial states | 1.000 per lane and cycle, 2,048 cycles in the window | R13 sign-off |
| power at TT at that activity | 55.5 mW, 39.3 mW of it the SRAMs (estimate, averaged over the whole run) | R13 sign-off |

## Open items

`signoff/pending` is empty. The items below are the project's own.

- The ECO's spacing repair routes again, besides the nets whose pins
  changed, the nets that share a marker with them: in R11 and R13 three
  nets (`net4816`, `_26634_`, `_25854_`) of the 56,623 that the ECO held
  lost their signed-off wires, against the aim that every net whose pins
  did not change keeps them exactly. The wire check counts and names them.
  Three other ways to keep them (keep-outs over the markers, keep-outs at
  every corner of the held wires, and held wires as obstructions alone)
  left markers or stalled the router; why the router misses these
  corner-spacing markers against held wires, and finds them in a session
  of its own, was not found (R11 record, sections 2 and 3).
- The repair stops after five rounds. If markers remain, the ECO stage
  prints them and goes on, and sign-off's `routing` and `drc` checks and
  `make eco-spacing` fail on them.
- A sign-off run must not run beside a detailed route on this machine
  (47 GB): the spacing check alone holds about 20 GB and the detailed
  route about 24 GB. R12, a first clean rebuild, was ended by the memory
  limit so (R11 record, section 7); R13 ran alone.
- Release 1.1 (R09) has a worst FF hold of +9.6 ps, 0.4 ps under the ECO's
  own 10 ps aim for flat timing at the chip (specification, section 9.1).
  The hold target is met. R10, R11 and R13 meet the aim with +10.4 ps.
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
interface's margin against sign-off's. It also holds them to release 1.2,
so that they drop into a chip built for its views. The outline, the layer
and rectangle of every pin, the obstructions on routing layers, and the
Liberty cell, ports and arcs must equal those in
`doc/handoff/release_1_2_views.txt`, and the mean `clk` arrival at the
registers must lie within 8 ps of R13's (299.8 ps at SS, 178.8 ps at FF),
because the chip balances its boundary flops to it. The abstract writer
copies the cells' implant shapes into the obstructions, so those layers
follow the placement and are listed but not judged. The table was written
by `scripts/lef_pin_table.py` from the views that `make views` built at
tag `v1.2`, whose sign-off timing gave R13's worst setup and hold slack and
mean arrivals. It lies with the documents because it records the interface
that such chips rely on. `scripts/views_sdc_check.tcl`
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

## Using the repository

The tools are the ones installed on the machine: OpenROAD-flow-scripts with
the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and the `signoff` command, which is the project's sign-off and is needed to
run it. `build/` holds every generated file and is never committed.

| command | does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model tests, the view table's unit test, case check, bench, coverage and mutants, four-state reset, latency and the look-ahead rows on one side, the flow through global placement with the floorplan and SLVT checks, scan shift and `signoff --early` on the other, run side by side with `make -j 2`; `.ci/run` took 402 s on a fresh clone with an empty HOME at commit `60dfb35`, beside R13's sign-off |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views above |
| `make signoff` | rebuilds everything to GDS and the views, runs `signoff run signoff/dpu.toml`, every own check and the reports, and fails if any of them fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an empty build it took 1 h 30 min in R13 (37 min of it detailed routing on 14 threads, 11 min the ECO with its spacing repair, 13 min sign-off, 10 min own checks and reports; `runs/r13_run_of_record.rst`, section 2); R10 took 3 h 54 min on an earlier machine of the same kind |
| `make eco-wires`, `eco-spacing`, `regfile-slack`, `vt-share-final`, `scan-sim-final`, `view-report`, `views-sdc-check`, `lef-trial` | own checks on the ECO, the final database, netlist and views |
| `make worst-paths`, `placement-picture`, `hold-shift`, `ir-by-macro`, `throughput` | reports under `build/reports/` |
| `make lookahead` | runs the rows of `tests/cases/lookahead.txt`, which tell the look-ahead depth and the overflow-raise distance apart, on the testbench in `build/lookahead` |
| `python3 model/gen_cases.py` | regenerates tests/cases/ from the reference model |

The own checks that `signoff` does not make are `scripts/check_floorplan.tcl`,
`scripts/vt_share.tcl`, `scripts/report_regfile_slack.tcl`,
`scripts/scan_shift_sim.py`, `scripts/reset_x_check.py`,
`scripts/latency_probe.py`, `scripts/lookahead_bench.py`, `scripts/view_report.py`,
`scripts/eco_wire_diff.py` (with `scripts/wire_signatures.tcl`),
`scripts/eco_spacing.tcl`,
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
| doc/ | specification, interface, integration notes, review record, release 1.2's view table |
| runs/ | run table and run records |
