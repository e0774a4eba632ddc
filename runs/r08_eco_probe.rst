.. ==========================================================================
.. r08_eco_probe.rst  Second detailed route of a routed database
.. ==========================================================================

=======================================
R08 Second Detailed Route and the ECO
=======================================

1. Symptom
==========

The timing ECO of R06 (``flow/scripts/eco.tcl``) inserted 156 hold buffers
on the routed database and rerouted their 311 nets. Its detailed route
reported no violation at 10% and 20% of the first pass and then half a
million. The router's count moves only when a batch of workers ends, so
0 at 10% and 20% says nothing. The first batch ends at 30%.

2. Probes
=========

Both probes start from R06's ``5_3_fillcell.odb`` and run one pass
(``-droute_end_iter 1``). The unchanged database was routed again by
``scripts/drt_probe.tcl`` on 7 threads. The ECO was repeated unchanged on
14 threads, in a scratch work area, with ``DETAILED_ROUTE_END_ITERATION=1``.
Their counts are given below, with the first route of R06 for comparison.

==============================  =======  =========  =========  ==========
run                             30%      60%        80%        100%
==============================  =======  =========  =========  ==========
R06 first route                 3,010    5,798      7,990      10,065
unchanged database, again       253      (stopped)
ECO, as in R06                  516,564  832,273    1,151,394  1,346,470
==============================  =======  =========  =========  ==========

The ECO's pass ended as follows, and wrote no report::

    Completing 100% with 1346470 violations.
    elapsed time = 00:46:11, memory = 23449.37 (MB).
    Error2: bp.y() >= ep.y()( 170109 46485 ) ( 170109 46485 )
    ...
    Error: checkConnectivity break, net op_data[47]
    Segmentation fault

The router printed 205 degenerate segments (``bp.y() >= ep.y()``, begin
and end at one point), 4,700 nets with pins left unconnected
(``pin not visited``, clock leaves among them) and then crashed, so its
DRC report was never written. The markers that it printed during the pass
lie on M2 (150) and M3 (168), spread over the die.

3. Cause
========

An unchanged database routes again with a few hundred violations, so the
second route itself is sound. The stock detailed-route script routes a
routed design a second time in its antenna loop too: it calls
``detailed_route`` again in the same session, and nothing between the two
calls touches the wires. The ECO, however, ran ``extract_parasitics`` in
its session before it rerouted. Counted in one session on R06's database
(the ``dbWire`` entries of every signal net, an openroad session not kept
in the repository)::

    before: nets 54052 entries 5105239
    after extract: nets 54052 entries 2339708

Extraction re-encodes the wires that it measures and drops more than half
of the entries. An OpenROAD bug report describes the same rewrite on
another kit, where it is not geometry-preserving (a clean route turned
into 599 violations). The router then reads the rewritten wires of
every net, not only of the 311 nets that the ECO changed.

The ECO had also written its result after a second extraction, so a
successful route would have left rewritten wires in ``5_route.odb`` and in
the GDS. The stock final report writes ``6_final.odb`` before it extracts,
so R06's final database is not affected.

4. Fix
======

Extraction now runs in sessions of its own that never write a database
(``flow/scripts/eco_extract.tcl``). The ECO stage of the Makefile runs
three sessions:

==================  ==========================  ===========================
session             reads                       writes
==================  ==========================  ===========================
``5_4_eco_before``  ``5_3_fillcell.odb``        ``5_4_eco_pre.spef``
``5_4_eco``         the database and that SPEF  ``5_route.odb``
``5_4_eco_after``   ``5_route.odb``             ``5_4_eco_after.spef``
==================  ==========================  ===========================

``eco.tcl`` no longer extracts. Its hold check takes the worse of the two
corners, since sign-off found R06's misses at SS as well as at FF. With
nothing to repair it writes the database that it read. The stage stands
between the routed database and the final stages, so ``make signoff``
passes through it.

5. Result
=========

The run of record exercised the fixed ECO on its own routed database: four
hold buffers, ten nets rerouted, 243 violations at 30% of the first pass and
0 after five passes (the run of record, section 4). The fixed ECO
was not run again on R06's database. The probes ran on a machine shared with
other jobs, so their times are not figures of the flow.
