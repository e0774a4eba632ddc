.. ==========================================================================
.. r03_clock_tree.rst  First clock tree and route
.. ==========================================================================

=================================
R03 First clock tree and route
=================================

1. Runs
=======

The unscanned design went through the clock tree, global route and the first
pass of detailed route with 8 threads. The scanned design went through the
clock tree. Neither reached a routed database.

2. What the tools said
======================

The unscanned clock tree step passed after hold repair::

    [INFO RSZ-0032] Inserted 8223 hold buffers.

Global routing had no overflow and setup was met (worst slack +26.8 ps, 336 mm
of wire). The first detailed-route pass took 40 minutes and left::

    [INFO DRT-0199]   Number of violations = 12840.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    eolKeepOut           0   5352      0    264      0    241 ...

The pass after it was at 9,837 violations after 20 minutes and was stopped,
since it was not converging fast enough to finish in the time left.

The scanned clock tree failed in hold repair::

    [INFO RSZ-0046] Found 5226 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10810 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

3. Diagnosis
============

With ideal clocks only 547 endpoints fail hold at FF, almost all of them SRAM
inputs, which need 50 ps of hold. After the tree 5,226 fail. A probe of the
tree (clock latency of every register at SS, estimated wires) found:

=================================  ==================
sinks                              clock arrival (ps)
=================================  ==================
registers, bulk (8,362)            175 to 250
registers, early (80)              100 to 150
clock gate outputs (139)           79 to 208
SRAM clock pins (6)                265
=================================  ==================

The SRAMs were hung on the register leaf nearest to them, which put their
clock 40 to 60 ps after most registers, on top of their own 50 ps hold time.
Every SRAM input then needed about 100 ps of buffers. The remaining failures
are shift paths: stitching by location alone links flops on different gated
branches, which differ by up to 100 ps.

4. Fixes
========

* ``cts_post.tcl`` hangs each SRAM on the tree net whose arrival lies 60 ps
  ahead of the median register, nearest first. In a rerun of the same clock
  tree the repair then finished, with WNS positive, but still with about
  10,100 hold buffers, which showed that the shift paths are the larger share.
* ``scan_stitch.tcl`` orders the cells of each chain by clock branch first,
  so neighbours in a chain share a subtree.
* ``global_route_pre.tcl`` derates M2 by 0.55 and M3 by 0.35, so that global
  routing moves longer connections to M4 to M6, which were loaded to 4 to 12%.

The run with all three fixes (R04) was started from synthesis at the end of
this record.
