.. ==========================================================================
.. r10_eco_probe.rst  ECO that keeps the routed wires, probed on R09
.. ==========================================================================

====================================================
R10 Probe: an ECO That Keeps Every Other Net's Wires
====================================================

1. Symptom
==========

R09's timing ECO changed 28 cells, yet its detailed route rewrote every
net of the block. It took 89 minutes on 14 threads, and the signed-off
wires of nets that the ECO never touched were different after it. The
router's own lines show the cause. Track assignment covered the whole
design, and the first pass ripped up and routed every regular net, whatever
wires it already had::

    [INFO DRT-0157] Number of guides:     513927
    [INFO DRT-0184] Done with 233547 vertical wires in 8 frboxes and 168885 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 899.
    [INFO DRT-0267] cpu time = 05:37:32, elapsed time = 00:33:04, memory = 20750.32 (MB), peak = 24023.31 (MB)

2. Probes
=========

Every probe started from R09's ``5_3_fillcell.odb`` and its extracted
parasitics, in a scratch work area, on 8 threads. Each one repaired the
same 19 slew violations (5 cells resized, 15 buffers) and 8 hold endpoints
(8 buffers) as R09's ECO did. The other routed nets were made special for
the detailed route, with their shapes copied into special wires, and their
own wires were detached and attached again afterwards. A test of that step
alone, without routing, gave the same shapes on all 56,413 signal nets.

=====  ===============================================  ========================================
probe  change                                           result
=====  ===============================================  ========================================
1      held nets special, guides kept                   ``[ERROR DRT-0218] Guide is not
                                                        connected to design``, stopped
2      held nets' guides dropped                        0 violations, then a crash writing
                                                        access points (``dbITerm::setAccessPoint``)
3      held nets' cell pins disconnected while special  0 violations, 57 nets listed by cell
                                                        change, 56 with other wires
4      nets listed by pin change                        0 violations, 53 listed, 3 others with
                                                        other wires
5      held wires detached before the incremental       0 violations, exactly the 53 listed
       global route                                     nets with other wires
=====  ===============================================  ========================================

Probe 2 showed why the pins had to come off. ``pin_access`` alone on the
held database stopped with ``[ERROR DRT-0300] Preferred access point is
not found``, since the router computes no access point on a special net's
pins. With the pins disconnected it completed.

Probe 3 listed every net of a new, resized or moved cell, and one of them
(``_01545_``) came out of the router with its old wires. A resized cell's
other pins often keep their shapes, so probe 4 lists a net only when its
pins changed: a pin added or removed, or a pin whose cell moved or whose
new master has other pin shapes. Probe 4 then rerouted three nets that were
not on the list (``_02556_``, ``_02962_``, ``net4963``). They belong to
resized drivers, and the incremental global route removes the wires of
every net that the repair touched, so they arrived at the detailed router
unrouted. Probe 5 detaches the held wires before that global route.

3. Result
=========

The ECO of probe 5 is the one in the flow (``flow/scripts/eco.tcl``). Its
lines::

    eco.tcl: 28 cells new, resized or moved; 53 nets to route (0 whose wires the repair removed), 0 removed
    eco.tcl: 56308 routed nets held
    [INFO DRT-0184] Done with 651 vertical wires in 8 frboxes and 540 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 220.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco.tcl: detailed route of the changed nets took 639 s

``scripts/wire_signatures.tcl`` wrote a digest of each signal net's shapes
for both databases, and ``scripts/eco_wire_diff.py`` compared them::

    eco_wire_diff.py: 56413 signal nets before, 56436 after
    eco_wire_diff.py: 53 nets have other wires, 53 nets were changed by the ECO
    eco_wire_diff.py: pass, every net with other wires was changed by the ECO (0 changed nets routed to the same wires)

The table compares the two ECOs on the same routed database. Timing is
``eco_extract.tcl``'s reading of the extracted result, not sign-off's.

==========================  ==================  ==================
figure                      R09 ECO             probe 5
==========================  ==================  ==================
nets routed again           every net           53
detailed route              89 min, 14 threads  10.7 min, 8 threads
whole ECO session           94 min              13 min
violations, last pass       0                   0
worst setup, SS             +26.71 ps           +29.77 ps
worst hold, FF              +9.59 ps            +10.11 ps
worst hold, SS              +29.51 ps           +30.12 ps
pins over slew or cap       0                   0
==========================  ==================  ==================

Most of the remaining time is the router's first two passes, which visit
every routing window of the die although only a few hold new wires (about
4 minutes each on 8 threads). The held nets lose their routing guides, and
the router writes access points only for the pins of the routed nets. No
later stage reads either. Sign-off was not run on the probe's database.
The rebuild that follows (R10) uses this ECO.
