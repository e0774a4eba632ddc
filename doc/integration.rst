.. ==========================================================================
.. integration.rst  Chip integration of the dpu block
.. ==========================================================================

==================================
Powassan-DPU Integration Notes
==================================

1. Block
========

The ``dpu`` block is the FP32 dot-product engine of one compute tile. It is
delivered as one flat ASAP7 macro with its own clock tree, power grid and
six SRAMs. It runs on ``clk`` at 900 MHz in release 1.2 and at 1.0 GHz in
release 2.0, the 1.0 GHz grade, with a 200 MHz register port on ``cfg_clk``
in both. The chip places it as a black box from the views below.

========================  ====================================================
view                      contents
========================  ====================================================
``dpu.lef``               abstract: outline, pins, obstructions
``dpu_slow.lib``          timing model at SS (0.63 V, 100 C), late arcs
``dpu_slow_min.lib``      timing model at SS, early arcs
``dpu_fast.lib``          timing model at FF, late arcs
``dpu_fast_min.lib``      timing model at FF, early arcs
``dpu.v``                 netlist
``dpu.gds``               layout, with the SRAMs as abstract cells
``dpu.spef``              parasitics of the block's nets
``dpu_func_slow.sdc``     functional constraints at SS
``dpu_func_fast.sdc``     functional constraints at FF
``dpu_shift_slow.sdc``    scan shift constraints at SS
``dpu_shift_fast.sdc``    scan shift constraints at FF
========================  ====================================================

Each model comes in two files, because a Liberty cell holds one
clock-to-output arc. The late file is read as the library and the early one
with ``read_liberty -min``. The constraints are written by the timer from
the final database, one file for each mode and corner, with every port
delay given as a number from the clock's edge. They read in a plain timer
with the views, the kit's Liberty and the SRAM's, and need nothing else.

Figures marked R13 come from release 1.2's run of record, R13: one clean
build of the frozen design from an empty build folder, to GDS, views and a
full sign-off. Figures marked R09 come from release 1.1's run of record,
R09, where R13's reports do not give them. The other figures are fixed by
the specification. Release 2.0 has no run of record yet, so section 11 gives
its figures as the specification's limits, and the measured figures of
sections 2 to 10 are release 1.2's.

2. Outline and pins
===================

The die is 218.323 by 137.202 um with its origin at the lower left corner.
The core runs from (1.026, 1.080) to (217.296, 136.080) um. The block uses
M1 to M7, and M8 and M9 belong to the chip.

Signal pins are 0.024 um wide and reach 0.084 um into the die from its edge.
They are placed by edge as below. The north edge has no pin.

=====  =====  ====  ========================================================
edge   layer  pins  ports
=====  =====  ====  ========================================================
west   M4     130   ``ld_valid``, ``ld_ready``, ``ld_data[127:0]``
east   M4     116   ``op_valid``, ``op_ready``, ``op_data[63:0]``,
                    ``res_valid``, ``res_ready``, ``res_data[47:0]``
south  M5     113   ``clk``, ``rst_n``, register port (``cfg_*``, 77 pins),
                    test (``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
                    ``scan_out[15:0]``)
=====  =====  ====  ========================================================

``clk`` and ``rst_n`` lie within 5 um of the middle of the south edge. The register port's group follows the register bridge along the south edge, so its position can move between runs. Within
a group the pins are in order at a pitch of 0.096 um. The positions, read
from R13's abstract, are given below.

==================================  =====  ====================  ===========
pins                                edge   along the edge (um)   run
==================================  =====  ====================  ===========
``ld_valid`` to ``ld_data[127]``    west   y 104.736 to 117.144  R13
``res_valid`` to ``res_data[47]``   east   y 63.168 to 67.896    R13
``op_valid`` to ``op_data[63]``     east   y 128.640 to 134.904  R13
``scan_en`` to ``scan_out[15]``     south  x 13.824 to 17.016    R13
``clk``                             south  x 104.160             R13
``rst_n``                           south  x 114.144             R13
``cfg_clk`` to ``cfg_rdata[31]``    south  x 180.960 to 188.280  R13
==================================  =====  ====================  ===========

