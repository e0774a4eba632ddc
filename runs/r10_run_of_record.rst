.. ==========================================================================
.. r10_run_of_record.rst  Clean rebuild with the held-wire ECO
.. ==========================================================================

==================
R10 Clean Rebuild
==================

1. Run
======

R10 is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit ``c984d27``, with ``build/`` linked to a new, empty folder outside
the checkout. No stage or stamp was carried over. It is the first build
with the ECO that keeps every other net's wires, the flow's 20% slew and
capacitance margin, and the reworked hand-off views (the two R10 probe
records). Sign-off ended with SIGNOFF FAIL on three checks (section 3), so
R10 does not sign off release 1.2, and ``runs/signoff.csv`` keeps R09's
figures.

The stage times below come from the content stamps and the logs.

==========================  ========  ==========================================
stage                       time      note
==========================  ========  ==========================================
synthesis                   1.3 min
floorplan                   1.5 min
global placement            4.4 min
detailed placement          4.6 min   repair_design with the 20% margin
clock tree                  6.7 min
global route                13 min    860 hold buffers, 0 overflow
detailed route              1 h 45 m  14 threads, peak 24.9 GB
ECO with extractions        9.7 min   detailed route 3.7 min on 14 threads
final report and GDS        5.9 min
views                       8.8 min   two model sessions, four constraint sessions
ECO wire check, sign-off    39 min    ``signoff run``, 8 jobs
own checks and reports      31 min    every own check passed
==========================  ========  ==========================================

From the empty folder to the views took 2 h 45 min, and the whole
``make signoff`` 3 h 54 min. It exited with an error because the sign-off
run failed.

2. Margin before routing and the ECO
====================================

With the 20% margin the flow's own repairs found more nets at placement
(29 slew and 2 capacitance violations, 73 buffers, against 16 and 35 in
R09) and after global routing (8 slew violations, 10 buffers). The
extracted route then had one pin over the slew limit, where R08's and
R09's had 71::

    eco_extract.tcl: before: worst setup 38.42 ps at slow, worst hold 2.62 ps at slow, 0.42 ps at fast
    eco_extract.tcl: before: 1 pins over their slew limit, 0 over their capacitance limit

The detailed route converged in seven passes, as R09's first route did::

    Number of violations = 14577  2170  1636  61  7  7  0

The ECO repaired slew with its own 20% margin and hold to 10 ps::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco.tcl: 10 cells new, resized or moved; 19 nets to route (0 whose wires the repair removed), 0 removed
    eco.tcl: 56623 routed nets held
    Number of violations = 87  23  4  0
    eco.tcl: detailed route of the changed nets took 219 s
    eco_extract.tcl: after: worst setup 38.42 ps at slow, worst hold 22.66 ps at slow, 10.43 ps at fast
    eco_extract.tcl: after: 0 pins over their slew limit, 0 over their capacitance limit

The wire check compared every signal net of the routed database and the
ECO's result::

    eco_wire_diff.py: 56708 signal nets before, 56717 after
    eco_wire_diff.py: 19 nets have other wires, 19 nets were changed by the ECO
    eco_wire_diff.py: pass, every net with other wires was changed by the ECO (0 changed nets routed to the same wires)

==============================  ===========  ===========
figure                          R09          R10
==============================  ===========  ===========
pins over the slew limit        71           1
before the ECO
cells changed by the ECO        28           10
nets routed again by the ECO    every net    19
ECO detailed route              89 min       3.7 min
worst FF hold after the ECO     +9.59 ps     +10.43 ps
(ECO's extraction)
==============================  ===========  ===========

3. Sign-off
===========

``signoff run signoff/dpu.toml --out build/signoff/dpu -j 8 --record``
ended::

    FAIL  routing      5 of 7 items passed, 1142 s
            fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _23749_ and _24517_ at 72.570 35.307 um, _23749_ and net4816 at 65.930 52.245 um, _26634_ and net12931 at 43.034 60.849 um and 1 more
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _03416_ and net4019 at 116.847 129.534 um
    FAIL  drc          3 of 4 items passed, 1438 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (55.07, 48.70) in dpu; stock blocks have none
    ERROR faults       7 of 8 items passed, 602 s
            error reserved_track_closed: the command fails without the fault: lef_trial: FAIL cannot read build/lef_trial/fault/dpu.lef
    SIGNOFF FAIL dpu (not signed off): 26 passed; failed: routing, drc, faults; not applicable: frozen, antenna, rebuilt, levels, record

Every marker of ``routing`` and ``drc`` lies between a net that the ECO
routed (``_23749_``, ``net12931``, ``net12935``, ``_03416_``) and a held
one. The ECO holds the other nets as special wires while the router runs,
and the router keeps corner spacing to regular wires only, so its own
count was 0. With every net regular again, ``drt::check_drc`` on the
ECO's result finds the markers (the two tried: ``Corner Spacing`` between
``_23749_`` and ``_24517_``, and between ``_03416_`` and ``net4019``). The
fault entry ``reserved_track_closed`` ran its command on a LEF that only
its build step writes, so the command could not pass without the fault.
The three misses were put in ``signoff/pending``. The fault entry's row was
removed after the release run (section 7).

