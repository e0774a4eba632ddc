.. ==========================================================================
.. r14_baseline_1ghz.rst  Release 1.2's routed database at 1.000 ns
.. ==========================================================================

=====================================
R14 Release 1.2 Re-timed at 1.0 GHz
=====================================

1. What ran
===========

R14 is release 1.2 rebuilt and then timed against the 1.0 GHz grade's
constraints, before any change to the design. Commit ``a6a97fe`` was cloned
afresh with ``build/`` linked to a new, empty folder, and ``make final`` ran
at the project's thread counts. Its ECO lines equal R13's::

    eco_extract.tcl: after: worst setup 38.42 ps at slow, worst hold 22.66 ps at slow, 10.43 ps at fast

The routed and extracted final database was then timed in sign-off's
functional mode, one session per corner, by ``scripts/worst_paths.tcl`` of
commit ``27ac77e``, with the constraints of the same commit::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs \
        DPU_DB=6_final.odb DPU_SPEF=$PWD/build/orfs/results/asap7/dpu/base/6_final.spef \
        DPU_SDC=<1.0 GHz dpu_func.sdc> DPU_WORST_COUNT=20 DPU_WORST_OUT=<report> \
        run RUN_SCRIPT=<worst_paths.tcl> RUN_LOG_NAME_STEM=retime_1ghz

The mean ``clk`` arrival at the registers came out as in R13, 299.8 ps at SS
and 178.8 ps at FF.

2. Result
=========

Setup at SS fails on 47 endpoints, with WNS -31.7 ps and TNS -499.2 ps.
Hold is met at both corners with no failing endpoint, and the worst FF hold
stays +10.4 ps, since hold does not depend on the period. The failing
endpoints are counted below by the units at the two ends of their worst path.

===================  ===================  =========
start unit           end unit             endpoints
===================  ===================  =========
exponent look-ahead  psum store           15
lane 0               error bound          8
beat control         error bound          8
op queue             op queue             5
register file        exponent look-ahead  5
exponent look-ahead  accumulator          5
result port          result queue         1
===================  ===================  =========

Of the report's path groups, only ``result in`` and ``clock-gate enables``
fail (one endpoint each, -18.5 ps). The accumulate loop keeps +240.2 ps, the
register-file read +186.5 ps, the SRAM reads +438.3 ps or more, and every
other port group +125 ps or more.

The worst of the 20 worst setup paths at SS are these (excerpt)::

    1   -31.7  u_op_queue.sq_rd_ptr[1]                       u_op_queue.n_fields[17]
    2   -25.2  u_regfile.g_lane[0].operand_q[25]             u_dot_path.u_exp_predict.required_s3[3]
    3   -24.9  u_dot_path.g_lane[0].u_mul_lane.lane_finite_s3 u_dot_path.u_error_bound.exp_max_pipe[2][2]
    13  -18.5  res_ready                                     u_result_queue.g_fifo[3].u_cg_entry.u_icg/ENA
    14  -18.4  u_op_queue.sq_rd_ptr[1]                       u_op_queue.op_ready
    19  -9.0   u_dot_path.u_exp_predict.shift_s9             u_dot_path.u_accumulator.acc_value[67]
    20  -7.7   u_dot_path.g_stage[9].ctl_q[21]               u_dot_path.u_error_bound.estimate_mant[5]

3. Cell choice or logic depth
=============================

Every failing path lies within 32 ps (3.2% of the period) of its limit, and
release 1.2's repair had stopped at 1.111 ns with 4.4% SLVT cells. The four
limiters that the grade's plan names are all present, at the expected
figures. None of them shows a depth that cell choice cannot cover, so the
closure went on with cell choice first, judged at placement and global
route (R15 and R16).
