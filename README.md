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

![dpu after routing](doc/img/dpu_routed.png)

The picture is the routed GDS of run R06, routing metals only (M2 blue, M3
green, M4 red, M5 ochre, M6 violet, M7 teal): the six SRAMs on the north
edge with M6 buses over them, and the logic below and between them.

**Status: not signed off.** The full design is routed and streamed to GDS,
and a full `signoff run` in both modes (func and shift) at every corner gives
SIGNOFF OPEN: every check passes except hold at two scan-input endpoints and
the static drop on VSS at one SRAM, which stand in `signoff/pending` (section
"Open items"). RTL freeze is declared (commit `17a49e8`) and the outline is
fixed.

## Targets and results

The RTL is frozen at commit `6711c69` (unchanged since). The routed database
of R06 was built by the flow of commit `9f7c5c3`. Since then R07 has moved
the SRAMs by up to 2.9 um in `flow/scripts/floorplan.tcl` (to mend the VSS
drop below), checked through global placement only, so the current flow
has not been routed yet. Sign-off figures come from the full run
`signoff run signoff/dpu.toml` on that database with the configuration of
the commit that added `runs/signoff.csv`. Figures that rest on the SRAM's
abstract, typical-only model (paths through the SRAMs, power, IR drop) are
estimates.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.111 ns at SS, 5% OCV, 30 ps | setup met, worst +46.0 ps at SS (+186 ps TT, +266 ps FF), extracted | R06 sign-off |
| hold | none at FF, 8 ps | **open**: 2 of 17,309 endpoints miss, -12.2 ps at SS, -7.8 ps at FF (scan_in[2] path) | R06 sign-off |
| throughput | 1.0 multiply-add per lane per cycle | 1.000 | R06 sign-off, bench `test=workload` |
| latency, last operand read to result | at most 19 cycles | 14 cycles | R06, `make latency` |
| results against the model | bit-exact | bench 15 of 15 items, gate-level simulation of the final netlist 22 of 22 | R06 sign-off |
| final netlist against RTL and synthesis | equal | equiv passes; rtl passes, 98 of 26,412 points on 20,000 random cycles | R06 sign-off |
| line and branch coverage | 90% | 99.6% and 99.6% | R06 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R06 sign-off |
| cells | estimate 52,000 placed | 46,472 synthesized, 53,705 placed and routed | R06 sign-off |
| starting utilization | 50% | 49.5% (frozen outline); 55.6% routed | spec section 10, R06 |
| outline, aspect ratio | 1.6:1 | core 216.270 by 135.000 um (1.602), die 218.323 by 137.202 um | spec section 10 |
| SLVT share | at most 25% | 4.6% of 53,705 cells on the final database | R06, `make vt-share-final` |
| register-file read, address flop to operand flop | one cycle | setup +171.9 to +269.1 ps at SS, hold +98.4 ps or more at FF, extracted | R06, `make regfile-slack` |
| scan | 16 chains, every flop | 8,459 flops on 16 chains, all flushed on the final netlist | R06, `make scan-sim-final` |
| four-state reset | no unknown control output | none unknown | R06, `make reset-x` |
| static IR drop | at most 2% per rail (estimate) | **open**: VDD 1.40%, VSS 2.27% at one SRAM | R06 sign-off |
| DRC, LVS, antennas | clean | DRC: 0 (on 62 of 308 windows; 24,007 markers of rules that stock blocks break too are not judged); LVS: metal and vias traced to every pin, no device deck in the kit; antennas: no rule in the kit, the router's own check finds none | R06 sign-off |
| power | (reported) | 55.4 mW at the workload, 39.3 mW of it the SRAMs (estimate) | R06 sign-off |

## Open items

The first two items stand in `signoff/pending` with their figures.

- Hold at two endpoints: `scan_in[2]` to the scan input of
  `u_regfile.entries[394]` misses by 12.2 ps at SS and 7.8 ps at FF, in both
  modes; the capturing leaf is clocked 53 ps after the mean arrival that the
  port delay counts from. The flow repairs hold on estimated wires before
  routing, and routing moved the leaves. The scripted ECO stage
  (`flow/scripts/eco.tcl`, `make eco`) inserts the hold buffers on the
  routed database, but its detailed route was stopped (runs/r06): a pass
  visits every routing tile, and its violation count jumps from 0 to 516,564 at 30% of the
  first pass with and without the global route's derating; whether an
  unchanged database does the same is not yet known. The stage stays
  outside the chain to the final database until this is mended.
- Static drop on VSS: 2.27% (15.9 mV) at the supply pins of
  `u_operand_banks.u_obank2`, against 2%; the other SRAMs read 1.55 to 1.60%
  and VDD 1.40%. The M7 supply pairs repeat every 5.76 um and an SRAM is
  16.72 um wide, so two or three VSS lines cross an SRAM depending on where
  it sits: over obank2 only two do (32 M6-to-M7 VSS vias against 48 at each
  other SRAM). R07 places the SRAMs at one phase of that pitch, and the
  floorplan check now requires three lines of each supply over every SRAM
  and passes; the drop is measured again at the next routed run. The figure
  rests on 4 mW per SRAM and is an estimate.
- `make signoff` has not yet been run end to end from a clean checkout. The
  R06 database was built in stages: R05 ran the flow to global route, and
  R06 continued from that database with the flow's own stage targets.
- The route takes two hours on 14 threads (seven passes, 14,832 violations
  in the first); cell padding in detailed placement, which could shorten
  it, has not been tried.

## Using the repository

The tools are the ones installed on the machine: OpenROAD-flow-scripts with
the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and the `signoff` command, which is the project's sign-off and is needed to
run it. `build/` holds every generated file and is never committed.

| command | does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls (31 minutes on a clean clone with an empty HOME at commit `71e9eb1`, with other jobs running alongside; all passing): model tests, case check, bench, coverage and mutants, four-state reset, latency, the flow through global placement with the floorplan and SLVT checks, scan shift, and `signoff --early` |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `final`, `gds` | the flow stages; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco` | timing ECO on the routed database (not yet in the chain, see "Open items") |
| `make signoff` | rebuilds everything to GDS and the views (about three hours, two of them detailed routing on 14 threads), runs `signoff run signoff/dpu.toml` (about an hour) and every own check, and fails if any of them fails |
| `make regfile-slack`, `vt-share-final`, `scan-sim-final` | own checks on the final database and netlist |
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