The other checks passed. Their figures are given below.

=============  ==============================================================
check          R10
=============  ==============================================================
slack          setup +37.5 ps SS, +181.1 TT, +261.6 FF; hold +10.4 ps FF, +33.0 SS, +20.3 TT
electrical     0 pins over 0.32 ns; worst slew 0.2755 ns at ``scan_out_buf_10/Y`` (SS), worst load 13.8 fF
ir             VSS 1.58% (11.09 mV), the worst rail
lvs            pass
equiv, rtl     pass
bench          15 of 15
gatesim        22 of 22, synthesized and final netlists
coverage       lines 99.58%, branches 99.62%
mutants        28 of 30, control 17 of 20
goals          die 29,954 um2 (at most 29,955), 1.0 multiply-add per lane and cycle
cells          46,472 synthesized, 56,284 placed, 7,822.4 um2
power          55.50 mW at TT over the workload, 39.32 mW of it the SRAMs (estimate)
=============  ==============================================================

4. Hand-off views
=================

``make view-report`` compared the models' margins with sign-off's own port
slack (``timing/func/<corner>/sta.tsv``). The least of each interface is
given below, in ps, and every port's difference lies within 0.05 ps::

    view_report: PASS

=============  ===========  ====  =====  ========  ===========  ========  ===========
interface      clock        port  check  SS model  SS sign-off  FF model  FF sign-off
=============  ===========  ====  =====  ========  ===========  ========  ===========
operand load   ``clk``      in    setup  +305.1    +305.1       +439.7    +439.7
operand load   ``clk``      in    hold   +42.8     +42.8        +13.4     +13.4
operand load   ``clk``      out   setup  +323.0    +323.0       +441.8    +441.8
operand load   ``clk``      out   hold   +217.3    +217.3       +114.1    +114.1
operation      ``clk``      in    setup  +400.4    +400.4       +511.8    +511.8
operation      ``clk``      in    hold   +56.8     +56.8        +19.9     +19.9
operation      ``clk``      out   setup  +429.7    +429.7       +532.2    +532.2
operation      ``clk``      out   hold   +161.2    +161.2       +83.2     +83.2
result         ``clk``      in    setup  +37.5     +37.5        +261.6    +261.6
result         ``clk``      in    hold   +68.8     +68.8        +31.3     +31.3
result         ``clk``      out   setup  +342.2    +342.2       +433.0    +433.0
result         ``clk``      out   hold   +88.1     +88.1        +43.4     +43.4
register port  ``cfg_clk``  in    setup  +2803.1   +2803.1      +2882.1   +2882.1
register port  ``cfg_clk``  in    hold   +42.4     +42.4        +15.9     +15.9
register port  ``cfg_clk``  out   setup  +2826.5   +2826.5      +2898.9   +2898.9
register port  ``cfg_clk``  out   hold   +90.0     +90.0        +43.0     +43.0
scan chains    ``clk``      in    setup  +311.3    +311.3       +439.8    +439.8
scan chains    ``clk``      in    hold   +52.6     +52.6        +35.7     +35.7
scan chains    ``clk``      out   setup  +236.2    +236.2       +351.5    +351.5
scan chains    ``clk``      out   hold   +104.1    +104.1       +54.5     +54.5
scan chains    ``cfg_clk``  out   setup  +2747.7   +2747.7      +2842.2   +2842.2
scan chains    ``cfg_clk``  out   hold   +174.2    +174.2       +102.7    +102.7
=============  ===========  ====  =====  ========  ===========  ========  ===========

``make views-sdc-check`` timed the hand-off constraints in plain ``sta``
with the views, the kit's Liberty and the SRAM's only. Each figure equals
sign-off's to the printed 0.001 ps, and every register was clocked and
every endpoint checked in each of the four sessions.