3. Clocks
=========

The block has two clocks, which are asynchronous to each other.

===========  ===========  ===========  ======  =========================================
clock        release 1.2  release 2.0  shift   domain
===========  ===========  ===========  ======  =========================================
``clk``      1.111 ns     1.000 ns     10 ns   datapath, queues, configuration registers
``cfg_clk``  5.0 ns       5.0 ns       10 ns   register port
===========  ===========  ===========  ======  =========================================

Every port budget counts from the mean clock arrival at the block's
registers, so the chip must clock the flops that talk to the block at that
arrival. The insertion delay from the clock pin is given below. The Liberty
models carry the least and the greatest arrival as the clock tree path of
each clock pin.

===========  ======  =================  ================  ===
clock        corner  mean arrival (ps)  model range (ps)  run
===========  ======  =================  ================  ===
``clk``      SS      299.8              181.9 to 324.0    R13
``clk``      FF      178.8              119.5 to 218.8    R13
``cfg_clk``  SS      124.5              93.3 to 109.2     R13
``cfg_clk``  FF      71.9               57.0 to 63.1      R13
===========  ======  =================  ================  ===

The mean arrival is the one that sign-off measures. It is the reference of
the budgets, and the models' clock tree figures are not.

Both figures are taken over the same registers, the flops of each domain
(80 on ``cfg_clk``, 8,379 on ``clk``), and both leave out the clock gates.
They differ in where the clock starts. The mean arrival is measured with the
constraints' ``BUFx2_ASAP7_75t_L`` driving the clock pin and with the 5%
derates, while the models are written with an ideal edge at the pin and no
derate. The driver adds about 24 ps at SS on ``cfg_clk``, so its mean lies
above the model's range. Measured from an ideal edge at the pin, the mean
falls inside the range at every corner, as the table below shows for R09,
where the ideal edge was measured; R13 did not measure it. R13's means with
the driver, and the least and greatest pin arrival, are 299.8 (259.2 to
346.3) and 178.8 (152.4 to 209.4) ps on ``clk`` at SS and FF, and 124.5
(118.8 to 126.3) and 71.9 (70.7 to 72.8) ps on ``cfg_clk``.

===========  ======  ==================  ==================  ================  ===
clock        corner  with driver (ps)    ideal edge (ps)     model range (ps)  run
===========  ======  ==================  ==================  ================  ===
``clk``      SS      281.3 (238 to 344)  241.1 (198 to 304)  189.6 to 317.1    R09
``clk``      FF      166.7 (138 to 200)  150.4 (122 to 184)  117.7 to 196.5    R09
``cfg_clk``  SS      125.0 (119 to 127)  101.2 (95 to 103)   93.2 to 109.5     R09
``cfg_clk``  FF      72.2 (71 to 73)     60.4 (59 to 62)     57.6 to 63.6      R09
===========  ======  ==================  ==================  ================  ===

Each entry gives the mean over the flops, with the least and the greatest
pin arrival (midway between early and late) in parentheses. A chip that
drives the clock pins harder or softer than ``BUFx2_ASAP7_75t_L`` moves the
mean by the difference in the driver's delay.

4. Port timing
==============

In release 1.2 the chip may use the budget below for its own part of each
path, counted from the mean clock arrival. Release 2.0's budgets are given
in section 11. The
minimum port delay is 0 on every port, so the chip's inputs to the block
may change at the mean arrival, and the block's outputs change no earlier.
The block was closed with a ``BUFx2_ASAP7_75t_L`` driving every input and
4 fF on every output.

