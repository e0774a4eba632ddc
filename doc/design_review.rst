.. ==========================================================================
.. design_review.rst  Review findings against the plan
.. ==========================================================================

=====================
Design Review Record
=====================

1. Scope
========

The plan was reviewed against the requirements before design work began.
Each finding below came with a failing case worked through the plan. The
plan was then fixed, and every fix is covered by a bench run, a script or a
flow run. Bench runs are named by their plusargs (``test=hazards``), and the
cases they read are in tests/cases/.

2. Findings
===========

The findings and their coverage are listed below. Severity is high where a
wrong result or a lost transfer follows, medium where a requirement is
missed, and low where the plan was inconsistent.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A LOADVEC dispatched while a 32-row DOT still reads the vector changes
       the vector under rows 1 to 31. A write-back of DOT X lands after a
       later LOADVEC. A DOT's own early write-back is read by its later rows.
     - high
     - Vector words are collected in a vector buffer and copied group by
       group at the read cycle of the next row. Write-backs wait in a
       32-entry buffer until the DOT's last read, and a later DOT or vector
       copy waits for them. Every row sees the vector as at issue.
     - ``test=hazards`` sequences (a) to (d), checked against the model
   * - R2
     - Slot 5 saved with 2^65 at E = 16 and restored against products at
       h = 17 and 19. A one-step reload discards the restored value.
     - high
     - The restore aligner shifts the restored value right by 0 to 80 bits,
       outside the loop, to the exponent of the row's first add. The restore
       is read at cycle 4 so its exponent meets the look-ahead of beat 0.
     - ``test=restore``, rises of 0 to 6 steps
   * - R3
     - The look-ahead was counted as 5 where the pipeline gives 3, and the
       headroom bound used a factor of 2 where the significand product
       reaches 4. A product needing a rise of 4 overflowed bit 81.
     - high
     - Look-ahead of 3 beats with a stage added before align, bounds on
       ``2^(e+2)``, flush beyond the look-ahead, overflow raise four adds
       after the check, with the proof in the specification (section 3.6).
     - ``test=restore`` rises of 3 to 5 steps and 64 beats of maximum
       products; the model's range assertion on every case
   * - R4
     - A zero operand with the subnormal exponent rule raised E and shifted
       out the real products (result 0.0 against 3.1e-29).
     - medium
     - Zero, NaN and infinite products take no part in the exponent
       prediction or the estimator.
     - ``test=restore`` and ``test=special``
   * - R5
     - With synchronous reset the ports kept accepting for up to three edges
       after ``rst_n`` fell, and those transfers were then lost.
     - medium
     - ``reset_sync`` asserts asynchronously, and the handshake flops and
       control state take it asynchronously.
     - ``test=reset_clk`` and ``test=reset_cfg``
   * - R6
     - ``rst_n`` cleared the clk-side acknowledge and read data while the
       ``cfg_clk`` side was about to sample them.
     - medium
     - Those registers clear only once the synchronized request is low, and
       the request synchronizer has no reset. ``rst_n`` only blocks new
       requests.
     - ``test=regs``, reset at several offsets after the acknowledge
   * - R7
     - A wide M7 strap needs 0.304 um and would cover a reserved track.
     - medium
     - M7 supply lines are 0.032 um wires on free tracks, and M5 and M6 carry
       the current.
     - scripts/check_floorplan.tcl and the sign-off IR check
   * - R8
     - Whole-operation ordering cost 8 idle cycles per vector change (0.992
       per lane per cycle).
     - medium
     - The vector buffer and the group-by-group copy let the next row start
       in the cycle after the last row of the previous DOT.
     - ``test=workload``, which prints the throughput figure
   * - R9
     - Three lanes give 32 / 33 = 0.970 per lane per cycle.
     - low
     - ``LANES`` is 2 or 4.
     - the first synthesis record under runs/
   * - R10
     - A read register in the SRAM channel delays operand A by one cycle
       against operand B.
     - low
     - No read register in the channel. SRAM data goes through the bank mux
       straight into operand A.
     - placed timing of the SRAM-to-operand path at SS; all bench runs
   * - R11
     - A minimum port delay equal to the maximum hid hold at the ports.
     - low
     - Minimum port delays are 0.
     - sign-off timing at FF in ``func``

3. Second review
================

