.. ==========================================================================
.. r09_run_of_record.rst  Run of record with slew repair in the ECO
.. ==========================================================================

==============================
R09 Run of Record
==============================

1. Run
======

R09 repeats R08 from the routed database on, with slew and capacitance
repair added to the post-route ECO (specification, section 9.2). It ran on
R08's clean clone, with ``build/`` linked to the folder outside the checkout
that R08 had started empty. The clone was updated to commit ``348ca60``,
which changed ``flow/scripts/eco.tcl`` and ``flow/scripts/eco_extract.tcl``
and no input of an earlier stage, so the content stamps kept R08's stages
from synthesis to detailed routing and ``make views`` ran the ECO and every
later stage again. The pending list was then emptied (``2b33a39``) and
``make signoff SIGNOFF_ARGS=--record`` kept the stamped stages and ran the
full sign-off, every own check and the reports. ``signoff run
signoff/dpu.toml --release`` followed at ``6e3f651`` (section 7).

==========================  ===========  ===================================
stage                       time         note
==========================  ===========  ===================================
synthesis to routing        R08's        kept by the content stamps (R08 run record)
ECO, extraction before      2 min        71 pins over the slew limit
ECO                         94 min       15 buffers, 5 resized, 8 hold buffers
ECO, extraction after       2 min        no pin over the slew limit
final report and GDS        11 min
views                       4 min        slow and fast in sessions of their own
sign-off                    34 min       ``signoff run``, 8 jobs
own checks and reports      18 min
==========================  ===========  ===================================

The ECO's detailed route took 1 h 29 min on 14 threads (peak 25.5 GB).

2. ECO
======

The first extraction session read the routed database as R08 had::

    eco_extract.tcl: before: worst setup 31.53 ps at slow, worst hold 1.65 ps at slow, 6.29 ps at fast
    eco_extract.tcl: before: 71 pins over their slew limit, 0 over their capacitance limit

The ECO then ran ``repair_design`` with a slew and capacitance margin of 20%
on the extracted wires, and hold repair to 10 ps::

    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 15 buffers in 15 nets.
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco.tcl: 28 cells new, resized or moved; 57 nets rerouted

Setup stayed positive after ``repair_design`` on the ECO's estimate, so no
setup repair ran. The 109-load net of the result queue's write-back buffer
now has 25 loads, one of them a new ``BUFx8_ASAP7_75t_L`` that drives the
other 85 (read on the final database), the scan port
nets gained repeaters, and the port buffers of ``scan_out[8]``,
``scan_out[13]`` and ``scan_out[14]`` went from ``BUFx2`` to ``BUFx3``.
Legalization moved the 28 cells by at most 6.6 um. The second route
converged in five passes::

    Number of violations = 899  579  565  10  0

against 595, 560, 560, 10 and 0 for R08's four hold buffers. It rerouted the
whole design again (section 8). The second extraction session read::

    eco_extract.tcl: after: worst setup 26.71 ps at slow, worst hold 29.51 ps at slow, 9.59 ps at fast
    eco_extract.tcl: after: 0 pins over their slew limit, 0 over their capacitance limit

Worst FF hold ended 0.4 ps under the ECO's own 10 ps aim, which the
specification keeps for flat timing at the chip; the hold target itself
(none at FF with 8 ps of uncertainty) is met.

3. Sign-off
===========

``signoff run signoff/dpu.toml --out build/signoff/dpu -j 8 --record``
ended::

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============  ==========================================================
check          R09
=============  ==========================================================
slack          setup +35.0 ps SS, +180.4 TT, +258.0 FF; hold +9.6 ps FF, +29.5 SS, +18.9 TT
electrical     0 pins over 0.32 ns; worst slew 0.2826 ns at ``scan_in_buf_10/A`` (SS), worst load 14.1 fF
ir             VDD 1.35%, VSS 1.59%
drc            0 violations on 62 of the die's 308 windows; 23,715 markers of rules that stock blocks break too
lvs, routing   clean, 0 opens and shorts of 56,436 signal nets
equiv, rtl     pass; rtl 0 differences in 64 random runs of 20,000 cycles
bench          15 of 15
gatesim        22 of 22, synthesized and final netlists
coverage       lines 99.58%, branches 99.62%
mutants        28 of 30, control 17 of 20
goals          die 29,954 um2 (at most 29,955), 1.0 multiply-add per lane and cycle
faults         6 of 6 own-check faults caught
power          55.47 mW at TT over the workload, 39.32 mW of it the SRAMs (estimate)
=============  ==========================================================

