.. ==========================================================================
.. r10_run_of_record.rst  Clean rebuild with the held-wire ECO
.. ==========================================================================

==================
R10 Clean Rebuild
==================

1. Run
======

R10 is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit ``c984d27``, with ``build/`` linked to a new, empty folder outside
the checkout. No stage or stamp was carried over. It is the first build
with the ECO that keeps every other net's wires, the flow's 20% slew and
capacitance margin, and the reworked hand-off views (the two R10 probe
records). Sign-off ended with SIGNOFF FAIL on three checks (section 3), so
R10 does not sign off release 1.2, and ``runs/signoff.csv`` keeps R09's
figures.

The stage times below come from the content stamps and the logs.

==========================  ========  ==========================================
stage                       time      note
==========================  ========  ==========================================
synthesis                   1.3 min
floorplan                   1.5 min
global placement            4.4 min
detailed placement          4.6 min   repair_design with the 20% margin
clock tree                  6.7 min
global route                13 min    860 hold buffers, 0 overflow
detailed route              1 h 45 m  14 threads, peak 24.9 GB
ECO with extractions        9.7 min   detailed route 3.7 min on 14 threads
final report and GDS        5.9 min
views                       8.8 min   two model sessions, four constraint sessions
ECO wire check, sign-off    39 min    ``signoff run``, 8 jobs
own checks and reports      (below)
==========================  ========  ==========================================

From the empty folder to the views took 2 h 45 min, and sign-off followed
in 39 min.

2. Margin before routing and the ECO
====================================

With the 20% margin the flow's own repairs found more nets at placement
(29 slew and 2 capacitance violations, 73 buffers, against 16 and 35 in
R09) and after global routing (8 slew violations, 10 buffers). The
extracted route then had one pin over the slew limit, where R08's and
R09's had 71::

    eco_extract.tcl: before: worst setup 38.42 ps at slow, worst hold 2.62 ps at slow, 0.42 ps at fast
    eco_extract.tcl: before: 1 pins over their slew limit, 0 over their capacitance limit

The detailed route converged in seven passes, as R09's first route did::

    Number of violations = 14577  2170  1636  61  7  7  0

The ECO repaired slew with its own 20% margin and hold to 10 ps::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco.tcl: 10 cells new, resized or moved; 19 nets to route (0 whose wires the repair removed), 0 removed
    eco.tcl: 56623 routed nets held
    Number of violations = 87  23  4  0
    eco.tcl: detailed route of the changed nets took 219 s
    eco_extract.tcl: after: worst setup 38.42 ps at slow, worst hold 22.66 ps at slow, 10.43 ps at fast
    eco_extract.tcl: after: 0 pins over their slew limit, 0 over their capacitance limit

The wire check compared every signal net of the routed database and the
ECO's result::

    eco_wire_diff.py: 56708 signal nets before, 56717 after
    eco_wire_diff.py: 19 nets have other wires, 19 nets were changed by the ECO
    eco_wire_diff.py: pass, every net with other wires was changed by the ECO (0 changed nets routed to the same wires)

==============================  ===========  ===========
figure                          R09          R10
==============================  ===========  ===========
pins over the slew limit        71           1
before the ECO
cells changed by the ECO        28           10
nets routed again by the ECO    every net    19
ECO detailed route              89 min       3.7 min
worst FF hold after the ECO     +9.59 ps     +10.43 ps
(ECO's extraction)
==============================  ===========  ===========

3. Sign-off
===========

``signoff run signoff/dpu.toml --out build/signoff/dpu -j 8 --record``
ended::

    FAIL  routing      5 of 7 items passed, 1142 s
            fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _23749_ and _24517_ at 72.570 35.307 um, _23749_ and net4816 at 65.930 52.245 um, _26634_ and net12931 at 43.034 60.849 um and 1 more
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _03416_ and net4019 at 116.847 129.534 um
    FAIL  drc          3 of 4 items passed, 1438 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (55.07, 48.70) in dpu; stock blocks have none
    ERROR faults       7 of 8 items passed, 602 s
            error reserved_track_closed: the command fails without the fault: lef_trial: FAIL cannot read build/lef_trial/fault/dpu.lef
    SIGNOFF FAIL dpu (not signed off): 26 passed; failed: routing, drc, faults; not applicable: frozen, antenna, rebuilt, levels, record

Every marker of ``routing`` and ``drc`` lies between a net that the ECO
routed (``_23749_``, ``net12931``, ``net12935``, ``_03416_``) and a held
one. The ECO holds the other nets as special wires while the router runs,
and the router keeps corner spacing to regular wires only, so its own
count was 0. With every net regular again, ``drt::check_drc`` on the
ECO's result finds the markers (the two tried: ``Corner Spacing`` between
``_23749_`` and ``_24517_``, and between ``_03416_`` and ``net4019``). The
fault entry ``reserved_track_closed`` ran its command on a LEF that only
its build step writes, so the command could not pass without the fault.
The three misses stand in ``signoff/pending``.

The other checks passed. Their figures are given below.

=============  ==============================================================
check          R10
=============  ==============================================================
slack          setup +37.5 ps SS, +181.1 TT, +261.6 FF; hold +10.4 ps FF, +33.0 SS, +20.3 TT
electrical     0 pins over 0.32 ns; worst slew 0.2755 ns at ``scan_out_buf_10/Y`` (SS), worst load 13.8 fF
ir             VSS 1.58% (11.09 mV), the worst rail
lvs            pass
equiv, rtl     pass
bench          15 of 15
gatesim        22 of 22, synthesized and final netlists
coverage       lines 99.58%, branches 99.62%
mutants        28 of 30, control 17 of 20
goals          die 29,954 um2 (at most 29,955), 1.0 multiply-add per lane and cycle
cells          46,472 synthesized, 56,284 placed, 7,822.4 um2
power          55.50 mW at TT over the workload, 39.32 mW of it the SRAMs (estimate)
=============  ==============================================================

4. Fix, first try
=================

The first try kept the held-wire route and added rounds to ``eco.tcl``.
After the route, with every net regular again, ``drt::check_drc`` was run
on the window of each routed net, and the nets of each marker between a
routed net and another net were to be routed once more with their saved
guides. Run on R10's routed database, the check in a fresh session on the
ECO's result found the five markers of sign-off among its window markers,
and only those five joined a routed net to another one. Inside the ECO's
own session it found none::

    eco.tcl: round 1: detailed route took 389 s
    eco.tcl: check after round 1: 0 markers between routed and other nets

The checker in the router's session works on the router's own copy of the
design, in which the held nets are still special. The try was not kept.
The next one checks the ECO's result in a session of its own and routes
the marked nets in a further held-wire round. The fault entry damages
``build/views/dpu.lef`` in place, which has not been through sign-off yet.
