.. ==========================================================================
.. r02_placement.rst  Floorplan, scan and placement at 1.111 ns
.. ==========================================================================

=================================================
R02 Floorplan, scan and placement at 1.111 ns
=================================================

1. Runs
=======

The RTL at ``LANES`` = 4 was taken through the flow to placement twice: once
without scan, and once with the flops swapped for scan flops at floorplan and
stitched into 16 chains after global placement. Both used the floorplan of
the specification (section 7), the SDC of mode ``func`` and 8 threads.

2. Figures
==========

The figures from the flow's reports are given below. The core is 216.3 by
135.0 um, sized by the flow from 50% utilization. The SRAMs stand in mirrored
pairs along the north edge.

=======================================  ===========  ===========
figure                                   no scan      scan
=======================================  ===========  ===========
cells after global placement (no taps)   45,780       46,484
placed standard-cell area (um2)          6,711        7,327
utilization                              50.5%        52.8%
SLVT share                               4.6%         4.6%
WNS at SS after global placement (ps)    +96.9        +46.4
worst slack after detailed placement     n/a          +49.0
worst hold at FF before repair (ps)      -19.3        -14.5
=======================================  ===========  ===========

With scan the worst paths end at the scan enable of the reset flops. The
first scan run held ``scan_en`` at 0 by case analysis in the flow's SDC, and
repair then left the net with about 8,600 loads unbuffered (3.3 ns of slew at
the scan muxes, WNS -63.7 ps). The flow now leaves ``scan_en`` free with an
input delay, and sign-off's modes hold it by case analysis. Repair then
buffered the net and the slack returned to +46 ps.

The register-file ports at placement (SS setup, FF hold, ideal clocks) are
below.

===========================  ============  ==========
port                         setup (ps)    hold (ps)
===========================  ============  ==========
read lanes 0 to 3            +418 to +466  +79 to +109
vector write (128 bits)      +433          +35
write-back (32 bits)         +346          +22
===========================  ============  ==========

3. Paths
========

The worst register paths at placement were the normalizer's round increment
into the result queue and write-back buffer (+97 ps without scan), the
operation queue's issue and credit logic (+146 ps), the estimator (+171 ps),
the accumulator loop (+190 ps) and the exponent selection (+204 ps). The SRAM
read path had +665 ps. The placed design is inside 5% of the period at SS, so
no RTL change was made for timing.

4. Checks
=========

``scripts/check_floorplan.tcl`` passed on the placed database: utilization,
row keep-outs beside the SRAMs, channel blockages, 359 signal ports on their
sides, routing layers M1 to M7, 1,137 reserved M7 tracks obstructed 0.192 um
apart, and 1,864 M7 supply shapes with none on a reserved track.
``signoff run --early`` on the placed database gave PARTIAL, with lock,
placement, constrained, exceptions and sdc passing in both modes. The scan
shift simulation flushed all 16 chains on the stitched netlist.
