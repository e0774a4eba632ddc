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
six SRAMs. Release 2.0, the 1.0 GHz grade, runs on ``clk`` at 1.0 GHz with a
200 MHz register port on ``cfg_clk``. It also serves a 900 MHz chip built
for release 1.2 (section 11). The chip places it as a black box from the
views below.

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

Figures marked R19 come from release 2.0's run of record, R19: one clean
build of the delivered design from an empty build folder, to GDS, views and
a full sign-off. Figures marked R13 are release 1.2's, from its run of
record, and are given only where a chip that used release 1.2 needs the
comparison. The clock arrivals from an ideal edge in section 3 are release
1.1's (R09). The other figures are fixed by the specification.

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

``clk`` and ``rst_n`` lie within 5 um of the middle of the south edge.
Within a group the pins are in order at a pitch of 0.096 um. The flow
places each group along its edge, and the view report holds the layer and
rectangle of every pin to release 1.2's (section 11.2). The positions, read
from R19's abstract, are given below. They equal R13's.

==================================  =====  ====================  ===========
pins                                edge   along the edge (um)   run
==================================  =====  ====================  ===========
``ld_valid`` to ``ld_data[127]``    west   y 104.736 to 117.144  R19
``res_valid`` to ``res_data[47]``   east   y 63.168 to 67.896    R19
``op_valid`` to ``op_data[63]``     east   y 128.640 to 134.904  R19
``scan_en`` to ``scan_out[15]``     south  x 13.824 to 17.016    R19
``clk``                             south  x 104.160             R19
``rst_n``                           south  x 114.144             R19
``cfg_clk`` to ``cfg_rdata[31]``    south  x 180.960 to 188.280  R19
==================================  =====  ====================  ===========

3. Clocks
=========

The block has two clocks, which are asynchronous to each other. Their
periods are given below.

===========  ==========  ======  =========================================
clock        functional  shift   domain
===========  ==========  ======  =========================================
``clk``      1.000 ns    10 ns   datapath, queues, configuration registers
``cfg_clk``  5.0 ns      10 ns   register port
===========  ==========  ======  =========================================

A 900 MHz chip runs ``clk`` at 1.111 ns (section 11.1).

Every port budget counts from the mean clock arrival at the block's
registers, so the chip must clock the flops that talk to the block at that
arrival. The insertion delay from the clock pin is given below. The Liberty
models carry the least and the greatest arrival as the clock tree path of
each clock pin.

===========  ======  =================  ================  ===
clock        corner  mean arrival (ps)  model range (ps)  run
===========  ======  =================  ================  ===
``clk``      SS      296.3              190.9 to 326.6    R19
``clk``      FF      177.8              121.9 to 219.9    R19
``cfg_clk``  SS      122.8              93.0 to 108.1     R19
``cfg_clk``  FF      71.0               56.2 to 62.6      R19
===========  ======  =================  ================  ===

The mean arrival is the one that sign-off measures. It is the reference of
the budgets, and the models' clock tree figures are not.

Both figures are taken over the same registers, the flops of each domain
(80 on ``cfg_clk``, 8,379 on ``clk``), and both leave out the clock gates.
They differ in where the clock starts. The mean arrival is measured with the
constraints' ``BUFx2_ASAP7_75t_L`` driving the clock pin and with the 5%
derates, while the models are written with an ideal edge at the pin and no
derate. On ``cfg_clk`` the driver added about 24 ps at SS and 12 ps at FF in
R09 (table below), so the mean lies above the model's range at both
corners. R19's means with the driver, and the least and greatest pin
arrival, are 296.3 (240.1 to 348.1) and 177.8 (142.6 to 216.8) ps on
``clk`` at SS and FF, and 122.8 (117.8 to 124.2) and 71.0 (69.9 to 72.2) ps
on ``cfg_clk``.

R19 did not measure the arrival from an ideal edge at the pin. Release 1.1's
run of record (R09) did, and there the mean fell inside the model's range at
every corner. Its figures are given below for the size of the driver's
share, and they are release 1.1's, not release 2.0's.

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

The chip may use the budget below for its own part of each path, counted
from the mean clock arrival. The minimum port delay is 0 on every port, so
the chip's inputs to the block may change at the mean arrival, and the
block's outputs change no earlier. The block was closed with a
``BUFx2_ASAP7_75t_L`` driving every input and 4 fF on every output.

=============  ===========  =========  ==========================================
interface      clock        budget     ports
=============  ===========  =========  ==========================================
operand load   ``clk``      450 ps     ``ld_valid``, ``ld_data``, ``ld_ready``
operation      ``clk``      400 ps     ``op_valid``, ``op_data``, ``op_ready``
result         ``clk``      500 ps     ``res_valid``, ``res_data``, ``res_ready``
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
come from R19's views (``make view-report``), where each equals sign-off's
within 0.05 ps.

