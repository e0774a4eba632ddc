.. ==========================================================================
.. r08_throughput.rst  Sustained workload throughput on the RTL and netlist
.. ==========================================================================

=====================================
R08 Sustained Workload Throughput
=====================================

1. Workload
===========

The workload is the bench run ``+test=workload`` on the case
``workload.txt``, defined in the specification, section 12. A 32 by 128
matrix stays resident in the four operand banks, with bank ``c`` holding
columns ``32c`` to ``32c + 31`` of all 32 rows. Four 128-element vectors are
streamed against it. For each vector the bench loads four 32-element chunks
and runs four DOTs of 32 rows on slots 0 to 31: bank 0 starts from zero and
saves, banks 1 and 2 restore and save, and bank 3 restores and finishes. The
elements are FP32 values with biased exponents 118 to 134 and random sign and
fraction. The load and operation ports are driven without gaps and
``res_ready`` is held high.

The window runs from ``res_valid`` of result 32 (the first result of the
second vector) to ``res_valid`` of result 96 (the first result of the last
vector). It therefore holds two vectors, or 2 x 32 x 128 = 8,192
multiply-adds.

2. RTL
======

The figure on the RTL was measured with the command below, run from the
top of the repository. It builds the bench with Verilator on two threads,
runs the workload at the 1.111 ns period and reads the bench's measurement
lines::

    nice -n 19 python3 scripts/throughput.py

The script fails when the log has no window or ``FIGURE`` line, when the
bench does not pass, or when the figure is below 1.0. With ``--log`` it
reads an existing bench log instead. The run printed::

    window              results 32 to 96
    multiply-adds       8192
    cycles              2048
    mac_per_lane_cycle  1.000
    mac_per_cycle       4.000
    gmac_per_second     3.600 at 900 MHz
    throughput: PASS 1.000 multiply-adds per lane and cycle

The bench alone (``signoff run signoff/dpu.toml --only bench``) was run on
the same RTL and passed 15 of 15 items with the same window line::

    window: results 32 to 96, 8192 multiply-adds in 2048 cycles
    FIGURE mac_per_lane_cycle 1.000

Each row takes exactly its eight beats, and no cycle is lost between rows,
between DOTs or at a vector change, because the copy of the next vector
rides on the first row of the next DOT.

3. Final netlist
================

The sign-off run of R08, the run of record, simulated the same workload on
the final netlist.
Its gate-level simulation ran it from four initial states (three random
seeds and all ones), and its activity run for the power analysis ran it once
more. Every one of these runs printed the same window line as the RTL,
8,192 multiply-adds in 2,048 cycles and ``FIGURE mac_per_lane_cycle 1.000``.

4. Power
========

R08 reports the power below at TT on the final netlist, with the activity of
the workload run.

=================  ======
group              mW
=================  ======
SRAMs              39.3
combinational      7.7
clock              4.2
sequential         4.3
total              55.5
=================  ======

The figure is an estimate. The SRAM model is abstract and has a typical view
only, and the SRAM power rests on that model. The activity comes from a
simulation without cell delays, so glitch power is left out. The power is
also the average over the whole run of 6,211 ns (5,591 cycles, 345 nJ),
which includes the fill of the matrix, the vectors outside the window and
the quiet cycles at the end, not over the window alone.

5. Summary
==========

The figures are summarized below.

===========================  ====================================  ==========
workload                     figure                                run
===========================  ====================================  ==========
RTL, bench workload          1.000 multiply-adds per lane and      R08
                             cycle, 4.0 per cycle, 3.6 x 10^9 per
                             second at 900 MHz
final netlist, gate level    1.000 per lane and cycle, 2,048       R08
                             cycles in the window
final netlist, power at TT   55.5 mW, 39.3 mW of it in the SRAMs   R08
                             (estimate)
===========================  ====================================  ==========

The power of the window alone was not measured, and no figure was taken
with back-pressure on the result port or with gaps on the input ports.
