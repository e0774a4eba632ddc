.. ==========================================================================
.. r01_synth_lanes.rst  First synthesis and the lane count
.. ==========================================================================

==========================================
R01 First synthesis and the lane count
==========================================

1. Run
======

The full RTL was synthesized twice with the flow's own synthesis settings
(``make synth``, SS Liberty, LVT and SLVT, empty adder map, ABC mapping for
the 1111 ps target), once with ``LANES`` = 4 and once with ``LANES`` = 2 (the
same flow with ``VERILOG_TOP_PARAMS="LANES 2"``). Both netlists come from the
same RTL at the commit that adds this record.

2. Result
=========

The cell counts from Yosys's statistics are given below, with the six SRAMs
counted as cells.

=========  ========  ============  ======  =======  ====
LANES      cells     area (um2)    flops   buffers  ICGs
=========  ========  ============  ======  =======  ====
4          46,478    14,452        8,459   2,613    139
2          39,322    13,441        7,461   2,146    125
=========  ========  ============  ======  =======  ====

The lanes themselves are a small part of the block. The register file, the
vector buffer, the 32-entry write-back buffer and the result queue hold about
3,600 of the flops whatever the lane count, which is why two lanes save only
15% of the cells.

3. Decision
===========

``LANES`` is set to 4. Its synthesized count lies 5,500 cells below the
estimate of 52,000 placed cells, against 12,700 for two lanes, and placement
adds repair, hold and clock buffers to both. Two lanes would also halve the
throughput of the tile for no saving in the fixed structures.