=============  ==========  ==========  =========  =========  ===
interface      setup SS    setup FF    hold SS    hold FF    run
=============  ==========  ==========  =========  =========  ===
operand load   +215.4 ps   +361.0 ps   +57.9 ps   +18.7 ps   R19
operation      +343.5 ps   +448.8 ps   +55.6 ps   +24.8 ps   R19
result         +25.7 ps    +227.7 ps   +56.4 ps   +22.7 ps   R19
register port  +2800.1 ps  +2880.5 ps  +42.5 ps   +16.0 ps   R19
scan chains    +134.9 ps   +234.5 ps   +48.4 ps   +32.6 ps   R19
scan chain 15  +2753.5 ps  +2835.2 ps  +173.4 ps  +109.8 ps  R19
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
  timed with ``dpu_shift_*.sdc`` and the netlist, which time ``scan_en``
  from its pin and hold ``scan_mode`` at 1. The delay from the ``scan_en``
  pin to its loads is given in section 7.
* Recovery and removal of the resets. ``rst_n`` and ``cfg_rst_n`` carry only
  a setup arc.
* The slew of the chip's driver. The constraints are scalar.

Bits 30 to 0 of ``op_data`` are unread and have no arc.

Most ports are registered at the pin, with only the port buffer and hold
buffers between the pin and the flop. The valid and request inputs pass
logic. Each of ``ld_valid`` and ``op_valid`` passes an AND gate and the scan
mux in front of its reset flop, and ``cfg_req`` passes the scan mux only.
``res_ready`` reaches the enables of the result FIFO's seven entry clock
gates and of its output register's clock gate. The longest of these paths
passes four gates and two inverters into an entry gate, and it is the
block's worst (+25.7 ps at SS in R19, as in sign-off). The delay inside the
block that the chip's budget must allow for is given below in ps, for the
worst port of each group. An input counts from the pin to the register's
data or enable pin, without its setup time. An output counts from the
register's clock pin to the pin, so it contains the clock-to-output delay
and the inverter after the flop's QN output. Inverters and buffers are not
counted as levels.

==========================================  ===========  ===============  =======  =======  ========  ===
ports                                       clock        pin to register  SS late  FF late  FF early  run
==========================================  ===========  ===============  =======  =======  ========  ===
``ld_data``                                 ``clk``      buffers          199.4    101.9    69.0      R19
``ld_valid``                                ``clk``      2 levels         150.9    78.6     70.5      R19
``ld_ready``                                ``clk``      buffers          293.6    152.8    132.2     R19
``op_data``                                 ``clk``      buffers          94.7     47.8     39.8      R19
``op_valid``                                ``clk``      2 levels         155.9    85.2     74.0      R19
``op_ready``                                ``clk``      buffers          198.9    98.2     85.1      R19
``res_ready``                               ``clk``      4 levels         279.0    149.9    72.7      R19
``res_valid``                               ``clk``      buffers          191.2    94.6     82.2      R19
``res_data``                                ``clk``      buffers          154.1    77.1     47.3      R19
``cfg_addr``, ``cfg_write``, ``cfg_wdata``  ``cfg_clk``  buffers          126.7    64.3     41.6      R19
``cfg_req``                                 ``cfg_clk``  1 level          90.0     49.6     43.7      R19
``cfg_ack``, ``cfg_rdata``                  ``cfg_clk``  buffers          135.0    68.8     51.6      R19
``scan_in``                                 both         buffers          194.3    103.7    75.2      R19
``scan_out``                                both         buffers          335.5    239.3    53.3      R19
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
``scan_en`` as its test enable. The chains of R19's final netlist are
given below.

=======  ===========  =====  ===
chain    clock        cells  run
=======  ===========  =====  ===
0 to 8   ``clk``      559    R19
9 to 14  ``clk``      558    R19
15       ``cfg_clk``  80     R19
=======  ===========  =====  ===

The test controls are set as below.

==========  ===========  =============  ====================
mode        ``scan_en``  ``scan_mode``  clocks
==========  ===========  =============  ====================
functional  0            0              1.000 ns and 5.0 ns
shift       1            1              10 ns each
==========  ===========  =============  ====================

``scan_mode`` holds every asynchronous reset inactive. The reset flops keep
their asynchronous reset and have a scan mux in front, because the ASAP7
scan flop has none. The order of the cells on each chain and which of them
shift inverted are recorded with the layout. Every chain was flushed in
shift mode on the final netlist of R19 without error
(``make scan-sim-final``).

``scan_en`` is timed in shift mode against the 3.0 ns budget of section 4,
from both clocks, and ``scan_mode`` is held at 1 there because it is static
during test. ``scan_en`` reaches its loads through a tree of 253 buffers and
inverters. The chip's own ``scan_en`` distribution must allow for the delay
below, in ps, from the edge at the pin (with a ``BUFx2_ASAP7_75t_L``
driving it) to each kind of load, and for the slack left inside the budget.

