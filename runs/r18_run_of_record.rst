.. ==========================================================================
.. r18_run_of_record.rst  The clean build of release 2.0 and its release run
.. ==========================================================================

==========================
R18 Run of Record
==========================

1. What ran
===========

R18 is the one clean ``make signoff`` of release 2.0, the 1.0 GHz grade:
commit ``12f9098`` cloned afresh, ``build/`` linked to a new, empty folder
under ``/var/cache``, and::

    make signoff SIGNOFF_ARGS=--record

with no stage, stamp or database carried over from an earlier run. It ran
on a machine with 15 cores and 47 GB, with the project's fixed thread
counts (8 for most stages, 14 for detailed routing and the ECO's routes, 4
for the integration trial and the plain-``sta`` check of the hand-off
constraints). The landing checks (``.ci/run``) ran beside it for 6 min 12 s
on a fresh clone of commit ``9c8af61`` with an empty HOME, and passed.

Then, on R18's build and with nothing else running::

    signoff run signoff/dpu.toml --release --out <own folder> -j 8

2. Stage times
==============

Wall-clock times from the stamps and logs of R18's build. The whole
``make signoff`` took 1 h 19 min 22 s (17:08:39 to 18:28:01).

=====================================================  ==========
stage                                                  time
=====================================================  ==========
synthesis                                              0 min 45 s
floorplan, macros, taps, grid                          0 min 57 s
global placement                                       2 min 24 s
resizing and detailed placement                        1 min 48 s
clock tree and its timing repair                       2 min 10 s
global route and its repair                            5 min 55 s
detailed route (14 threads)                            32 min 17 s
fill                                                   0 min 09 s
ECO and its spacing check                              4 min 50 s
final fill, extraction, report                         2 min 48 s
GDS                                                    0 min 06 s
views (one session per corner)                         3 min 02 s
ECO wire comparison and spacing check                  1 min 31 s
sign-off (``signoff run``, ``--record``)               11 min 15 s
own checks and reports                                 9 min 25 s
=====================================================  ==========

3. Router and ECO
=================

Global route: no overflow on any layer. The detailed router's passes, as in
R17::

    [INFO DRT-0199]   Number of violations = 15323.
    [INFO DRT-0199]   Number of violations = 2285.
    [INFO DRT-0199]   Number of violations = 1676.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 0.

The ECO repaired hold and one slew pin, and its spacing check found no
marker, so no repair round ran and every net whose pins did not change kept
its routed wires::

    eco.tcl: 12 cells new, resized or moved; 24 nets to route (0 whose wires the repair removed), 0 removed
    eco_spacing.tcl: 24 nets listed by the ECO, 24 with wires checked, 0 markers between them and other nets
    eco_extract.tcl: after: worst setup 24.84 ps at slow, worst hold 28.00 ps at slow, 10.67 ps at fast
    eco_wire_diff.py: 24 nets have other wires, 24 nets were changed by the ECO (24 whose pins changed, 0 neighbours routed again for spacing)

4. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ended::

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

Every sign-off figure equals R17's, whose flow inputs were the same. Only
the GDS header's date and the report's run time differ. The main figures
are given below against R13, release 1.2's run of record at 1.111 ns.

===========================  ===============================  ===============================
figure                       R13 (1.111 ns)                   R18 (1.000 ns)
===========================  ===============================  ===============================
setup, worst                 +37.5 ps at SS                   +25.7 ps at SS (+155.9 TT,
                                                              +227.7 FF)
hold, worst                  +10.4 ps at FF                   +10.7 ps at FF (+29.8 SS,
                                                              +19.0 TT)
cells                        46,472 synthesized, 56,284       46,472 synthesized, 57,576
                             placed and routed                placed and routed
cell area                    7,822.4 um2                      7,908.5 um2 without the SRAMs
SLVT share                   4.4%                             4.2%
wire                         320,829 um                       320,613 um
power                        55.50 mW at TT (estimate)        58.83 mW at TT (estimate),
                                                              40.9 mW of it the SRAMs
static IR drop               VDD 1.22%, VSS 1.58%             VDD 1.39%, VSS 1.65% (estimate)
mutants                      28 of 30, 17 of 20               29 of 30, 17 of 20
routing, drc                 0 violations                     0 violations; 23,274 markers of
                                                              rules that stock blocks break
                                                              too are not judged
mean clk arrival             299.8 ps SS, 178.8 ps FF         296.3 ps SS, 177.8 ps FF
===========================  ===============================  ===============================

The mutants that survive are 25, 98, 103 and 105, as in release 1.2. The
worst setup path is ``res_ready`` into the enable of the result FIFO's
entry 3 clock gate, and the worst FF hold path lies in the error bound's
delay line.

5. Own checks and reports
=========================