=====  ======  ============  ==============  ==========  ==============
mode   corner  setup (ps)    sign-off (ps)   hold (ps)   sign-off (ps)
=====  ======  ============  ==============  ==========  ==============
func   SS      37.519        37.519          32.962      32.962
func   FF      261.602       261.602         10.427      10.427
shift  SS      6481.519      6481.519        32.962      32.962
shift  FF      6705.604      6705.604        10.427      10.427
=====  ======  ============  ==============  ==========  ==============

``make lef-trial`` routed R10's abstract in a top level::

    lef_trial: 1137 reserved M7 tracks, 12 crossed
    [INFO DRT-0199]   Number of violations = 0.
    lef_trial: 359 pin nets, 12 crossing nets, 4941.4 um of wire, 0 patches, 0 violations
    lef_trial: pass, 371 nets routed to the abstract build/views/dpu.lef

5. Own checks
=============

=======================  ================================================
check                    R10
=======================  ================================================
eco-wires                19 nets with other wires, 19 changed by the ECO
check-floorplan          all checks pass (placed database)
vt-share-final           SLVT share 4.4% of 56,284 cells
regfile-slack            setup +277.0 ps or more at SS, hold +19.0 ps or more at FF
scan-sim and -final      16 chains, 8,459 cells, 128 bits each, on both netlists
reset-x                  control outputs known 32 cycles after reset
latency                  14 cycles, limit 19
view-report              PASS
views-sdc-check          PASS, eight figures equal sign-off's
lef-trial                pass, 0 violations
throughput               1.000 multiply-adds per lane and cycle
=======================  ================================================

6. Worst paths
==============

``make worst-paths`` on R10's final database, extracted, one corner per
session, in ps. Paths through an SRAM rest on its typical-only view and
are estimates. The worst setup path of each group at SS is given below.

==================  ============  =======  =======================================================  ======================================================  =================  =================
group               check         slack    start                                                    end                                                     start unit         end unit
==================  ============  =======  =======================================================  ======================================================  =================  =================
accumulate loop     setup         +351.2   ``u_dot_path.u_accumulator.acc_value[16]$_DFF_P_/QN``    ``u_dot_path.u_accumulator.acc_value[67]$_DFF_P_/D``    accumulator        accumulator
regfile read        setup         +298.0   ``u_regfile.g_lane[0].addr_q[4]$_DFF_P_/QN``             ``u_regfile.g_lane[0].operand_q[23]$_DFF_P_/D``         register file      register file
regfile bypass      setup         +346.3   ``u_load_unit.copy_valid$_DFF_PN0_/QN``                  ``u_regfile.g_lane[0].operand_q[23]$_DFF_P_/D``         load unit          register file
SRAM read u_pbank0  setup         +708.7   ``u_dot_path.u_psum_store.u_pbank0.u_macro/rd_out[87]``  ``u_dot_path.u_psum_store.restore_data[87]$_DFF_P_/D``  SRAM u_pbank0      psum store
SRAM read u_pbank1  setup         +776.3   ``u_dot_path.u_psum_store.u_pbank1.u_macro/rd_out[87]``  ``u_dot_path.u_psum_store.restore_data[87]$_DFF_P_/D``  SRAM u_pbank1      psum store
SRAM read u_obank0  setup         +549.3   ``u_operand_banks.u_obank0.u_macro/rd_out[55]``          ``u_operand_banks.opa[55]$_DFF_P_/D``                   SRAM u_obank0      operand A mux
SRAM read u_obank1  setup         +556.9   ``u_operand_banks.u_obank1.u_macro/rd_out[29]``          ``u_operand_banks.opa[29]$_DFF_P_/D``                   SRAM u_obank1      operand A mux
SRAM read u_obank2  setup         +624.4   ``u_operand_banks.u_obank2.u_macro/rd_out[81]``          ``u_operand_banks.opa[81]$_DFF_P_/D``                   SRAM u_obank2      operand A mux
SRAM read u_obank3  setup         +560.2   ``u_operand_banks.u_obank3.u_macro/rd_out[32]``          ``u_operand_banks.opa[32]$_DFF_P_/D``                   SRAM u_obank3      operand A mux
operand load in     setup         +305.1   ``ld_data[94]``                                          ``u_load_unit.wr_data[94]$_DFF_P_/D``                   operand load port  load unit
operand load out    output setup  +323.0   ``u_load_unit.ld_ready$_DFF_PN0_/QN``                    ``ld_ready``                                            load unit          operand load port
operation in        setup         +400.4   ``op_data[48]``                                          ``u_op_queue.in_data[48]$_DFF_P_/D``                    operation port     op queue
operation out       output setup  +429.7   ``u_op_queue.op_ready$_DFF_PN0_/QN``                     ``op_ready``                                            op queue           operation port
result in           setup         +37.5    ``res_ready``                                            ``u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA``       result port        result queue
result out          output setup  +342.2   ``u_result_queue.res_valid$_DFF_PN0_/QN``                ``res_valid``                                           result queue       result port
register port in    setup         +2803.1  ``cfg_wdata[22]``                                        ``u_cfg_bridge.wdata[22]$_DFF_P_/D``                    register port      register bridge
register port out   output setup  +2826.5  ``u_cfg_bridge.cfg_rdata[18]$_DFF_PN0_/QN``              ``cfg_rdata[18]``                                       register bridge    register port
scan in             setup         +311.3   ``scan_in[5]``                                           ``u_load_unit.g_vec[2].group_q[52]$_DFF_P_/SI``         scan port          load unit
scan out            output setup  +236.2   ``u_op_queue.copy_group[0]$_DFF_PN0_/QN``                ``scan_out[7]``                                         op queue           scan port
clock-gate enables  setup         +37.5    ``res_ready``                                            ``u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA``       result port        result queue
==================  ============  =======  =======================================================  ======================================================  =================  =================