=============  ===========  =========  ==========================================
interface      clock        budget     ports
=============  ===========  =========  ==========================================
operand load   ``clk``      500 ps     ``ld_valid``, ``ld_data``, ``ld_ready``
operation      ``clk``      445 ps     ``op_valid``, ``op_data``, ``op_ready``
result         ``clk``      555 ps     ``res_valid``, ``res_data``, ``res_ready``
register port  ``cfg_clk``  2.0 ns     ``cfg_*`` except the clock and reset
scan chains    ``clk``      500 ps     chains 0 to 14, functional mode
scan chain 15  ``cfg_clk``  2.0 ns     functional mode
any            both         3.0 ns     shift mode
=============  ===========  =========  ==========================================

The timer's model writer leaves the 5% on-chip-variation derates out. Each
port arc of the models is therefore set from the block's own derated path,
with a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load, and counted from the
mean clock arrival. A budget timed from the mean arrival then leaves the
block's sign-off margin, neither more nor less. The margins left inside
these budgets are given below, with 30 ps of setup and 8 ps of hold
uncertainty taken off. They are the least of each interface's ports, and
come from R13's views (``make view-report``), where each equals sign-off's
within 0.05 ps.

=============  ==========  ==========  =========  =========  ===
interface      setup SS    setup FF    hold SS    hold FF    run
=============  ==========  ==========  =========  =========  ===
operand load   +305.1 ps   +439.7 ps   +42.8 ps   +13.4 ps   R13
operation      +400.4 ps   +511.8 ps   +56.8 ps   +19.9 ps   R13
result         +37.5 ps    +261.6 ps   +68.8 ps   +31.3 ps   R13
register port  +2803.1 ps  +2882.1 ps  +42.4 ps   +15.9 ps   R13
scan chains    +236.2 ps   +351.5 ps   +52.6 ps   +35.7 ps   R13
scan chain 15  +2747.7 ps  +2842.2 ps  +174.2 ps  +102.7 ps  R13
=============  ==========  ==========  =========  =========  ===

The models are exact only at that driver and load, and their slope over
load is nominal. Chip paths that differ widely from them should be timed
flat with the block's netlist and parasitics.

The models leave out the following, which the chip must take from this
document or from the block's sign-off:

* The clock crossing of the register port. Its ``cfg_*`` ports are timed
  against ``cfg_clk`` only, and the crossing into ``clk`` rests on the
  handshake of section 6.
* The test mode. The models are written in functional mode with
  ``scan_en`` and ``scan_mode`` at 0, so neither has an arc. Shift mode is
  timed with ``dpu_shift_*.sdc`` and the netlist.
* Recovery and removal of the resets. ``rst_n`` and ``cfg_rst_n`` carry only
  a setup arc.
* The slew of the chip's driver. The constraints are scalar.

Bits 30 to 0 of ``op_data`` are unread and have no arc.

Most ports are registered at the pin, with only the port buffer and hold
buffers between the pin and the flop. The valid and request inputs pass
logic. Each of ``ld_valid`` and ``op_valid`` passes an AND gate and the scan
mux in front of its reset flop, and ``cfg_req`` passes the scan mux only.
``res_ready`` reaches the enables of the result FIFO's six clock gates
through four gates and two inverters, and that path is the block's worst
(+37.5 ps at SS in R13, as in sign-off). The delay inside the block that the
chip's budget must allow for is given below in ps, for the worst port of
each group. An input counts from the pin to the register's data or enable
pin, without its setup time. An output counts from the register's clock pin
to the pin, so it contains the clock-to-output delay and the inverter after
the flop's QN output. Inverters and buffers are not counted as levels.