The worst setup path is unchanged from R08, ``res_ready`` to the result
FIFO's clock-gate enable. ``runs/signoff.csv`` holds R09's figures. R08's
slew miss (71 pins, worst 0.371 ns) is closed; R06 had passed the same limit
by 0.5 ps, R09 passes it by 37 ps.

4. Static drop
==============

``make ir-by-macro`` on R09's sign-off::

    instance                                  VDD mV  VDD %  VSS mV  VSS %
    u_operand_banks.u_obank0.u_macro            8.23   1.18   11.04   1.58
    u_operand_banks.u_obank1.u_macro            8.42   1.20   11.08   1.58
    u_operand_banks.u_obank2.u_macro            8.23   1.18   11.04   1.58
    u_operand_banks.u_obank3.u_macro            8.42   1.20   11.08   1.58
    u_dot_path.u_psum_store.u_pbank0.u_macro    8.23   1.18   11.04   1.58
    u_dot_path.u_psum_store.u_pbank1.u_macro    8.42   1.20   11.09   1.58
    worst VDD: 9.43 mV (1.35%) at delaybuf_19_clk
    worst VSS: 11.12 mV (1.59%) at delaybuf_19_clk

The figures rest on the SRAMs' assumed 4 mW each and are estimates.

5. Own checks
=============

=======================  ================================================
check                    R09
=======================  ================================================
check-floorplan          all checks pass (placed database)
vt-share-final           SLVT 2,438 of 56,010 cells, 4.4%
regfile-slack            setup +252.4 ps or more at SS, hold +15.8 ps or more at FF
scan-sim and -final      16 chains, 8,459 cells, 128 bits each, on both netlists
reset-x                  control outputs known 32 cycles after reset
latency                  14 cycles, limit 19
view-report              PASS
throughput               1.000 multiply-adds per lane and cycle
=======================  ================================================

6. Worst paths
==============

``make worst-paths`` on R09's final database, setup at SS, extracted, in ps:

====================  ======  ===========================================
group                 slack   path
====================  ======  ===========================================
accumulate loop       +349.5  ``acc_value[17]`` to ``acc_value[67]``
regfile read          +252.4  lane 0 address flop to lane 1 operand flop
regfile bypass        +293.0  load unit to lane 1 operand flop
SRAM read             +518.5  ``u_obank3`` read data to operand A (worst bank)
result in             +37.4   ``res_ready`` to the result FIFO clock-gate enable
scan in               +116.9  ``scan_in[10]`` to the result queue's write-back entries
worst overall 7       +76.2   op queue read pointer to ``n_fields``
worst overall 8       +91.8   exponent look-ahead into the accumulator
====================  ======  ===========================================

The other groups and the full paths are in ``build/reports/worst_paths.txt``,
not committed. ``make hold-shift`` on R09 gave much the same shift as on
R08: worst -16.9 ps across clock leaves, 1% at -9.6 ps.

7. Release run
==============

``signoff run signoff/dpu.toml --release --out <own folder> -j 8`` at commit
``6e3f651``, on the same database, took 32 minutes and ended::

    PASS  faults       9 of 9 items passed, 520 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The nine faults include the three marked ``release``, which damage the
final database (SLVT share, register-file write-back, scan flush), and the
record check compared all 16 figures with ``runs/signoff.csv``.

8. Open
=======

- The ECO still reroutes the whole design: its first pass rips up every
  net, so 28 changed cells cost 89 minutes of routing. An ECO that holds the
  other nets' wires has not been tried.
- The flow itself still repairs slew with no margin before routing; the
  ECO carries the margin. A rebuild from synthesis takes the same path.
