.. ==========================================================================
.. r05_frozen_route.rst  Clock tree and route of the frozen design
.. ==========================================================================

==============================================
R05 Clock tree and route of the frozen design
==============================================

1. Run
======

The frozen RTL went through the whole flow from synthesis with the three
fixes of R03: the SRAM clocks on an early tap, scan chains ordered by clock
branch, and M2 and M3 derated for global routing. The stages up to the clock
tree ran on 8 threads and routing on 14. The outline was the one that 50%
utilization gave, which the frozen outline reproduces exactly.

2. Clock tree and global route
==============================

The fixes cut the hold work to less than half, and the clock tree step now
passes::

    cts_post.tcl: median register clock arrival 347.5 ps, SRAM target 287.5 ps
    [INFO RSZ-0046] Found 1408 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4661 hold buffers.

The figures before and after are given below.

======================================  ===========  ===========
figure                                  R03 (scan)   R05
======================================  ===========  ===========
hold endpoints failing after the tree   5,226        1,408
hold buffers at the clock tree          10,810       4,661
clock tree step                         failed       passed
setup WNS after the tree (ps)           -65          0
worst hold after the tree (ps)          n/a          +6.9
======================================  ===========  ===========

Global routing had no overflow. The M2 demand fell from 163,601 to 122,303
and M4 rose from 10.6% to 20.6% of its resource. Setup was met at SS with a
worst slack of +0.96 ps, and hold needed 538 more buffers. The design then
had 53,705 cells and 56% utilization. Every chain was flushed by the scan
shift simulation on the stitched netlist (16 chains, 8,459 cells).

3. Detailed route
=================

The first pass took 26 minutes on 14 threads and left more violations than
R03::

    [INFO DRT-0199]   Number of violations = 14832.
    Viol/Layer          M1     V1     M2     V2     M3 ...
    eolKeepOut           0      0   4995      0    315 ...

The derating moved wire to M4 but left the M2 end-of-line keep-outs as they
were, so they come from pin access between neighbouring cells, not from
congestion. Unlike R03 the route was left to run, and the first optimization
pass (37 minutes) brought the count down by a factor of seven::

    [INFO DRT-0199]   Number of violations = 2179.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 1608.
    [INFO DRT-0195] Start 3rd optimization iteration.

The second optimization pass took 22 minutes and removed only a quarter of
what was left, so the remaining violations are the hard ones.

The route was still running when this record was written, so no routed
database, GDS or sign-off run exists. The next run also pads the cells by one
site in detailed placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), which
spaces the M1 pins that the M2 ends compete for and should shorten the first
two passes.
