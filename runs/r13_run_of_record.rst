.. ==========================================================================
.. r13_run_of_record.rst  The clean rebuild of release 1.2 and its release run
.. ==========================================================================

==========================
R13 Run of Record
==========================

1. What ran
===========

R13 is the one clean ``make signoff`` of release 1.2: commit ``60dfb35``
(tag ``v1.2`` at the time of the run) cloned afresh, ``build/`` linked to a
new, empty folder under ``/var/cache``, and::

    make signoff SIGNOFF_ARGS=--record

with no stage, stamp or database carried over from an earlier run. It ran
alone on a machine with 15 cores and 47 GB, with the project's fixed thread
counts (8 for most stages, 14 for detailed routing and the ECO's routes, 4
for the integration trial and the plain-``sta`` check of the hand-off
constraints). The landing checks (``.ci/run``) ran beside it for 6 min 42 s
on a second fresh clone of the same commit with an empty HOME, and passed.

Then, on R13's build and with nothing else running::

    signoff run signoff/dpu.toml --release --out <own folder> -j 8

2. Stage times
==============

Wall-clock times from the stamps and logs of R13's build. The whole
``make signoff`` took 1 h 30 min 18 s (09:49:56 to 11:20:14).

=====================================================  ==========
stage                                                  time
=====================================================  ==========
synthesis                                              0 min 40 s
floorplan, macros, taps, grid                          0 min 46 s
global placement                                       2 min 03 s
resizing and detailed placement                        1 min 45 s
clock tree and its timing repair                       2 min 24 s
global route and its repair                            4 min 35 s
detailed route (14 threads)                            36 min 38 s
fill                                                   0 min 07 s
ECO, spacing check and two repair rounds               10 min 52 s
final fill, extraction, report                         2 min 18 s
GDS                                                    0 min 06 s
views (one session per corner)                         2 min 38 s
ECO wire comparison and spacing check                  2 min 32 s
sign-off (``signoff run``, ``--record``)               13 min 14 s
own checks and reports                                 9 min 33 s
=====================================================  ==========

These times are about 2.6 times shorter than R10's on an earlier machine
of the same kind (3 h 54 min, of it 1 h 45 min of detailed routing). The
thread counts and the router's passes are the same; the cause of the
difference was not examined.

3. Router
=========

Global route: 0 overflow on every layer, 17.13% of the resources used,
409,383 um of estimated wire. The detailed router's passes, as in R10::

    [INFO DRT-0199]   Number of violations = 14577.
    [INFO DRT-0199]   Number of violations = 2170.
    [INFO DRT-0199]   Number of violations = 1636.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 320872 um.

4. ECO
======

The ECO found the same repair as in R11, and its spacing repair took the
same two rounds::

    eco.tcl: before: worst setup 38.42 ps at slow, worst hold 0.42 ps, 1 pins over their slew limit, 0 over their capacitance limit
    eco.tcl: 10 cells new, resized or moved; 19 nets to route (0 whose wires the repair removed), 0 removed
    eco.tcl: detailed route of the changed nets took 103 s
    eco_spacing.tcl: 19 nets listed by the ECO, 19 with wires checked, 2 markers between them and other nets
    eco_reroute.tcl: round 1: 4 nets routed again (2 not changed by the ECO: net4816 _26634_), 0 keep-outs
    eco_reroute.tcl: round 1: detailed route took 42 s
    eco_spacing.tcl: 21 nets listed by the ECO, 21 with wires checked, 1 markers between them and other nets
    eco_reroute.tcl: round 2: 2 nets routed again (1 not changed by the ECO: _25854_), 0 keep-outs
    eco_reroute.tcl: round 2: detailed route took 31 s
    eco_spacing.tcl: 22 nets listed by the ECO, 22 with wires checked, 0 markers between them and other nets
    eco_extract.tcl: after: worst setup 38.42 ps at slow, worst hold 22.66 ps at slow, 10.43 ps at fast

The wire comparison between the routed database and the ECO's result::

    eco_wire_diff.py: 56708 signal nets before, 56717 after
    eco_wire_diff.py: 22 nets have other wires, 22 nets were changed by the ECO (19 whose pins changed, 3 neighbours routed again for spacing)
    eco_wire_diff.py: pass, every net with other wires was changed by the ECO (0 changed nets routed to the same wires)

The three neighbours (``net4816``, ``_26634_``, ``_25854_``) lost their
signed-off wires although their pins did not change; this stays an open
item (README, open items). The ECO's FF hold of +10.4 ps meets its own
10 ps aim.

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ended::

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The ``runs/signoff.csv`` that it wrote is byte for byte the committed one
(``git status`` clean after the run): every recorded figure equals R11's.

