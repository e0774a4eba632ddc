.. ==========================================================================
.. r11_eco_spacing.rst  The ECO's spacing repair, probes and the run from the ECO onward
.. ==========================================================================

==============================
R11 ECO Spacing Repair
==============================

1. The miss
===========

R10 failed sign-off on five corner-spacing markers in ``routing`` (M2 4,
M3 1) and one ``M2.S.6`` marker in ``drc``, each between a net that the
ECO routed and a net that it held (R10 run record, section 3). The ECO
held the other nets as special wires, and the detailed router reported 0
violations. Two tries had not been kept (R10 run record, sections 8 and
9). This record gives the third try, the probes that led to it, and R11,
the build that carries it from the ECO onward.

The probes ran on a copy of R10's results (``5_3_fillcell.odb``, the
ECO's ``5_route.odb`` and its net list), outside the flow, with 14 router
threads. Each was judged by ``scripts/eco_spacing.tcl``: in a session of
its own, with every net regular, ``drt::check_drc`` over each ECO net's
wires grown by 1 um, counting the markers between two nets of which one
was routed by the ECO. On R10's ECO result it found the five markers of
sign-off's ``routing`` check and failed.

2. Probes
=========

===  ============================================  =============  =======  ================================
try  held nets, and what was routed again          keep-outs      route    markers after
===  ============================================  =============  =======  ================================
a1   special wires; the 4 ECO nets of the markers  5, at markers  77 s     2 (``_23749_`` one track down)
a2   special wires; ``_23749_``                    7, at markers  962 s    5, all on ``_23749_``
b    special wires; the ECO's 19 nets (full ECO)   119,084        stopped  router at 91 after 5 passes
c    obstructions; the 4 ECO nets of the markers   none           128 s    2
d1   obstructions; the 2 ECO nets of c's markers   2, at markers  81 s     1 (``_23749_`` one track down)
d2   obstructions; ``_23749_``                     3, at markers  564 s    4; the router ended at 10
e    obstructions; both nets of c's 2 markers      none           91 s     1 new (``_25854_``, ``net4816``)
===  ============================================  =============  =======  ================================

- a: a keep-out (an obstruction over the marker's box grown by 5 nm)
  moved ``_23749_``'s access to pin A2 of ``_60219_`` by one M2 track,
  and the same corner came back against the via of ``net4816`` on pin B
  of the same cell. A second keep-out left the router no access there.
- b: a keep-out in the diagonal of every convex corner of every held
  shape near the changed nets' guides, sized so that the router's spacing
  to a blockage covers the corner-spacing square. The router stalled at
  91 violations against the keep-outs (metal spacing, shorts, end-of-line
  keep-out) and the probe was stopped after 5 passes.
- c: each held net's shapes (wire rectangles and every layer of its vias)
  put in as obstructions, its pins disconnected, its guides set aside.
  Three of the five markers did not come back; the router sees more of
  the held wires this way.
- d: keep-outs over the two markers left by c did as in a.
- e: routing both nets of each marker again, with every other wire held,
  cleared both markers, and the router found the two accesses together as
  the full route had. One new marker came up elsewhere on ``net4816``.

The cause inside the router was not found. Each marker lies at a pin
access via next to a held net's via on a neighbouring pin, and the marker
box reaches 17 nm to an M2 edge of the held net that its via's M2
enclosure in the database does not show (that enclosure begins 26 nm
away). The router reports 0 violations there in the held session, and the
same router's check reports the marker in a fresh one.

3. The third try, in the flow
=============================

- ``flow/scripts/eco_hold.tcl``: held nets become obstructions (c).
- ``flow/scripts/eco_reroute.tcl``: one round of the spacing repair. Both
  nets of each marker of the last check are routed again, every other
  wire held (e). A marker that a round leaves where the round before left
  it gets a keep-out (a, d), since the same nets would be routed the same
  way again. A net so routed whose pins the ECO did not change is added to
  ``5_4_eco_nets.txt`` and listed in ``5_4_eco_neighbours.txt``.
- ``Makefile``: after ``eco.tcl``, ``eco_spacing.tcl`` and a round
  alternate until the check passes, for at most ``ECO_SPACING_ROUNDS`` = 5
  rounds; the last check's lines are printed. ``make eco-spacing`` runs the
  check again before sign-off, and ``eco-wires`` reports the neighbours
  apart from the changed nets.
- ``signoff/dpu.toml``: the fault entry ``corner_next_to_eco_net`` puts
  an M2 wire of a new special net 10 nm off a corner of an ECO net. On
  R11's ECO result the check then failed with 6 markers (it passes with 0
  without it).

The try routes again, besides the nets whose pins changed, the few nets
that share a marker with them. Those nets do not keep their wires, against
the aim that every net whose pins did not change keeps its wires exactly;
the wire check counts them and names them.

4. R11: the flow from the ECO onward
====================================

R11 is R10's build (the clean run of ``c984d27``: every stage to detailed
routing, unchanged since in content) with the ECO and everything after it
made again at commit ``e756e00``. The content stamps redid the ECO, since
its scripts changed, and every stage after it.

