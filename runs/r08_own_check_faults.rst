.. ==========================================================================
.. r08_own_check_faults.rst  Own checks against planted faults
.. ==========================================================================

=========================================
R08 Own checks against planted faults
=========================================

1. Faults
=========

Every own check of the block must fail on a bad input that a real mistake
could produce. The ``[[fault]]`` entries at the end of ``signoff/dpu.toml``
plant one such input for each check in a copy of the project and its build,
either by a patch or by a build command that damages a built file in place.
The commands call the check scripts directly with relative paths, so no flow
stamp is read and nothing is rebuilt. The faults are listed in the table
below.

===============  ========================  ==============================================
check            fault                     planted input
===============  ========================  ==============================================
check-floorplan  sram_below_core_edge      u_obank2 moved 2 um south in 3_3_place_gp.odb
vt-share         slvt_logic_placed         every logic cell on its SLVT master, placed
vt-share-final   slvt_logic_final          every logic cell on its SLVT master, routed
regfile-slack    write_back_false_path     false path from ``u_result_queue.rf_wb_*``
scan-sim         scan_in_on_data_placed    SI of chain 5 cell 100 on its own D net
scan-sim-final   scan_in_on_data_final     the same link broken in 6_final.v
reset-x          fifo_count_without_reset  result FIFO count moved to a flop without reset
latency          result_retiming_stages    six result stages ahead of the result queue
===============  ========================  ==============================================

The SLVT swap leaves flops, clock gates, taps, fillers and decaps alone. The
broken scan link takes its cell from ``scan_chains.txt``, so it follows a
restitched netlist. The three entries that read 6_final files carry
``release = true``, and every entry that reads a built file over 1 MB names
it in ``needs``.

2. Runs
=======

Each check ran twice in a copy of the project whose build folder held only
the check's inputs, first clean and then with the entry's patch or build
command applied. Both runs used the entry's own command. The table below
gives the result of each pair.

===============  ==============================  ==========================================
check            clean                           fault
===============  ==============================  ==========================================
check-floorplan  all checks pass                 3 checks failed
vt-share         SLVT share 4.6%                 SLVT share 81.5% is above 25%
vt-share-final   SLVT share 4.6%                 SLVT share 84.0% is above 25%
regfile-slack    six ports timed                 write-back (32 bit) has no timed path
scan-sim         16 chains pass                  chain 5 with 68 errors, 3569 misplaced
scan-sim-final   16 chains pass                  chain 5 with 68 errors, 3569 misplaced
reset-x          32 cycles known                 res_valid unknown in 32 of 32 cycles
latency          14 cycles, limit 19             20 cycles
===============  ==============================  ==========================================

The failing lines, which the entries' ``says`` strings match, were::

    check_floorplan.tcl: FAIL u_obank2 top edge at 134.080 um, core top at 136.080 um
    check_floorplan.tcl: FAIL 7 rows reach into an SRAM halo
    check_floorplan.tcl: FAIL channel beside u_obank2 has no partial placement blockage
    Error: vt_share.tcl, 42 vt_share.tcl: SLVT share 81.5% is above 25%
    Error: vt_share.tcl, 42 vt_share.tcl: SLVT share 84.0% is above 25%
    report_regfile_slack.tcl: FAIL write-back (32 bit) has no timed path
    scan_shift_sim: FAIL 1 of 16 chains fail the flush or the order check
    reset_x_check: FAIL 32 of 32 cycles with an unknown control output
    latency_probe: FAIL latency 20 cycles is above the limit of 19

The clean runs ended with::

    check_floorplan.tcl: all checks pass
    vt_share.tcl: SLVT share 4.6%, within 25%
    write-back (32 bit)          38   1153      242.7       17.7  u_regfile.entries[689]$_DFFE_PP_/D
    scan_shift_sim: PASS 16 chains, 8459 cells, 128 bits each
    reset_x_check: PASS ld_ready, op_ready, res_valid, cfg_ack and scan_out known in 32 cycles after reset
    latency_probe: PASS 14 cycles, limit 19

3. Open points
==============

The placed database in the build folder is R06's and fails check-floorplan
even without a fault, because it predates the R07 floorplan::

    check_floorplan.tcl: FAIL 2 VSS lines on M7 reach u_operand_banks.u_obank2.u_macro, expected 3

The check-floorplan and placed vt-share pairs therefore ran on R07's placed
database. The routed pairs ran on R06's 6_final database, SPEF and netlist.
The check-floorplan fault will only turn a passing check into a failing one
once the build holds a placed database from the R07 floorplan.

Note that after the failed channel blockage, check_floorplan.tcl still prints
``pass partial blockages over the three channels``, because that line only
counts the channels.

The entries passed ``signoff validate``. They have not yet been run by a
sign-off run, which plants each fault itself.
