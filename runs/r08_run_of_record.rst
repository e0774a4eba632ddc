.. ==========================================================================
.. r08_run_of_record.rst  Clean-checkout run from RTL to sign-off
.. ==========================================================================

==============================
R08 Run of Record
==============================

1. Run
======

R08 is ``make signoff`` from a clean clone, with ``build/`` linked to a new,
empty folder outside the checkout. The clone started at commit ``1e5c058``
and ran the stages to detailed placement there. It was then updated to
``634a262`` (the pre-route hold margins of the specification, section 9.1)
before the clock tree, and to ``b065231`` after routing (the ECO's
extraction sessions and the report targets). Each update changed no input
of a stage already made, so the content stamps kept those stages, and the
final ``make signoff SIGNOFF_ARGS=--record`` ran at ``43e5203`` and later
commits that touched documents and the pending list only. The floorplan is
R07's, with every SRAM under three M7 lines of each supply.

The stage times are given below. The machine ran probes and scripts beside
the flow until detailed routing, so the times before it are upper bounds.

==========================  ===========  =============================
stage                       time         note
==========================  ===========  =============================
synthesis                   2 min        Yosys with read_slang, ABC
floorplan                   3 min        macros, taps, grid, M7 tracks
global placement            11 min       with scan stitching
detailed placement          8 min
clock tree                  12 min       4,703 hold buffers at 15 ps
global route                20 min       393 hold buffers, overflow 0
detailed route              130 min      14 threads, seven passes
ECO                         88 min       4 hold buffers, full reroute
final report and GDS        see sec. 5
views                       see sec. 5
sign-off and own checks     see sec. 5
==========================  ===========  =============================

2. Route
========

Global routing ended with no overflow, M2 at 40% and M3 at 28% of their
derated capacity, and 407,388 um of wire. The detailed route converged in
seven passes, 2 h 01 min of routing on 14 threads (peak 24.5 GB)::

    Number of violations = 14975  2268  1811  42  3  3  0

R06 took the same seven passes (14,832 to 0) on the same flow before the
SRAM shift.

3. Hold
=======

The clock tree stage repaired hold to 15 ps and the scan chain heads to
45 ps (section 9.1 of the specification), with 4,703 hold buffers, where
R06 inserted 4,661 at 10 ps. On the extracted route, with the flow's
constraints (``scan_en`` free), the ECO's first session read::

    eco_extract.tcl: before: worst setup 31.53 ps at slow, worst hold 1.65 ps at slow, 6.29 ps at fast

so no endpoint missed hold before the ECO, where R06 had 179 under 10 ps
and two below 0 at sign-off.

Measured again on R08 (``make hold-shift``), routing moved hold much as in
R06 between registers (worst -16.8 ps, 1% at -9.6 ps across leaves), and
the scan chain heads, now repaired to 45 ps, ended at +34.2 ps or more on
extracted wires, where R06's ended at -11.5 ps at FF in the flow's timing.

4. ECO
======

The ECO repaired the seven endpoints under its 10 ps target with four hold
buffers and rerouted ten nets. With extraction kept out of the routing
session (R08 record of the ECO probe), the second route behaved like an
unchanged database::

    Completing 30% with 243 violations.          (R06's ECO: 516564)
    Number of violations = 595  560  560  10  0  elapsed time = 01:17:35

Its after-session read::

    eco_extract.tcl: after: worst setup 24.05 ps at slow, worst hold 29.52 ps at slow, 5.78 ps at fast

The ECO works, but its cost and its aim do not match. The router's first
pass rips up and reroutes every net, not only the ten that changed, and so
it took as long as three passes of the first route and moved timing
everywhere: the worst FF hold went from +6.29 to +5.78 ps, below the 10 ps
that the ECO aimed at, on endpoints that it had not touched. An ECO that
keeps the other nets' wires (holding them as special nets while the
changed ones are routed) would fix that. It has not been tried.

5. Cell padding
===============

Cell padding for pin access on M2 was tried once beside the run, from R08's
global placement: one site on each side of every cell in detailed
placement, the clock tree and global route (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``),
everything else equal. It was judged at global route, as the table below
shows.

==================================  ==========  ==========
figure                              R08         padded
==================================  ==========  ==========
HPWL growth in legalization         3%          4%
hold buffers, clock tree            4,703       7,271
hold buffers, global route          393         1,025
global-route wire                   407,388 um  425,323 um
overflow                            0           0
flow setup WNS at global route      -0.18 ps    +5.3 ps
==================================  ==========  ==========

Padding spreads the cells, so the clock leaves grow and the hold repair
needs 3,200 more buffers, with 4.4% more wire. That is more load on the
layers that limit the route than the pin access on M2 could save, so the
padded design was not detail-routed, and its first-pass count is not known.

