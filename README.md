# Powassan-DPU dot-product engine

`dpu` is the dot-product engine of one compute tile, hardened as one flat
ASAP7 macro. Release 2.0 is its 1.0 GHz grade, which also serves a 900 MHz
chip. Four FP32 multiplier lanes stream 32-element rows from four 256x128
operand SRAMs against a vector held in a flop register file. The exact
products are summed in an unnormalized adder tree and accumulated in an
82-bit base-16 pseudo-fixed-point accumulator with 16 guard bits. A
normalizer rounds each dot product to FP32 and flags cancellation, and an
exponent-based estimator reports an error bound. Two 256x128 partial-sum
SRAMs hold up to 512 interleaved dot products. The specification is
[doc/spec.rst](doc/spec.rst), the ports, operations, registers and ordering
rules are in [doc/interface.rst](doc/interface.rst), the chip team's notes
are in [doc/integration.rst](doc/integration.rst), and the review record is
in [doc/design_review.rst](doc/design_review.rst).

![dpu after routing](doc/img/dpu_routed.png)

The picture is R19's routed GDS (`scripts/layout_picture.py`), routing
metals only (M2 blue, M3 green, M4 red, M5 ochre, M6 violet, M7 teal): the
six SRAMs on the north edge with M6 buses over them, and the logic below
and between them. The placement by unit is in the specification, section
7.1.

**Status: release 2.0 (1.0 GHz) is signed off on R19, a clean build of one
commit, with `scan_en` timed in shift mode.** R19 is one `make signoff
SIGNOFF_ARGS=--record` of commit `db42aab` on a fresh clone with `build/`
linked to a new, empty folder, with nothing carried over. It gave SIGNOFF
PASS (29 checks) with every own check passing, in 1 h 41 min, and
`make signoff SIGNOFF_ARGS=--record` at commit `c9172d8`, which adds the
`scan_en` report, passed on its build without redoing a flow stage
(`runs/r19_scan_en.rst`). `signoff run --release` then passed at
`da51936`, which adds R19's records, and release 2.0 is that commit.
Shift mode times `scan_en` from its pin to all
9,055 loads of its buffer tree, with +6,049.2 ps of setup at SS and +16.4 ps
of hold at FF, so nothing needed repair. The layout is R18's. The grade
closed by cell choice alone, with release 1.2's RTL and pipeline: release
1.2's routed database failed 47 endpoints by up to 31.7 ps at 1.000 ns
(R14), and the flow's repair at the new period met every one with 4.2% SLVT
cells. The views drop into a chip built for release 1.2 (same outline,
pins, obstructions and Liberty arcs, mean `clk` arrival 3.5 ps earlier at
SS and 1.0 ps at FF).

## Releases

The releases are listed below. The repository holds branch main only, so
each release is named by its commit.

| release | grade | commit | run of record | verdict |
|---|---|---|---|---|
| 1.0 | 900 MHz | `103f281` | R08 | not signed off (SIGNOFF FAIL on slew) |
| 1.1 | 900 MHz | `e7290aa` | R09 | signed off |
| 1.2 | 900 MHz | `a6a97fe` | R13 | signed off |
| 2.0 | 1.0 GHz | `f18e9be` | R18 | signed off, but no sign-off mode timed `scan_en`; replaced by `da51936` |
| 2.0 | 1.0 GHz | `da51936` | R19 | signed off, `scan_en` timed in shift mode |

A release is rebuilt by checking out its commit in a fresh clone, linking
`build/` to a new, empty folder and running `make signoff`. A release
commit adds its run's records to the commit that the run built, and no
flow input changes between them: R13 built `60dfb35` for release 1.2, and
R19 built `db42aab` for release 2.0, whose commit `da51936` adds R19's
records to `c9172d8`, which adds the `scan_en` report. `signoff run
--release` on R19's build gave SIGNOFF PASS at `da51936` (30 checks, 19 of
19 faults, 16 of 16 record figures). The commits after it change documents
and run records only.

## Targets and results