==========================================  ===========  ===============  =======  =======  ========  ===
ports                                       clock        pin to register  SS late  FF late  FF early  run
==========================================  ===========  ===============  =======  =======  ========  ===
``ld_data``                                 ``clk``      buffers          201.9    103.3    69.9      R13
``ld_valid``                                ``clk``      2 levels         141.0    73.9     65.7      R13
``ld_ready``                                ``clk``      buffers          269.4    145.8    126.1     R13
``op_data``                                 ``clk``      buffers          166.3    83.9     68.6      R13
``op_valid``                                ``clk``      2 levels         154.2    84.3     73.4      R13
``op_ready``                                ``clk``      buffers          202.9    100.0    86.7      R13
``res_ready``                               ``clk``      4 levels         317.6    169.9    85.4      R13
``res_valid``                               ``clk``      buffers          174.1    86.1     74.4      R13
``res_data``                                ``clk``      buffers          140.9    71.2     47.2      R13
``cfg_addr``, ``cfg_write``, ``cfg_wdata``  ``cfg_clk``  buffers          123.0    62.2     41.3      R13
``cfg_req``                                 ``cfg_clk``  1 level          88.4     48.9     43.1      R13
``cfg_ack``, ``cfg_rdata``                  ``cfg_clk``  buffers          142.7    70.9     51.0      R13
``scan_in``                                 both         buffers          232.7    120.1    67.0      R13
``scan_out``                                both         buffers          344.1    224.1    56.2      R13
==========================================  ===========  ===============  =======  =======  ========  ===

Two of the 16 scan inputs and bits 30 to 0 of ``op_data`` have no timed
path in functional mode.

5. Resets
=========

Each reset is active low, acts on its own domain only, and is synchronized
in that domain by ``reset_sync``. It asserts asynchronously and is released
two edges of its clock after the pin rises. Both pins may change at any edge
of their clock. Inside the block each is bounded to one period of its clock
from the pin and has no hold check.

The effect of each reset while it is asserted is given below.

===============  ===========================================================
reset            effect
===============  ===========================================================
``rst_n``        ``ld_ready``, ``op_ready`` and ``res_valid`` are low at every
                 edge after the pin asserts. Queued operations, rows in flight
                 and results not yet transferred are discarded, and the
                 registers return to their reset values. A register request
                 that is already acknowledged completes with its data. A new
                 request is held without acknowledge until the reset ends.
``cfg_rst_n``    ``cfg_ack`` is low and ``cfg_rdata`` is 0. The datapath and
                 the registers continue. A request in progress is abandoned,
                 and the ``clk`` side completes it without effect on later
                 requests.
both             All of the above. Both are asserted at power-up, and each is
                 released while its clock runs. They can be released in
                 either order, because a request raised before ``rst_n`` is
                 released waits without acknowledge.
===============  ===========================================================

The operand and partial-sum SRAM contents are kept through either reset. The
register file is kept too, except after an ``rst_n`` that falls during a
vector copy. A transfer offered in the first cycle after a reset ends waits
with its valid held until ready rises. Datapath flops have no reset, so
their contents are not defined until written after power-up. The full rules
are in the interface description, section 6.

6. Register port
================

The register port runs on ``cfg_clk`` and reaches the registers in the
``clk`` domain through a four-phase handshake. The requester raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, waits
for ``cfg_ack``, lowers ``cfg_req`` and waits for ``cfg_ack`` to fall.
``cfg_rdata`` is valid while ``cfg_ack`` is high. The request crosses into
``clk`` through a two-flop synchronizer, and the fields are held stable
until the acknowledge. The crossing is bounded inside the block and needs
nothing from the chip. The register map is in the interface description,
section 4.

7. Test
=======

The block has 16 scan chains. Each chain's cells are on one clock, so no
chain crosses a domain. Every flop is on a chain, and every clock gate takes
``scan_en`` as its test enable. The chains of R13's final netlist are
given below.

=======  ===========  =====  ===
chain    clock        cells  run
=======  ===========  =====  ===
0 to 8   ``clk``      559    R13
9 to 14  ``clk``      558    R13
15       ``cfg_clk``  80     R13
=======  ===========  =====  ===

The test controls are set as below.

==========  ===========  =============  ==================================
mode        ``scan_en``  ``scan_mode``  clocks
==========  ===========  =============  ==================================
functional  0            0              1.111 ns (1.000 ns in release 2.0)
                                        and 5.0 ns
shift       1            1              10 ns each
==========  ===========  =============  ==================================

``scan_mode`` holds every asynchronous reset inactive. The reset flops keep
their asynchronous reset and have a scan mux in front, because the ASAP7
scan flop has none. The order of the cells on each chain and which of them
shift inverted are recorded with the layout. Every chain was flushed in
shift mode on the final netlist of R13 without error
(``make scan-sim-final``).

