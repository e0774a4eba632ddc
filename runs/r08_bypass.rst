.. ==========================================================================
.. r08_bypass.rst  Register-file bypass and the write-back mutant
.. ==========================================================================

=============================================
R08 Register-File Bypass and Write-Back
=============================================

1. Survivor
===========

Mutant 25 of the R06 sign-off survived the bench::

    survivor 25 (all): rtl/regfile.sv:97: 'wb_entry == addr_q' stuck at 1 in
    'wb_valid && wb_entry == addr_q', in the logic of u_regfile.g_lane[0].value

With the compare forced true, lane 0 takes the write-back value whenever an
entry write is presented. Only a cycle in which an entry write meets a lane 0
read of another entry can show the fault. A write-back that meets a read of
the same entry gives the same operand either way, so such a case would not
catch this mutant.

2. Reading
==========

The read mux of every lane has a bypass term for the group write of the
vector copy and one for the entry write of the write-back. The group write
meets the reads of the next row at every vector change that rides on a DOT,
as section 5 of the specification requires. The entry write never meets a
read. The DOT that writes back holds its write-back buffer until its last
read, and the first row of a later DOT, like a LOADVEC copy, is not issued
until every write-back has landed. The timing is given below for the last
row of a DOT with write-back, issued in cycle ``t``, with later results
already waiting in the buffer.

==========  ====================================================
cycle       event
==========  ====================================================
t + 3       cycle 1 of beat 0, first read of the row
t + 10      cycle 1 of beat 7, last read, hold released at the
            edge that ends it
t + 11      buffer drain starts
t + 12      first entry write lands (two cycles after the read)
L           last entry write lands
L + 1       earliest issue of a later DOT's first row
L + 4       its first read (four cycles after the landing)
==========  ====================================================

The rule and these gaps are now stated in the specification, section 5.1.
No order of operations allowed by the interface description makes a
write-back meet a read, so no directed case was added and the mutant is
equivalent under the ordering rules. The argument does not depend on the
lane count.

3. Simulation
=============

The 11 bench runs were repeated on the RTL with a monitor bound into the
register file, which counted the cycles in which each write port met a
read and the shortest gaps between reads and entry writes. They were then
repeated on a copy of the RTL with the mutation applied by hand. Neither the
monitor nor the mutated copy is part of the repository. The RTL results are
given below. The runs not listed have no write-back, and none of the runs
shows an entry write in the cycle of a read or of a group write.

================  ============  ===============  =========  =========
run               entry         group writes     read to    write to
                  writes        with a read      write      read
================  ============  ===============  =========  =========
random, seed 1    107           176 of 192       2          4
random, seed 2    107           176 of 192       2          4
hazards           67            48 of 48         2          4
reset_clk         36            116 of 116       2          4
reset_cfg         107           176 of 192       2          4
================  ============  ===============  =========  =========

The 16 group writes of the random runs that meet no read are copies on an
empty frame, with no DOT behind the LOADVEC yet. The shortest gaps are the
two and four cycles of the table in section 2.

======================  ====================  ====================
bench                   RTL                   mutant 25 applied
======================  ====================  ====================
11 runs                 11 pass               11 pass
======================  ====================  ====================

4. Not checked
==============

The argument was not proved formally. The monitor and mutant runs used the
project's SRAM model (``tb/models``), not the kit model that the sign-off
bench uses, and only the four-lane build was simulated.