The ten worst setup paths at SS are given below.

====  =====  =====  =============================================================  =========================================================  =============  ===================
rank  check  slack  start                                                          end                                                        start unit     end unit
====  =====  =====  =============================================================  =========================================================  =============  ===================
1     setup  +37.5  ``res_ready``                                                  ``u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA``          result port    result queue
2     setup  +59.9  ``res_ready``                                                  ``u_result_queue.g_fifo[1].u_cg_entry.u_icg/ENA``          result port    result queue
3     setup  +62.6  ``res_ready``                                                  ``u_result_queue.g_fifo[2].u_cg_entry.u_icg/ENA``          result port    result queue
4     setup  +63.0  ``res_ready``                                                  ``u_result_queue.g_fifo[0].u_cg_entry.u_icg/ENA``          result port    result queue
5     setup  +64.5  ``res_ready``                                                  ``u_result_queue.g_fifo[5].u_cg_entry.u_icg/ENA``          result port    result queue
6     setup  +67.0  ``res_ready``                                                  ``u_result_queue.g_fifo[4].u_cg_entry.u_icg/ENA``          result port    result queue
7     setup  +79.3  ``u_op_queue.sq_rd_ptr[1]$_DFF_PN0_/QN``                       ``u_op_queue.n_fields[17]$_DFF_PN0_/D``                    op queue       op queue
8     setup  +85.8  ``u_regfile.g_lane[0].operand_q[25]$_DFF_P_/QN``               ``u_dot_path.u_exp_predict.required_s3[3]$_DFF_P_/D``      register file  exponent look-ahead
9     setup  +86.1  ``u_dot_path.g_lane[0].u_mul_lane.lane_finite_s3$_DFF_P_/QN``  ``u_dot_path.u_error_bound.exp_max_pipe[2][2]$_DFF_P_/D``  lane 0         error bound
10    setup  +87.5  ``u_dot_path.g_lane[0].u_mul_lane.lane_finite_s3$_DFF_P_/QN``  ``u_dot_path.u_error_bound.exp_max_pipe[2][4]$_DFF_P_/D``  lane 0         error bound
====  =====  =====  =============================================================  =========================================================  =============  ===================

The worst hold path of each group at FF is given below.