===============  =====  ========  ========  ========  ========  =========  =======  ===
load             count  SS early  SS late   FF early  FF late   setup SS   hold FF  run
===============  =====  ========  ========  ========  ========  =========  =======  ===
scan flop SE     8,002  111.7     668.3     63.1      430.1     +6066.1    +16.4    R19
clock gate SE    139    200.6     651.5     128.1     428.5     +6123.6    +167.9   R19
scan mux select  914    215.3     630.8     153.7     420.7     +6049.2    +108.8   R19
===============  =====  ========  ========  ========  ========  =========  =======  ===

The scan mux selects are the two select inputs of each of the 457 muxes in
front of the reset flops. The figures are from ``make scan-en-timing`` on
R19's final database with the flow's extraction. Sign-off's worst hold in
shift mode at SS, +25.2 ps, is the scan flop SE path above. Its worst at FF,
+10.7 ps, is the functional mode's worst path, in the error bound's delay
line.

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
routing trial does (``scripts/lef_trial.tcl``). In that trial on R19's
abstract a top level reaches every signal pin and routes 12 M7 wires across
the block on reserved tracks spread over its width, with no violation.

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
cross. The static drop limit is 2% per rail with 4 mW per SRAM. The drop
with these straps is given below, for the whole block and at the SRAMs.

=======  ===============  ===============  =====  ===
rail     worst drop       at the SRAMs     limit  run
=======  ===============  ===============  =====  ===
``VDD``  1.39% (9.7 mV)   1.22% to 1.25%   2%     R19
``VSS``  1.65% (11.5 mV)  1.64% to 1.65%   2%     R19
=======  ===============  ===============  =====  ===

The worst ``VDD`` drop lies at a clock buffer in the gap between
``u_obank1`` and ``u_obank2``, and the worst ``VSS`` drop at ``u_pbank1``.

9.3 Power at the workload
-------------------------

The power of the sustained workload of the specification, section 12, at
TT in functional mode with ``clk`` at 1.000 ns is given below. The activity
comes from a simulation without cell delays, so glitch power is left out.

=====================  =======  ===
part                   power    run
=====================  =======  ===
total                  58.8 mW  R19
SRAMs                  40.9 mW  R19
clock network          4.6 mW   R19
leakage                0.9 mW   R19
=====================  =======  ===

10. Estimates and open items
============================

The SRAM macro has an abstract layout and a typical-only timing and power
view. Its timing carries a 10% derate at every corner, DRC and LVS take it
as its LEF pins, and the drop analysis assumes 4 mW per SRAM. The SRAM
power, the total power and the drop are therefore estimates, and so are
the timing figures of paths through an SRAM. No port path passes through
an SRAM.

The items below are open in R19.

========================  ===================================================
item                      state in R19
========================  ===================================================
hold margin               Hold is met with +10.7 ps at FF, which meets the
                          block's own aim of 10 ps for flat timing at the
                          chip, with 0.7 ps to spare.
========================  ===================================================

11. The 1.0 GHz grade
=====================

Release 2.0 is the same block closed at 1.0 GHz, for chips that run the
tile at that clock. Its function, ports and their behaviour at the pins,
outline, pin positions, obstructions, M7 reservation, supply lines, SRAMs,
register port and test mode are those of release 1.2. It was closed with
release 1.2's RTL and pipeline by cell choice alone, and R19 signs it off at
1.000 ns with +25.7 ps of setup at SS and +10.7 ps of hold at FF. It also
serves a 900 MHz chip, because hold does not depend on the period.

11.1 Port budgets
-----------------

The ``clk`` interfaces keep their share of the period, because the chip's
logic on both sides of the boundary is re-timed for the same clock. The
room that a budget leaves inside the block is the period less the budget
and the 30 ps of setup uncertainty. The block's own part of each path must
fit in it, from the mean clock arrival through the register's setup time on
an input, and from the mean clock arrival to the pin on an output. The
budgets and rooms of both releases are given below in ps, with the least
setup margin at SS that R19 leaves inside the room of release 2.0. The
margins are those of section 4, and in shift mode sign-off's worst path.

=============  ===========  =====  ==========  ========  ==========  ========  ===========
interface      clock        share  budget 1.2  room 1.2  budget 2.0  room 2.0  margin, R19
=============  ===========  =====  ==========  ========  ==========  ========  ===========
operand load   ``clk``      45%    500         581       450         520       +215.4
operation      ``clk``      40%    445         636       400         570       +343.5
result         ``clk``      50%    555         526       500         470       +25.7
register port  ``cfg_clk``  40%    2000        2970      2000        2970      +2800.1
scan chains    ``clk``             500         581       500         470       +134.9
scan chain 15  ``cfg_clk``  40%    2000        2970      2000        2970      +2753.5
any (shift)    both         30%    3000        6970      3000        6970      +6049.2
=============  ===========  =====  ==========  ========  ==========  ========  ===========