===========================  =============================================
figure                       R13
===========================  =============================================
setup, worst                 +37.5 ps at SS (+181.9 TT, +261.6 FF)
hold, worst                  +10.4 ps at FF (+33.0 SS, +20.3 TT)
cells                        46,472 synthesized, 56,284 placed and routed
cell area                    7,822.4 um2 without the SRAMs
wire                         320,829 um
power                        55.50 mW at TT over the workload (estimate)
static IR drop               VDD 1.22%, VSS 1.58% (estimate)
routing, drc                 0 violations; 23,482 markers of rules that
                             stock blocks break too are not judged
===========================  =============================================

6. Own checks and reports
=========================

Each own check ran in the same ``make signoff`` and passed:

- ``check_floorplan.tcl``, ``vt_share.tcl`` (SLVT 4.4% on the final
  database), ``reset_x_check.py``, ``latency_probe.py`` (14 cycles),
  ``scan_shift_sim.py`` (16 chains, 8,459 cells, on the synthesized and the
  final netlist), ``throughput.py`` (1.000 multiply-adds per lane and
  cycle), ``report_regfile_slack.tcl``, ``eco_wire_diff.py`` and
  ``eco_spacing.tcl`` (section 4).
- ``view_report.py``: the LEF, the Liberty models and their margins against
  sign-off's port figures. For every interface at SS and FF, the model's
  setup and hold margins equal sign-off's to 0.05 ps (the report's
  section 3; the same table as in the R10 record, with the same figures).
- ``views_sdc_check.tcl``: the hand-off constraints in plain ``sta`` with
  the views, the kit's Liberty and the SRAM view only::

      views_sdc_check: func  SS setup hand-off    37.519 ps  sign-off    37.519 ps  difference  -0.000 ps  pass
      views_sdc_check: func  SS hold  hand-off    32.962 ps  sign-off    32.962 ps  difference  +0.000 ps  pass
      views_sdc_check: shift SS setup hand-off  6481.518 ps  sign-off  6481.518 ps  difference  +0.000 ps  pass
      views_sdc_check: shift SS hold  hand-off    32.962 ps  sign-off    32.962 ps  difference  +0.000 ps  pass
      views_sdc_check: func  FF setup hand-off   261.602 ps  sign-off   261.602 ps  difference  +0.000 ps  pass
      views_sdc_check: func  FF hold  hand-off    10.426 ps  sign-off    10.426 ps  difference  -0.000 ps  pass
      views_sdc_check: shift FF setup hand-off  6705.603 ps  sign-off  6705.603 ps  difference  +0.000 ps  pass
      views_sdc_check: shift FF hold  hand-off    10.426 ps  sign-off    10.426 ps  difference  -0.000 ps  pass

- ``lef_trial.tcl``: the abstract placed in a larger top level::

      lef_trial: 359 pin nets, 12 crossing nets, 4941.4 um of wire, 0 patches, 0 violations
      lef_trial: pass, 371 nets routed to the abstract build/views/dpu.lef

The reports (``make worst-paths``, ``regfile-slack``, ``ir-by-macro``,
``hold-shift``) give the figures of the README and the integration notes;
each of those figures was compared with R13's reports and equals R11's.
The layout picture drawn from R13's GDS (``scripts/layout_picture.py``,
1,200 pixels wide) is byte for byte the committed one. The LEF's pin
positions and the scan chains' lengths (559 cells on chains 0 to 8, 558 on
9 to 14, 80 on chain 15) equal R09's, which the integration notes give.

Worst setup path of each group at SS, from ``make worst-paths`` (excerpt;
the report gives hold and FF too)::

    group               slack    start                                            end
    accumulate loop     +351.2   u_dot_path.u_accumulator.acc_value[16]           u_dot_path.u_accumulator.acc_value[67]
    regfile read        +297.5   u_regfile.g_lane[0].addr_q[3]                    u_regfile.g_lane[0].operand_q[27]
    regfile bypass      +346.1   u_load_unit.copy_valid                           u_regfile.g_lane[0].operand_q[23]
    SRAM read u_obank0  +549.3   u_operand_banks.u_obank0.u_macro/rd_out[55]      u_operand_banks.opa[55]
    result in           +37.5    res_ready                                        u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA
    scan out            +236.2   u_op_queue.copy_group[0]                         scan_out[7]

7. Release run
==============

``signoff run signoff/dpu.toml --release`` on R13's build took 13 min 25 s
and ended::

    PASS  faults       14 of 14 items passed, 252 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own-check fault was caught, and every figure of ``runs/signoff.csv``
was found as measured. Release 1.2 is signed off on R13, a clean build of
one commit.

8. The records commit
=====================

The commit that adds this record, the README's and the integration notes'
R13 figures changes documents only. ``make signoff`` (without
``--record``) at that commit, on R13's build, redid no flow stage (every
stage stamp kept its time), ran sign-off and every own check and report
again in 25 min 51 s, and ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check comparing all 16 figures of ``runs/signoff.csv``.
Tag ``v1.2`` is on a later commit, which changes only run records.