==================  ===========  ======  ==========================================================  ======================================================  =================  =================
group               check        slack   start                                                       end                                                     start unit         end unit
==================  ===========  ======  ==========================================================  ======================================================  =================  =================
accumulate loop     hold         +13.2   ``u_dot_path.u_accumulator.acc_value[5]$_DFF_P_/QN``        ``u_dot_path.u_accumulator.acc_value[8]$_DFF_P_/SI``    accumulator        accumulator
regfile read        hold         +17.9   ``u_regfile.entries[308]$_DFFE_PP_/QN``                     ``u_regfile.g_lane[2].operand_q[20]$_DFF_P_/D``         register file      register file
regfile bypass      hold         +19.0   ``u_load_unit.copy_data[87]$_DFF_P_/QN``                    ``u_regfile.g_lane[2].operand_q[23]$_DFF_P_/D``         load unit          register file
SRAM read u_pbank0  hold         +203.6  ``u_dot_path.u_psum_store.u_pbank0.u_macro/rd_out[41]``     ``u_dot_path.u_psum_store.restore_data[41]$_DFF_P_/D``  SRAM u_pbank0      psum store
SRAM read u_pbank1  hold         +161.6  ``u_dot_path.u_psum_store.u_pbank1.u_macro/rd_out[41]``     ``u_dot_path.u_psum_store.restore_data[41]$_DFF_P_/D``  SRAM u_pbank1      psum store
SRAM read u_obank0  hold         +245.3  ``u_operand_banks.u_obank0.u_macro/rd_out[78]``             ``u_operand_banks.opa[78]$_DFF_P_/D``                   SRAM u_obank0      operand A mux
SRAM read u_obank1  hold         +236.3  ``u_operand_banks.u_obank1.u_macro/rd_out[78]``             ``u_operand_banks.opa[78]$_DFF_P_/D``                   SRAM u_obank1      operand A mux
SRAM read u_obank2  hold         +174.0  ``u_operand_banks.u_obank2.u_macro/rd_out[105]``            ``u_operand_banks.opa[105]$_DFF_P_/D``                  SRAM u_obank2      operand A mux
SRAM read u_obank3  hold         +160.7  ``u_operand_banks.u_obank3.u_macro/rd_out[105]``            ``u_operand_banks.opa[105]$_DFF_P_/D``                  SRAM u_obank3      operand A mux
operand load in     hold         +13.4   ``ld_valid``                                                ``u_load_unit.in_valid$_DFF_PN0_/D``                    operand load port  load unit
operand load out    output hold  +114.1  ``u_load_unit.ld_ready$_DFF_PN0_/QN``                       ``ld_ready``                                            load unit          operand load port
operation in        hold         +19.9   ``op_valid``                                                ``u_op_queue.in_valid$_DFF_PN0_/D``                     operation port     op queue
operation out       output hold  +83.2   ``u_op_queue.op_ready$_DFF_PN0_/QN``                        ``op_ready``                                            op queue           operation port
result in           hold         +31.3   ``res_ready``                                               ``u_result_queue.res_valid$_DFF_PN0_/D``                result port        result queue
result out          output hold  +43.4   ``u_result_queue.res_data[35]$_DFF_P_/QN``                  ``res_data[35]``                                        result queue       result port
register port in    hold         +15.9   ``cfg_req``                                                 ``u_cfg_bridge.req_pin$_DFF_PN0_/D``                    register port      register bridge
register port out   output hold  +43.0   ``u_cfg_bridge.cfg_rdata[30]$_DFF_PN0_/QN``                 ``cfg_rdata[30]``                                       register bridge    register port
scan in             hold         +35.7   ``scan_in[4]``                                              ``u_load_unit.g_vec[3].group_q[20]$_DFF_P_/SI``         scan port          load unit
scan out            output hold  +54.5   ``u_dot_path.g_lane[1].u_mul_lane.sig_a_s3[4]$_DFF_P_/QN``  ``scan_out[2]``                                         lane 1             scan port
clock-gate enables  hold         +52.5   ``u_op_queue.lq_wr_ptr[1]$_DFF_PN0_/QN``                    ``u_op_queue.g_lq[3].u_cg_entry.u_icg/ENA``             op queue           op queue
==================  ===========  ======  ==========================================================  ======================================================  =================  =================

The ten worst hold paths at FF are given below.

