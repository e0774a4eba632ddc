.. ==========================================================================
.. r08_run_of_record.rst  Clean-checkout run from RTL to sign-off
.. ==========================================================================

==============================
R08 Run of Record
==============================

1. Run
======

R08 is ``make signoff`` from a clean clone, with ``build/`` linked to a new,
empty folder outside the checkout. The clone started at commit ``1e5c058``
and ran the stages to detailed placement there. It was then updated to
``634a262`` (the pre-route hold margins of the specification, section 9.1)
before the clock tree, and to ``b065231`` after routing (the ECO's
extraction sessions and the report targets). Each update changed no input
of a stage already made, so the content stamps kept those stages, and the
final ``make signoff SIGNOFF_ARGS=--record`` ran at ``43e5203`` and later
commits that touched documents and the pending list only. The floorplan is
R07's, with every SRAM under three M7 lines of each supply.

The stage times are given below. The machine ran probes and scripts beside
the flow until detailed routing, so the times before it are upper bounds.

==========================  ===========  =============================
stage                       time         note
==========================  ===========  =============================
synthesis                   2 min        Yosys with read_slang, ABC
floorplan                   3 min        macros, taps, grid, M7 tracks
global placement            11 min       with scan stitching
detailed placement          8 min
clock tree                  12 min       4,703 hold buffers at 15 ps
global route                20 min       393 hold buffers, overflow 0
detailed route              130 min      14 threads, seven passes
ECO                         88 min       4 hold buffers, full reroute
final report and GDS        see sec. 5
views                       see sec. 5
sign-off and own checks     see sec. 5
==========================  ===========  =============================

2. Route
========

Global routing ended with no overflow, M2 at 40% and M3 at 28% of their
derated capacity, and 407,388 um of wire. The detailed route converged in
seven passes, 2 h 01 min of routing on 14 threads (peak 24.5 GB)::

    Number of violations = 14975  2268  1811  42  3  3  0

R06 took the same seven passes (14,832 to 0) on the same flow before the
SRAM shift.

3. Hold
=======

The clock tree stage repaired hold to 15 ps and the scan chain heads to
45 ps (section 9.1 of the specification), with 4,703 hold buffers, where
R06 inserted 4,661 at 10 ps. On the extracted route, with the flow's
constraints (``scan_en`` free), the ECO's first session read::

    eco_extract.tcl: before: worst setup 31.53 ps at slow, worst hold 1.65 ps at slow, 6.29 ps at fast

so no endpoint missed hold before the ECO, where R06 had 179 under 10 ps
and two below 0 at sign-off.

4. ECO
======

The ECO repaired the seven endpoints under its 10 ps target with four hold
buffers and rerouted ten nets. With extraction kept out of the routing
session (R08 record of the ECO probe), the second route behaved like an
unchanged database::

    Completing 30% with 243 violations.          (R06's ECO: 516564)
    Number of violations = 595  560  560  10  0  elapsed time = 01:17:35

Its after-session read::

    eco_extract.tcl: after: worst setup 24.05 ps at slow, worst hold 29.52 ps at slow, 5.78 ps at fast

The ECO works, but its cost and its aim do not match. The router's first
pass rips up and reroutes every net, not only the ten that changed, and so
it took as long as three passes of the first route and moved timing
everywhere: the worst FF hold went from +6.29 to +5.78 ps, below the 10 ps
that the ECO aimed at, on endpoints that it had not touched. An ECO that
keeps the other nets' wires (holding them as special nets while the
changed ones are routed) would fix that. It has not been tried.