The minimum port delay stays 0 on every port, and the hold uncertainty
stays 8 ps. Hold at the ports does not depend on the period, but it does
depend on the clock arrival (section 11.2).

A 900 MHz chip built for release 1.2 keeps its clock and budgets with
release 2.0. The block's own part of the load, operation and result paths
fits in 520, 570 and 470 ps, which leaves the chip 561, 511 and 611 ps at
1.111 ns, more than release 1.2's 500, 445 and 555 ps. With release 1.2's
budgets at 1.111 ns, the least setup margins at SS of these interfaces,
derived from R19's in section 4, are +276.4, +409.5 and +81.7 ps, against
R13's +305.1, +400.4 and +37.5 ps. The hold margins of section 4 apply at
either clock.

In release 2.0 ``res_ready`` still reaches the enables of the result FIFO's
entry clock gates, as in section 4, because cell choice closed that path at
1.0 GHz with +25.7 ps at SS. Its behaviour at the pins is unchanged.

11.2 Changes for a chip that used release 1.2
---------------------------------------------

What changes and what stays for a chip that used release 1.2 is given
below, with release 1.2's figures where they differ.

===================  ==========================================================
item                 release 2.0
===================  ==========================================================
``clk``              1.000 ns in functional mode, against 1.111 ns.
                     ``cfg_clk`` at 5.0 ns and shift mode at 10 ns are
                     unchanged.
port budgets         450, 400 and 500 ps on the operand load, operation and
                     result interfaces, against 500, 445 and 555 ps. The
                     register port, scan and shift budgets are unchanged
                     (section 11.1).
LEF abstract         Same outline, pins and obstructions, including the
                     reserved M7 tracks and the supply lines.
Liberty models       Same cell, buses, ports and arcs, on the same pins and
                     clocks, with new values.
mean ``clk``         296.3 ps at SS and 177.8 ps at FF (R19), 3.5 ps and
arrival              1.0 ps earlier than R13's 299.8 and 178.8 ps.
constraints          ``dpu_func_*.sdc`` at 1.000 ns with the new budgets.
                     ``dpu_shift_*.sdc`` time ``scan_en`` from its pin
                     against the shift budget, where release 1.2's held it
                     at 1 (section 7).
power                58.8 mW at the workload, 40.9 mW of it the SRAMs (R19),
                     against 55.5 and 39.3 mW at 900 MHz (R13). Both are
                     estimates.
static drop          1.39% on ``VDD`` and 1.65% on ``VSS`` (R19), against
                     1.22% and 1.58% (R13), under the unchanged limit of 2%
                     per rail with 4 mW per SRAM.
===================  ==========================================================

The view report (``make view-report``) compares release 2.0's views with a
committed table of release 1.2's. On R19's views it found the outline, the
Liberty cell, buses and ports equal, and 0 of 361 pins, 0 of 11 judged
obstruction layers (the routing and cut layers) and 0 of 546 model arcs
different. The obstructions on the four
implant layers (``LVTN``, ``LVTP``, ``SLVTN`` and ``SLVTP``) differ, because
the abstract writer copies the cells' implant shapes, which follow the
placement. They are listed and not judged, since no chip routes on them.

The chip balances its boundary flops to the block's mean ``clk`` arrival.
A later arrival in the block takes hold margin from the block's inputs, and
an earlier one from the chip's flops that capture the block's outputs. R13's
smallest port hold margin at FF is +13.4 ps, on the operand load, so a chip
balanced to release 1.2 that took views with an arrival 14 ps later would
fail hold on ``ld_valid`` by 0.6 ps. The arrival of release 2.0 is therefore
held within 8 ps of R13's at SS and FF. R19's arrival is 3.5 ps earlier at
SS and 1.0 ps earlier at FF, inside that aim, so the chip needs no
re-balancing. A chip that stays balanced to R13's arrival loses 3.5 ps of
setup margin at SS on the block's inputs, which leaves +22.2 ps on
``res_ready``, and 1.0 ps of hold margin at FF on the block's outputs, which
leaves +44.1 ps on ``res_data``.

A chip that used release 1.2 takes the steps below.

* It takes every view of section 1 from release 2.0, built together by
  ``make views`` from R19, and none from release 1.2.
* It re-times its paths to and from the block with these views, for
  ``clk`` at 1.000 ns with the budgets of section 11.1, or at 1.111 ns with
  release 1.2's budgets.
* It leaves the balance of its boundary flops as it is, because the
  arrival moved by less than the 8 ps aim.