8. M7 reservation
=================

One M7 track in three is reserved over the whole block for the chip's
tile-to-tile buses. The M7 track grid starts at x = 0.016 um with a pitch of
0.064 um, so the reserved tracks lie at x = 0.016 + 0.192k um for k = 0 to
1136, from 0.016 to 218.128 um. The LEF leaves each of them open over the
full height of the die. Every other M7 track is closed by an obstruction of
minimum width (0.032 um) of its own, so a minimum-width wire on a reserved
track keeps the 0.032 um spacing on either side. One obstruction over the
gap between two reserved tracks would be a wide shape, which needs 0.072 um,
and would close them. M1 to M6 are obstructed over the whole die. The
block's own M7 wires (its supply lines and a few signal wires) lie only on
the other tracks.

The global router of OpenROAD widens every macro obstruction by the largest
M7 spacing and so finds no M7 room over the block. A chip routed with it
must guide its buses straight along the reserved tracks, as the block's
routing trial does (``scripts/lef_trial.tcl``). In that trial a top level
reaches every signal pin and routes 12 M7 wires across the block on
reserved tracks spread over its width, with no violation.

9. Power
========

9.1 Supply pins
---------------

``VDD`` and ``VSS`` are pins on M7 lines of minimum width (0.032 um) that
run from y = 1.071 to 136.089 um. There are 38 lines of each, in pairs every
5.76 um, with the first ``VDD`` line at x = 1.232 um and each ``VSS`` line
0.064 um east of its ``VDD`` line. Every line lies on a track that is not
reserved. M5 and M6 carry the current across the block.

9.2 Chip straps
---------------

The drop analysis assumed the chip's horizontal M8 straps every 20 um, the
first at y = 11.08 um, and fed every M7 line where a strap crosses it (seven
points per line, 266 per supply). The chip's ``VDD`` and ``VSS`` straps must
cross the block at this pitch or closer and connect to every M7 line they
cross. The static drop limit is 2% per rail with 4 mW per SRAM.

=======  ===============  =====  ===
rail     worst drop       limit  run
=======  ===============  =====  ===
``VDD``  1.22% (8.6 mV)   2%     R13
``VSS``  1.58% (11.1 mV)  2%     R13
=======  ===============  =====  ===

9.3 Power at the workload
-------------------------

The power of the sustained workload of the specification, section 12, at
TT in functional mode is given below. The activity comes from a simulation
without cell delays, so glitch power is left out.

=====================  =======  ===
part                   power    run
=====================  =======  ===
total                  55.5 mW  R13
SRAMs                  39.3 mW  R13
clock network          4.2 mW   R13
leakage                0.9 mW   R13
=====================  =======  ===

10. Estimates and open items
============================

The SRAM macro has an abstract layout and a typical-only timing and power
view. Its timing carries a 10% derate at every corner, DRC and LVS take it
as its LEF pins, and the drop analysis assumes 4 mW per SRAM. The SRAM
power, the total power and the drop are therefore estimates, and so are
the timing figures of paths through an SRAM. No port path passes through
an SRAM.

The items below are open in R13.

========================  ===================================================
item                      state in R13
========================  ===================================================
hold margin               Hold is met with +10.4 ps at FF, which meets the
                          block's own aim of 10 ps for flat timing at the
                          chip, with 0.4 ps to spare. Release 1.1 (R09) had
                          +9.6 ps.
shift constraints         ``dpu_shift_*.sdc`` hold the clock gates' SE pins
                          at 0 while ``scan_en`` is 1. OpenSTA takes the
                          kit's gate with SE at 1 as passing a falling edge
                          only, and the registers behind it would go
                          unchecked. At 0 with ENA unknown the gate passes
                          the clock as in shift. Another timer should be
                          checked for the same result.
========================  ===================================================

11. The 1.0 GHz grade
=====================