====  =====  =====  ==================================================================  ==================================================================  =====================  =============
rank  check  slack  start                                                               end                                                                 start unit             end unit
====  =====  =====  ==================================================================  ==================================================================  =====================  =============
1     hold   +10.4  ``u_dot_path.u_error_bound.count_pipe[2][4]$_DFF_P_/QN``            ``u_dot_path.u_error_bound.count_pipe[3][1]$_DFF_P_/D``             error bound            error bound
2     hold   +10.6  ``u_dot_path.u_error_bound.exp_max_pipe[2][11]$_DFF_P_/QN``         ``u_dot_path.u_error_bound.exp_max_pipe[3][2]$_DFF_P_/D``           error bound            error bound
3     hold   +10.9  ``u_dot_path.u_error_bound.count_pipe[3][2]$_DFF_P_/QN``            ``u_dot_path.u_error_bound.count_pipe[3][5]$_DFF_P_/D``             error bound            error bound
4     hold   +11.3  ``u_operand_banks.we_q[2]$_DFF_PN0_/QN``                            ``u_operand_banks.u_obank2.u_macro/we_in``                          SRAM channel, operand  SRAM u_obank2
5     hold   +11.3  ``u_dot_path.u_error_bound.exp_max_pipe[2][9]$_DFF_P_/QN``          ``u_dot_path.u_error_bound.exp_max_pipe[3][0]$_DFF_P_/D``           error bound            error bound
6     hold   +11.3  ``u_operand_banks.opa[106]$_DFF_P_/QN``                             ``u_load_unit.copy_data[56]$_DFF_P_/SI``                            operand A mux          load unit
7     hold   +11.7  ``u_dot_path.u_error_bound.exp_max_pipe[2][16]$_DFF_P_/QN``         ``u_dot_path.u_error_bound.exp_max_pipe[3][7]$_DFF_P_/D``           error bound            error bound
8     hold   +12.1  ``u_op_queue.g_sq[3].entry_q[20]$_DFF_P_/QN``                       ``u_op_queue.g_sq[2].entry_q[25]$_DFF_P_/SI``                       op queue               op queue
9     hold   +12.3  ``u_dot_path.g_lane[0].u_mul_lane.prod_shifted[60]$_SDFF_PN0_/QN``  ``u_dot_path.g_lane[0].u_mul_lane.prod_shifted[55]$_SDFF_PN0_/SI``  lane 0                 lane 0
10    hold   +12.5  ``u_op_queue.b_row$_DFF_PN0_/QN``                                   ``u_operand_banks.valid_s0$_DFF_PN0_/D``                            op queue               operand A mux
====  =====  =====  ==================================================================  ==================================================================  =====================  =============

The hold figures at SS, the port delays and the clock arrivals are in
``build/reports/worst_paths.txt``, which is not committed.

7. Release run
==============

``signoff run signoff/dpu.toml --release --out <own folder> -j 8`` ran on
R10's database at commit ``6775dab``, with R10's uncommitted
``runs/signoff.csv`` in the clone. It took 36 minutes and ended::

    FAIL  routing      5 of 7 items passed, 1149 s
    FAIL  drc          3 of 4 items passed, 1580 s
    FAIL  faults       13 of 14 items passed, 512 s
            fail pending/*: nothing fails under the pending row dpu:faults: remove the row
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dpu (not signed off): 27 passed; failed: routing, drc, faults; not applicable: frozen, antenna, rebuilt, levels

All 13 own-check faults were caught, the corrected ``reserved_track_closed``
and the five that are planted only at a release among them. The pending
row for the fault entry was then removed. ``routing`` and ``drc`` failed
as in section 3.

8. Fix, first try
=================

The first try kept the held-wire route and added rounds to ``eco.tcl``.
After the route, with every net regular again, ``drt::check_drc`` was run
on the window of each routed net, and the nets of each marker between a
routed net and another net were to be routed once more with their saved
guides. Run on R10's routed database, the check in a fresh session on the
ECO's result found the five markers of sign-off among its window markers,
and only those five joined a routed net to another one. Inside the ECO's
own session it found none::

    eco.tcl: round 1: detailed route took 389 s
    eco.tcl: check after round 1: 0 markers between routed and other nets

The checker in the router's session works on the router's own copy of the
design, in which the held nets are still special. The try was not kept.

9. Fix, second try
==================

The second try checked the ECO's result in a session of its own, with the
same windows, and routed the marked nets in a further held-wire round, in
a session of its own as well. A marked net that had been held took its
guides from ``5_3_fillcell.odb``. It ran as a probe on a copy of R10's
results, outside the flow. The check found exactly sign-off's five
markers::

    eco_check.tcl: 19 routed nets checked, 5 markers between them and other nets, 9 nets to route again

The nine nets were routed again with every other net held (0 violations
after three passes, 159 s on 14 threads), and the five markers were gone.
The next check, however, found five new ones, each between a net of the
second round and another held net::

    eco_check.tcl: Corner Spacing bbox = (72.8820, 45.9790) - (72.9000, 45.9790) on Layer M3: net4915 net4708
    eco_check.tcl: 24 routed nets checked, 5 markers between them and other nets, 7 nets to route again

Each round meets the same blind spot of the router, so rounds alone are
not known to converge, and the try was not put in the flow. A third try
would keep the router off the held wires' corners, for example by
widening each held special shape by the corner spacing while the changed
nets are routed, and judge it with the same check. 