The figures below come from R19, the clean build of commit `db42aab`, with
sign-off and the own checks and reports run again on its build at commit
`c9172d8`, and its sign-off record `runs/signoff.csv`. They equal R18's,
except those of shift mode. Figures that rest on the SRAM's
abstract, typical-only model (paths through the SRAMs, power, IR drop) are
estimates.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.000 ns at SS, 5% OCV, 30 ps | setup met, worst +25.7 ps at SS (+155.9 ps TT, +227.7 ps FF), extracted | R19 sign-off |
| port budgets | load 0.450 ns, operation 0.400 ns, result 0.500 ns, register port 2.0 ns | met; worst port path `res_ready` +25.7 ps at SS | R19 sign-off |
| hold | none at FF, 8 ps | met, worst +10.7 ps at FF in both modes (+29.8 ps SS and +19.0 ps TT functional, +25.2 ps SS in shift mode) | R19 sign-off |
| `scan_en` in shift mode | 3.0 ns budget at 10 ns, every load timed | 8,002 scan flop SE pins, 139 clock-gate SE pins and 914 scan mux selects timed; worst setup +6,049.2 ps at SS, worst hold +16.4 ps at FF (+25.2 ps SS); 63.1 to 668.3 ps from the pin | R19, `make scan-en-timing` and sign-off's shift mode |
| slew | at most 0.32 ns | met, worst 0.261 ns at SS (0.225 ns FF, 0.226 ns TT); capacitance at most 12.4 fF of 23.04 | R19 sign-off |
| accumulate loop | one cycle | setup +230.4 ps at SS, extracted, on the loop registers back to themselves; the paths into the loop from `shift_s9` have +42.6 ps | R19, `make worst-paths` |
| register-file read, address flop through the bypass to the operand flop | one cycle | setup +129.0 ps or more at SS, hold +80.6 ps or more at FF, extracted | R19, `make regfile-slack` |
| throughput | 1.0 multiply-add per lane per cycle | 1.000 on the RTL and the final netlist | R19 sign-off, bench and gate-level `test=workload` |
| latency, last operand read to result | at most 19 cycles | 14 cycles | R19, `make latency` |
| results against the model | bit-exact | bench 15 of 15 items, gate-level simulation of the synthesized and final netlists 22 of 22, look-ahead rows 269 of 269 | R19 sign-off, `make lookahead` |
| final netlist against RTL and synthesis | equal | equiv passes; rtl passes: 8,432 of 8,530 register next states proved equal, and no difference in 64 random runs of 20,000 cycles | R19 sign-off |
| line and branch coverage | 90% | 99.6% and 99.6% | R19 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | R19 sign-off |
| cells | estimate 52,000 placed | 46,472 synthesized, 57,576 placed and routed | R19 sign-off |
| starting utilization | 50% | 49.5% (frozen outline); 56.5% routed | spec section 10, R19 |
| outline, aspect ratio | 1.6:1, die at most 29,955 um2 | core 216.270 by 135.000 um (1.602), die 218.323 by 137.202 um (29,954 um2) | spec section 10, R19 sign-off goals |
| SLVT share | at most 25% | 4.2% on the final database | R19, `make vt-share-final` |
| scan | 16 chains, every flop | 8,459 flops on 16 chains, all flushed on the final netlist | R19, `make scan-sim-final` |
| four-state reset | no unknown control output | none unknown | R19, `make reset-x` |
| static IR drop | at most 2% per rail (estimate) | VDD 1.39%, VSS 1.65%; 1.22 to 1.25% and 1.64 to 1.65% at the SRAMs | R19 sign-off, `make ir-by-macro` |
| DRC, LVS, antennas | clean | DRC: 0 (the deck ran on 62 of the die's 308 windows; 23,274 markers of rules that stock blocks break too are not judged); LVS: metal and vias traced to every pin, no device deck in the kit; antennas: no rule in the kit | R19 sign-off |
| mean `clk` arrival at the registers | within 8 ps of R13's 299.8 ps SS, 178.8 ps FF | 296.3 ps SS, 177.8 ps FF | R19, `make view-report` |
| power | (reported) | 58.8 mW at the workload, 40.9 mW of it the SRAMs (estimate) | R19 sign-off |

## Register-file ports

The worst slack of each register-file port on the extracted final database
of R19 (`make regfile-slack`) is given below, in ps.

| port | setup SS | setup FF | hold SS | hold FF |
|---|---|---|---|---|
| read lane 0 | +211.0 | +543.1 | +188.7 | +102.9 |
| read lane 1 | +163.7 | +474.2 | +165.7 | +96.1 |
| read lane 2 | +129.0 | +449.2 | +163.9 | +101.2 |
| read lane 3 | +190.7 | +532.2 | +152.4 | +80.6 |
| vector write (128 bit, load port) | +245.6 | +559.8 | +53.7 | +25.3 |
| write-back (32 bit) | +138.3 | +516.3 | +48.9 | +16.6 |

The read ports start at the address flops, the write ports at the load
unit's copy registers and the result queue's write-back registers, and
all end on the entries or, through the bypass, on the lane operand flops.

## Sustained throughput

The workload of the specification, section 12, is a 32 by 128 matrix
resident in the four operand banks against four 128-element vectors, with
a window of two vectors (8,192 multiply-adds) between results 32 and 96.

| workload | figure | run |
|---|---|---|
| RTL, bench `test=workload` | 1.000 multiply-adds per lane and cycle, 4.0 per cycle, 4.0 x 10^9 per second at 1.0 GHz | R19, `make throughput` |
| final netlist, gate level from four initial states | 1.000 per lane and cycle | R19 sign-off |
| power at TT at that activity | 58.8 mW, 40.9 mW of it the SRAMs (estimate, averaged over the whole run) | R19 sign-off |

## Open items

`signoff/pending` is empty. The items below are the project's own.

- The worst path of release 2.0 is `res_ready` into a result FIFO entry
  clock-gate enable (+25.7 ps at SS). The flow repairs with `scan_en` free,
  and in R16 its view of that path was 5 ps better than sign-off's
  functional mode after the tree, so the margin at sign-off rests on the
  extracted route being faster than the estimate. Taking `res_ready` off
  the entry enables (specification, section 2.1) was not needed and not
  done.
- The mutants that survive are those of release 1.2: 25 (the write-back
  bypass compare of lane 0), 98 and 105 (the second save record of the op
  queue) and 103 (`copy_valid` of the load unit without reset). The
  testbench is held as in release 1.2, so none of them gained a test in
  release 2.0. No run saves a slot while a restore read holds its bank, so
  the one-cycle wait of a save is not exercised, and the two save records
  are not told apart.
- The look-ahead rows (`make lookahead`) are seen to fail on a planted
  look-ahead of 4. No fault plants a changed raise distance. The rows were
  chosen by the model to change 26 and 36 results at raise distances of 3
  and 5, but that was not shown on the RTL.
- The stage numbers in `rtl/dpu_stages.sv` set `SLOT_WAIT` and the
  datapath's restore and save requests, but nothing checks them against
  the stage counts built into the lanes, the look-ahead and the
  accumulator. The latency bench reads internal op-queue signals, so it
  must follow any renaming there.
- The ECO held every other net's wires in R17, R18 and R19, and its spacing
  check found no marker. When it finds one, the repair also routes the
  neighbouring net of the marker again, as in release 1.2 (three nets in
  R13). Why the router misses these corner-spacing markers against held
  wires, and finds them in a session of its own, was not found (R11
  record, sections 2 and 3). The repair stops after five rounds. If
  markers remain, the ECO stage prints them and goes on, and sign-off's
  `routing` and `drc` checks and `make eco-spacing` fail on them.
- A sign-off run must not run beside a detailed route on this machine
  (47 GB): the spacing check alone holds about 20 GB and the detailed
  route about 24 GB (R11 record, section 7).
- The drop-in comparison judges the abstract's obstructions on routing
  and cut layers only. The abstract writer copies the cells' implant
  shapes into it, so those layers follow the placement. In R19 four
  implant layers differ from release 1.2. The pin positions come from the
  pin placer under the constraints of `flow/scripts/pins.tcl`. They equal
  release 1.2's in R19, which the comparison checks, but the flow does
  not fix them by construction.
- `view_report.py` takes sign-off's port figures from its list of the
  worst path to each endpoint. An input whose paths all end where a worse
  path ends would be missing from it.
- The ECO's detailed route still visits every routing window of the die in
  its first two passes, although only the changed nets are routed
  (`runs/r10_eco_probe.rst`).
- The hand-off models are exact only at the constraints' driver and 4 fF
  load, since each arc is set from the derated path there; the slope over
  load is nominal. Clock-tree, reset and transition arcs are nominal.
- `make scan-en-timing` follows the `scan_en` tree through buffers and
  inverters only. A load behind any other cell would be listed as other and
  is not required to be timed. R19 has none. Its figures come from the
  flow's extraction, and sign-off's shift mode gives the same worst setup
  and hold at SS.
- The chip-level routing trial crosses 12 of the 1,137 reserved M7 tracks,
  with straight guides, since the global router closes M7 over any macro
  obstruction. Its pins are reached by straight top-level wires.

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
commit `a6a97fe` (R14), whose sign-off timing gave R13's worst setup and
hold slack and mean arrivals. It lies with the documents because it records the interface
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
| `make ci` | the landing checks that `.ci/run` calls: model tests, the view table's unit test, case check, bench, coverage and mutants, four-state reset, latency and the look-ahead rows on one side, the flow through global placement with the floorplan and SLVT checks, scan shift and `signoff --early` on the other, run side by side with `make -j 2`; `.ci/run` took 603 s on a fresh clone with an empty HOME at commit `3ee2ea8`, with nothing else running (542 s at `c9172d8`, beside a sign-off run) |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views above |
| `make signoff` | rebuilds everything to GDS and the views, runs `signoff run signoff/dpu.toml`, every own check and the reports, and fails if any of them fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an empty build it took 1 h 41 min in R19, 40 min of it detailed routing on 14 threads (1 h 19 min in R18; `runs/r18_run_of_record.rst`, section 2) |
| `make eco-wires`, `eco-spacing`, `regfile-slack`, `scan-en-timing`, `vt-share-final`, `scan-sim-final`, `view-report`, `views-sdc-check`, `lef-trial` | own checks on the ECO, the final database, netlist and views |
| `make worst-paths`, `placement-picture`, `hold-shift`, `ir-by-macro`, `throughput` | reports under `build/reports/` |
| `make lookahead` | runs the rows of `tests/cases/lookahead.txt`, which tell the look-ahead depth and the overflow-raise distance apart, on the testbench in `build/lookahead` |
| `python3 model/gen_cases.py` | regenerates tests/cases/ from the reference model |

The own checks that `signoff` does not make are `scripts/check_floorplan.tcl`,
`scripts/vt_share.tcl`, `scripts/report_regfile_slack.tcl`, `scripts/scan_en_timing.tcl`,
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