A second review of the plan raised three more cases. They are listed below
with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A raise still pending when a row is saved is lost. A row saved at
       5.5 x 2^78 and restored at the same exponent wraps on its third add
       of 0.9 x 2^78. The stated peak of 1.25 x 2^80 left out the crossing
       add.
     - high
     - A row that ends at or above 2^79 is saved shifted right by 16 bits
       with E + 1, and the pending raise is dropped. The peak is 1.5 x 2^80
       (specification section 3.6).
     - ``test=restore``, saved-above-2^79 sequence; the model's range
       assertion
   * - S2
     - The result depended on idle cycles between beats, because the
       look-ahead counted cycles. A pause of the load port before a vector
       group changed a cancelling row's result from 0 to -16.
     - high
     - The exponent schedule is indexed by the beat inside the row, every
       row is issued without a gap, and every wait is taken before beat 0.
       Chained rows of one slot go through the save and restore path, so
       idle cycles between them change nothing.
     - ``test=hazards`` sequence (g) under random stalls of the load port;
       ``test=random`` with two back-pressure seeds
   * - S3
     - Chaining rows of one slot without a save made a later restore return
       A + B + C where program order gives A + C.
     - high
     - Every requested save is performed and finish leaves the saved state
       unchanged. A restore of a slot with a save in flight waits for the
       save to be written.
     - ``test=hazards`` sequence (f)

4. Review of the 1.0 GHz grade
==============================

The plan for the 1.0 GHz grade was reviewed before its RTL changes, with the
testbench, its cases and the reference model held at release 1.2. The review
raised the four cases below, which are listed with their fixes and
coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A row with -2^-298 in beat 0 and two products of 2^-176 with
       opposite signs in beat 4 gives 0x00000000 with a look-ahead of 3
       and 0x80000000 with 4. A required exponent split over two cycles
       with the selection left in place gives a look-ahead of 2, and a
       stage before the selection without a split gives 4. A stage between
       the selection and the add moves the raise by one add. The held cases
       need not contain such a row.
     - high
     - The look-ahead stays at 3 beats and the raise distance at 4 adds. No
       stage goes between a beat's exponent selection and its add. A split
       of the required exponent brings a data stage between the pre-shift
       and the selection, and the restore read and the start load move with
       the selection (specification section 2.1).
     - ``make lookahead`` (scripts/lookahead_bench.py): rows generated by
       the model with wide exponent spreads, flush boundaries, restores and
       overflow raises, run through the held testbench, unchanged, on the
       new RTL; seen to fail on a planted look-ahead of 4 (fault
       ``lookahead_four_beats``)
   * - G2
     - ``SLOT_WAIT`` is a fixed count, ``BEATS + 8``, with two cycles to
       spare. Three stages added ahead of the selection, with the restore
       read left in place, put a save in the cycle and bank of the restore
       read of its slot. The read wins, so the row restores the state from
       before the save.
     - medium
     - ``SLOT_WAIT`` is derived from stage numbers that the op queue and
       the datapath share. The restore read request stays three cycles
       before the selection.
     - ``make latency``: a restore issued at the earliest cycle after the
       save of its slot; seen to fail with a shortened ``SLOT_WAIT`` (fault
       ``slot_wait_short``)
   * - G3
     - A held testbench leaves no room for a failing run or a lost fault. A
       failing held run fails bench, gate-level simulation and mutants, and
       the release run admits no open item. New gated stages bring new
       mutant draws against R13's margins of 2 and 3 over the required
       counts. The planted fault ``reset_x_fifo_count.patch`` stops applying
       once ``result_queue.sv`` changes, and a fault that cannot be planted
       fails the release run.
     - medium
     - No held run may fail, and a change that fails one is reworked.
       Mutants run on every RTL change, with their counts in the run table.
       Fault patches are made again against the new RTL. A mutant that
       survives is listed as a miss, because the testbench is held and
       cannot gain a test.
     - bench, mutants and faults in each run; the release run
   * - G4
     - Drop-in views leave the clock insertion delay free. From R09 to R13
       the mean ``clk`` arrival moved by +12.1 ps at FF with the same RTL.
       R13's smallest port hold margin at FF is +13.4 ps, so a chip
       balanced to release 1.2 that takes views with an arrival 14 ps later
       fails hold on ``ld_valid`` by 0.6 ps.
     - medium
     - The mean ``clk`` arrival at SS and FF is on the drop-in list, within
       8 ps of R13's (299.8 ps and 178.8 ps). Otherwise the integration
       notes give the difference that the chip must re-balance.
     - ``make view-report``: the arrivals, the LEF's pins and obstructions
       and the Liberty arcs compared with a committed table of release 1.2