6. Sign-off
===========

``signoff run signoff/dpu.toml --record`` ran in full on the final database,
in both modes and at SS, TT and FF, with the pending list empty. It ended::

    SIGNOFF FAIL dpu (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, record

Setup is met with +34.5 ps at SS (+180 ps at TT, +258 ps at FF), and hold
with +5.8 ps at FF (+29.5 ps at SS, +18.4 ps at TT), in both modes. The
faults check planted the five own-check faults that need no routed database
and caught each. The miss is the slew limit::

    fail slew/func/SS: 71 pins over; worst _47906_/A1 0.3712 ns (at most 0.32)
    fail slew/func/FF: 52 pins over; worst _47906_/A1 0.3748 ns (at most 0.32)

64 of the pins are the ``A1`` inputs of AO21 cells on one net, which
``_45947_`` (``INVx8_ASAP7_75t_L``) drives to 109 loads in the result
queue's write-back buffer, with 73 to 88 fF of load. The rest lie on scan
port nets, where the wire between a south-edge pin and its port buffer is
long. R06 passed this check by 0.5 ps (0.3195 ns at ``scan_out_buf_14``).
The flow repairs slew on estimated wires with no margin, so a net at the
limit before routing can end over it. A trial in a scratch session swapped
the inverter to its SLVT twin, which has the same footprint. That is not
enough for the port nets, which need buffers and routing. The row
``dpu:electrical:slew/*`` now stands in ``signoff/pending``, and the next
run sets a slew margin for the flow's repair and repairs slew in the ECO.

7. Static drop
==============

The drop at each SRAM and the worst in the core, before (R06) and after the
SRAMs were moved to one phase of the M7 supply pitch (R08), are given below
(``make ir-by-macro``, 4 mW per SRAM, an estimate).

==================  ===========  ===========  ===========  ===========
instance            VDD R06      VDD R08      VSS R06      VSS R08
==================  ===========  ===========  ===========  ===========
``u_obank0``        1.21%        1.18%        1.58%        1.58%
``u_obank1``        1.22%        1.20%        1.59%        1.58%
``u_obank2``        1.27%        1.18%        2.27%        1.58%
``u_obank3``        1.19%        1.20%        1.56%        1.58%
``u_pbank0``        1.21%        1.18%        1.58%        1.58%
``u_pbank1``        1.24%        1.20%        1.60%        1.58%
worst in the core   1.40%        1.35%        2.27%        1.59%
==================  ===========  ===========  ===========  ===========

Every SRAM now lies under three M7 lines of each supply, and ``u_obank2``
reads like the others.

8. Own checks
=============

Every own check passed on the run of record's databases and netlists.

=======================  ================================================
check                    result
=======================  ================================================
floorplan and scan       ``check_floorplan.tcl: all checks pass``
SLVT share               4.4% on the final database
register-file ports      setup +252.0 ps or more at SS, hold +15.8 ps or
                         more at FF (the write-back port)
scan shift               16 chains, 8,459 cells, on the placed and the
                         final netlist
four-state reset         no control output unknown 32 cycles after reset
latency                  14 cycles, limit 19
views                    the LEF and both Liberty models pass every check
=======================  ================================================

9. Worst paths
==============

The worst setup path at SS of each group, on the extracted final database
in functional mode (``make worst-paths``), is given below, in ps. The full
report of each stands in ``build/reports/worst_paths.txt``.

::

    accumulate loop        349.5  accumulator to accumulator: u_dot_path.u_accumulator.acc_value[17]$_DFF_P_/QN -> u_dot_path.u_accumulator.acc_value[67]$_DFF_P_/D
    regfile read           252.0  register file to register file: u_regfile.g_lane[0].addr_q[4]$_DFF_P_/QN -> u_regfile.g_lane[1].operand_q[27]$_DFF_P_/D
    regfile bypass         292.5  load unit to register file: u_load_unit.copy_valid$_DFF_PN0_/QN -> u_regfile.g_lane[1].operand_q[27]$_DFF_P_/D
    SRAM read u_pbank0     671.9  SRAM u_pbank0 to psum store: u_dot_path.u_psum_store.u_pbank0.u_macro/rd_out[83] -> u_dot_path.u_psum_store.restore_data[83]$_DFF_P_/D
    SRAM read u_pbank1     684.6  SRAM u_pbank1 to psum store: u_dot_path.u_psum_store.u_pbank1.u_macro/rd_out[83] -> u_dot_path.u_psum_store.restore_data[83]$_DFF_P_/D
    SRAM read u_obank0     570.0  SRAM u_obank0 to operand A mux: u_operand_banks.u_obank0.u_macro/rd_out[17] -> u_operand_banks.opa[17]$_DFF_P_/D
    SRAM read u_obank1     607.4  SRAM u_obank1 to operand A mux: u_operand_banks.u_obank1.u_macro/rd_out[26] -> u_operand_banks.opa[26]$_DFF_P_/D
    SRAM read u_obank2     612.4  SRAM u_obank2 to operand A mux: u_operand_banks.u_obank2.u_macro/rd_out[33] -> u_operand_banks.opa[33]$_DFF_P_/D
    SRAM read u_obank3     563.8  SRAM u_obank3 to operand A mux: u_operand_banks.u_obank3.u_macro/rd_out[36] -> u_operand_banks.opa[36]$_DFF_P_/D
    operand load in        331.7  operand load port to load unit: ld_data[56] -> u_load_unit.wr_data[56]$_DFF_P_/D
    operand load out       323.0  load unit to operand load port: u_load_unit.ld_ready$_DFF_PN0_/QN -> ld_ready
    operation in           414.3  operation port to op queue: op_valid -> u_op_queue.in_valid$_DFF_PN0_/D
    operation out          419.1  op queue to operation port: u_op_queue.op_ready$_DFF_PN0_/QN -> op_ready
    result in               37.6  result port to result queue: res_ready -> u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA
    result out             345.0  result queue to result port: u_result_queue.res_valid$_DFF_PN0_/QN -> res_valid
    register port in      2798.6  register port to register bridge: cfg_wdata[22] -> u_cfg_bridge.wdata[22]$_DFF_P_/D
    register port out     2830.3  register bridge to register port: u_cfg_bridge.cfg_rdata[7]$_DFF_PN0_/QN -> cfg_rdata[7]
    scan in                329.8  scan port to register file: scan_in[1] -> u_regfile.entries[889]$_DFFE_PP_/SI
    scan out               216.4  op queue to scan port: u_op_queue.copy_group[0]$_DFF_PN0_/QN -> scan_out[7]
    clock-gate enables      37.6  result port to result queue: res_ready -> u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA
    worst overall 1         37.6  result port to result queue: res_ready -> u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA
    worst overall 2         59.8  result port to result queue: res_ready -> u_result_queue.g_fifo[5].u_cg_entry.u_icg/ENA
    worst overall 3         61.8  result port to result queue: res_ready -> u_result_queue.g_fifo[2].u_cg_entry.u_icg/ENA
    worst overall 4         63.3  result port to result queue: res_ready -> u_result_queue.g_fifo[4].u_cg_entry.u_icg/ENA
    worst overall 5         65.4  result port to result queue: res_ready -> u_result_queue.g_fifo[0].u_cg_entry.u_icg/ENA
    worst overall 6         65.6  result port to result queue: res_ready -> u_result_queue.g_fifo[1].u_cg_entry.u_icg/ENA
    worst overall 7         76.2  op queue to op queue: u_op_queue.sq_rd_ptr[1]$_DFF_PN0_/QN -> u_op_queue.n_fields[17]$_DFF_PN0_/D
    worst overall 8         91.8  exponent look-ahead to accumulator: u_dot_path.u_exp_predict.shift_s9$_DFF_P_/QN -> u_dot_path.u_accumulator.acc_value[67]$_DFF_P_/D
    worst overall 9         93.0  exponent look-ahead to accumulator: u_dot_path.u_exp_predict.shift_s9$_DFF_P_/QN -> u_dot_path.u_accumulator.acc_value[81]$_DFF_P_/D
    worst overall 10        94.6  exponent look-ahead to accumulator: u_dot_path.u_exp_predict.shift_s9$_DFF_P_/QN -> u_dot_path.u_accumulator.acc_value[79]$_DFF_P_/D

The worst paths of the block run from ``res_ready`` to the clock-gate
enables of the result FIFO. The accumulate loop keeps +349.5 ps and the
register-file read +252.0 ps. Sign-off's worst setup (+34.5 ps) is the same
``res_ready`` path, 3 ps apart from the flow's own timing.

10. Register-file ports
=======================

``make regfile-slack`` on the extracted final database printed::

    port                       from     to  setup SS  setup FF   hold SS   hold FF
    read lane 0                   3     32     274.9     606.2     224.6     112.9
    read lane 1                   3     32     252.0     592.6     206.8     116.0
    read lane 2                   3     32     297.8     588.0     156.9      95.0
    read lane 3                   3     32     302.7     641.9     146.6      78.2
    vector write (128 bit)      132   1153     292.5     603.3      67.5      29.0
    write-back (32 bit)          38   1153     287.5     638.0      45.4      15.8