Release 2.0 is the same block closed at 1.0 GHz, for chips that run the
tile at that clock. Its function, ports and their behaviour at the pins,
outline, pin positions, obstructions, M7 reservation, supply lines, SRAMs,
register port and test mode are those of release 1.2. It also serves a
900 MHz chip, because hold does not depend on the period. Release 2.0 has
no run of record yet, so every figure in this section is a limit of the
specification and none is a result.

11.1 Port budgets
-----------------

The ``clk`` interfaces keep their share of the period, because the chip's
logic on both sides of the boundary is re-timed for the same clock. The
room that a budget leaves inside the block is the period less the budget
and the 30 ps of setup uncertainty. The block's own part of each path must
fit in it, from the mean clock arrival through the register's setup time on
an input, and from the mean clock arrival to the pin on an output. The
budgets and rooms of both releases are given below in ps.

=============  ===========  =====  ==========  ========  ==========  ========
interface      clock        share  budget 1.2  room 1.2  budget 2.0  room 2.0
=============  ===========  =====  ==========  ========  ==========  ========
operand load   ``clk``      45%    500         581       450         520
operation      ``clk``      40%    445         636       400         570
result         ``clk``      50%    555         526       500         470
register port  ``cfg_clk``  40%    2000        2970      2000        2970
scan chains    ``clk``             500         581       500         470
scan chain 15  ``cfg_clk``  40%    2000        2970      2000        2970
any (shift)    both         30%    3000        6970      3000        6970
=============  ===========  =====  ==========  ========  ==========  ========

The minimum port delay stays 0 on every port, and the hold uncertainty
stays 8 ps. Hold at the ports does not depend on the period, but it does
depend on the clock arrival (section 11.2).

A 900 MHz chip built for release 1.2 keeps its budgets with release 2.0.
The block's own part of the load, operation and result paths fits in 520,
570 and 470 ps, which leaves the chip 561, 511 and 611 ps at 1.111 ns, more
than release 1.2's 500, 445 and 555 ps.

In release 2.0 ``res_ready`` still reaches the enables of the result FIFO's
entry clock gates, as in section 4, because cell choice closed that path at
1.0 GHz, and its behaviour at the pins is unchanged.

11.2 Changes for a chip that used release 1.2
---------------------------------------------

What changes and what stays for a chip that used release 1.2 is given
below.

===================  ==========================================================
item                 release 2.0
===================  ==========================================================
``clk``              1.000 ns in functional mode; ``cfg_clk`` at 5.0 ns and
                     shift mode at 10 ns unchanged
port budgets         450, 400 and 500 ps on the operand load, operation and
                     result interfaces; register port, scan and shift
                     unchanged (section 11.1)
LEF abstract         same outline, pins and obstructions, including the
                     reserved M7 tracks and the supply lines
Liberty models       same arcs, on the same pins and clocks, with new values
mean ``clk``         within 8 ps of R13's 299.8 ps at SS and 178.8 ps at FF
arrival              (aim)
constraints          ``dpu_func_*.sdc`` at 1.000 ns with the new budgets
power                dynamic power rises with the clock, so the workload
                     figures of section 9.3 do not apply; the drop limit of
                     2% per rail with 4 mW per SRAM is unchanged
===================  ==========================================================

The chip balances its boundary flops to the block's mean ``clk`` arrival.
A later arrival in the block takes hold margin from the block's inputs, and
an earlier one from the chip's flops that capture the block's outputs. R13's
smallest port hold margin at FF is +13.4 ps, on the operand load, so a chip
balanced to release 1.2 that took views with an arrival 14 ps later would
fail hold on ``ld_valid`` by 0.6 ps. The arrival of release 2.0 is therefore
held within 8 ps of R13's at SS and FF. If its run of record misses that
aim, this section gives the difference, and the chip must re-balance its
boundary flops by it.

The chip takes every view of section 1 from release 2.0, built together by
``make views`` from one run, and none from release 1.2. The view report
(``make view-report``) compares the mean arrivals, the LEF's pins and
obstructions and the Liberty arcs with a committed table of release 1.2.