``make eco`` took 22 min 18 s::

    eco.tcl: before: worst setup 38.42 ps at slow, worst hold 0.42 ps, 1 pins over their slew limit, 0 over their capacitance limit
    eco.tcl: 10 cells new, resized or moved; 19 nets to route (0 whose wires the repair removed), 0 removed
    eco_hold.tcl: 56623 routed nets held as 1958610 obstructions
    eco.tcl: detailed route of the changed nets took 221 s
    eco_spacing.tcl: Corner Spacing on M2 at (65.9210, 52.2360) - (65.9380, 52.2540): _23749_ net4816
    eco_spacing.tcl: Corner Spacing on M2 at (43.0250, 60.8400) - (43.0420, 60.8580): _26634_ net12931
    eco_spacing.tcl: 19 nets listed by the ECO, 19 with wires checked, 2 markers between them and other nets
    eco_reroute.tcl: round 1: 4 nets routed again (2 not changed by the ECO: net4816 _26634_), 0 keep-outs
    eco_reroute.tcl: round 1: detailed route took 101 s
    eco_spacing.tcl: Corner Spacing on M2 at (67.9730, 65.4660) - (67.9900, 65.4840): _25854_ net4816
    eco_spacing.tcl: 21 nets listed by the ECO, 21 with wires checked, 1 markers between them and other nets
    eco_reroute.tcl: round 2: 2 nets routed again (1 not changed by the ECO: _25854_), 0 keep-outs
    eco_reroute.tcl: round 2: detailed route took 68 s
    eco_spacing.tcl: 22 nets listed by the ECO, 22 with wires checked, 0 markers between them and other nets
    eco_spacing.tcl: PASS
    eco_extract.tcl: after: worst setup 38.42 ps at slow, worst hold 22.66 ps at slow, 10.43 ps at fast
    eco_extract.tcl: after: 0 pins over their slew limit, 0 over their capacitance limit

The wire check then compared every signal net of the routed database and
the ECO's result::

    eco_wire_diff.py: 56708 signal nets before, 56717 after
    eco_wire_diff.py: 22 nets have other wires, 22 nets were changed by the ECO (19 whose pins changed, 3 neighbours routed again for spacing)
    eco_wire_diff.py: pass, every net with other wires was changed by the ECO (0 changed nets routed to the same wires)

5. Sign-off of R11
==================

``make signoff SIGNOFF_ARGS=--record`` in the same build (from the final
report onward, since the stages before it were current) ran
``signoff run`` at ``e756e00``, with R10's two pending rows still in the
list. It ended::

    FAIL  drc          3 of 4 items passed, 1100 s
            fail pending/*: nothing fails under the pending row dpu:drc: remove the row
    FAIL  routing      6 of 7 items passed, 1367 s
            fail pending/*: nothing fails under the pending row dpu:routing: remove the row
    PASS  faults       8 of 8 items passed, 443 s
    SIGNOFF FAIL dpu (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed. ``routing`` found 0 rule violations, 0 shorts
and 0 of 56,717 signal nets open, and ``drc`` 0 markers of the judged
rules (the deck on 62 of the die's 308 windows; 23,482 markers of 14 rules
that stock blocks break too are not judged). The two failures are the
pending rows alone, which were then removed (commit ``52d6b99``).

=============  ==============================================================
check          R11
=============  ==============================================================
slack          setup +37.5 ps SS, +181.9 TT, +261.6 FF; hold +10.4 ps FF, +33.0 SS, +20.3 TT
electrical     0 pins over 0.32 ns; worst slew 0.2755 ns at ``scan_out_buf_10/Y`` (SS), worst load 13.8 fF (FF)
ir             VSS 1.58% (11.09 mV), the worst rail
cells          46,472 synthesized, 56,284 placed, 7,822.4 um2
wires          320,829 um, 521,451 vias
power          55.50 mW at TT over the workload, 39.32 mW of it the SRAMs (estimate)
=============  ==============================================================

R11's timing equals R10's, since the nets that the spacing repair routed
again are short local reroutes; the ECO's FF hold of +10.4 ps meets its own
10 ps aim.

6. Release run
==============

``signoff run signoff/dpu.toml --release --out <own folder> -j 8`` ran
on R11's database at commit ``4526d8c`` (pending list empty,
``runs/signoff.csv`` from R11, and the fault entry
``corner_next_to_eco_net`` added). It took 53 min 25 s and ended::

    PASS  drc          3 of 3 items passed, 1642 s
    PASS  routing      6 of 6 items passed, 1952 s
    PASS  faults       14 of 14 items passed, 1242 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All 14 own-check faults were caught, ``corner_next_to_eco_net`` among
them, and the record check found all 16 figures of ``runs/signoff.csv``
as measured. Release 1.2 is signed off on R11.

7. The clean rebuild
====================

R12, one ``make signoff SIGNOFF_ARGS=--record`` of commit ``52d6b99`` on
a fresh clone with ``build/`` linked to a new, empty folder, started
while R11's own checks ran. It reached the first pass of detailed routing
(14,577 violations, as R10's) in 1 h 24 min, and was then stopped by the
machine's memory limit: the release run's fault entry for the spacing
check loaded the design into the router's checker (about 20 GB) beside
R12's detailed route (23 GB), and the kernel ended the route
(``Out of memory: Killed process 7789 (openroad.bin)``). The rebuild was
not started again then, as it would not have ended in time. Release 1.2 is
therefore signed off on R11 (R10's clean stages to routing, the ECO
onward at ``e756e00``), and the one clean ``make signoff`` of it is
still to run. A sign-off run and a detailed route do not fit beside each
other on this machine's 47 GB.

R13, the clean rebuild of commit ``60dfb35`` run later on its own, ended
with SIGNOFF PASS and a release run PASS, with every figure equal to
R11's (R13 run record).