Each own check ran in the same ``make signoff`` and passed::

    vt_share.tcl: SLVT share 4.2%, within 25%
    reset_x_check: PASS ld_ready, op_ready, res_valid, cfg_ack and scan_out known in 32 cycles after reset
    latency_probe: PASS 14 cycles, limit 19; restored value 42c00000 with restores 10 cycles after the save
    lookahead_bench: PASS 269 results in 2 runs, 23 s
    scan_shift_sim: PASS 16 chains, 8459 cells, 128 bits each
    eco_wire_diff.py: pass, every net with other wires was changed by the ECO (0 changed nets routed to the same wires)
    eco_spacing.tcl: PASS
    throughput: PASS 1.000 multiply-adds per lane and cycle

The scan flush passed on the synthesized and on the final netlist, and
``check_floorplan.tcl`` and ``report_regfile_slack.tcl`` passed. The view
report held the views to release 1.2's table and to sign-off's margins::

      pass  pins: 0 of 361 differ from release 1.2
      pass  obstructions: 0 of 11 differ from release 1.2
      pass  model arcs: 0 of 546 differ from release 1.2
      pass  SS clk mean arrival 296.3 ps, release 1.2 299.8 ps, difference -3.5 ps
      pass  FF clk mean arrival 177.8 ps, release 1.2 178.8 ps, difference -1.0 ps
    view_report: PASS

The hand-off constraints in plain ``sta`` gave sign-off's figures::

    views_sdc_check: func  SS setup hand-off    25.657 ps  sign-off    25.657 ps  difference  -0.000 ps  pass
    views_sdc_check: func  FF hold  hand-off    10.673 ps  sign-off    10.673 ps  difference  -0.000 ps  pass
    views_sdc_check: shift SS setup hand-off  6525.656 ps  sign-off  6525.656 ps  difference  +0.000 ps  pass
    views_sdc_check: shift FF hold  hand-off    10.673 ps  sign-off    10.673 ps  difference  -0.000 ps  pass

and the abstract routed in a larger top level::

    lef_trial: 359 pin nets, 12 crossing nets, 4941.4 um of wire, 0 patches, 0 violations

The layout picture drawn from R18's GDS and the placement picture are
byte for byte R17's. Worst setup path of each group at SS, from
``make worst-paths`` (excerpt)::

    group               slack    start                                            end
    accumulate loop     +230.4   u_dot_path.u_accumulator.acc_value[17]           u_dot_path.u_accumulator.acc_value[75]
    regfile read        +129.0   u_regfile.g_lane[0].addr_q[2]                    u_regfile.g_lane[2].operand_q[27]
    regfile bypass      +208.3   u_result_queue.rf_wb_entry[2]                    u_regfile.g_lane[2].operand_q[27]
    SRAM read u_obank3  +454.7   u_operand_banks.u_obank3.u_macro/rd_out[43]      u_operand_banks.opa[43]
    result in           +25.7    res_ready                                        u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA
    scan out            +134.9   u_dot_path.g_stage[12].ctl_q[11]                 scan_out[8]

6. Release run
==============

The first ``signoff run signoff/dpu.toml --release`` on R18's build, at
commit ``12f9098``, took 13 min 30 s and failed on one planted fault::

    FAIL  faults       17 of 18 items passed, 212 s
            fail clk_arrival_moved: the command exited with 1 and did not print 'FAIL  FF clk mean arrival'
    PASS  record       16 of 16 items passed, 0 s

The fault moved the FF arrival of the sign-off report by 9 ps. R18's
arrival lies 1.0 ps before release 1.2's, so the moved one came to +8.0 ps,
inside the 8 ps aim. The view report still failed, on the port margins
that follow the arrival, but not on the arrival itself::

      FF clk mean arrival 186.8 ps, release 1.2 178.8 ps, difference +8.0 ps

The fault now moves the arrival by 20 ps, more than twice the aim, so that
it leaves the aim from any arrival inside it (commit ``f6744ba``). By hand
on R18's report the view report then printed::

      FAIL  FF clk mean arrival 197.8 ps, release 1.2 178.8 ps, difference +19.0 ps

The release run at commit ``f6744ba`` on R18's build, with R18's
``runs/signoff.csv``, took 13 min 59 s and ended::

    PASS  faults       18 of 18 items passed, 228 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own-check fault was caught, and every figure of ``runs/signoff.csv``
was found as measured. Between ``12f9098`` and ``f6744ba`` no flow input
changed: the commits change the documents, the run records, the header
line of release 1.2's view table and the planted fault. Release 2.0 is
signed off on R18.

7. The records commit
=====================

``make signoff`` (without ``--record``) at commit ``f18e9be``, which adds
these records, on R18's build redid no flow stage (every stage stamp kept
its time), ran sign-off and every own check and report again in 24 min
14 s, and ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check comparing all 16 figures of ``runs/signoff.csv``, and
``make`` exited 0.
