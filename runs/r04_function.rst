.. ==========================================================================
.. r04_function.rst  Bench, coverage and mutants on the RTL
.. ==========================================================================

=============================================
R04 Bench, coverage and mutants on the RTL
=============================================

1. Runs
=======

``signoff run signoff/dpu.toml --only lock,design,bench`` and ``--only
mutants,coverage`` were run on the RTL of the commit that adds this record.
The bench passed all 11 runs (44 s with the build) and printed
``FIGURE mac_per_lane_cycle 1.000``. Coverage and mutants passed::

    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 201 s

=========================  ==========  ======
figure                     result      bar
=========================  ==========  ======
lines                      99.6%       90%
branches                   99.6%       90%
mutants, all modules       28 of 30    26
mutants, control logic     17 of 20    14
=========================  ==========  ======

2. Survivors
============

Each survivor was read against the RTL and the specification. None of them
changes a result word or a handshake under the ordering rules, so no bench
case can catch it. They are listed here as weaknesses of the mutant bar, not
of the bench.

=======  ==========================================  ==================================
number   mutant                                      why no output changes
=======  ==========================================  ==================================
8        ``stage_valid[5]`` stuck at 1 in the        the restore register is loaded
         restore take of ``psum_store``              again while idle, but every
                                                     restoring row loads it at its own
                                                     beat 0 before use
25       write-back bypass compare of lane 0         a write-back never lands in the
         stuck at 1                                  cycle of a read, because a later
                                                     DOT waits until every write-back
                                                     has landed
98, 105  second save record of ``op_queue``          a restore is at least 16 cycles
         stuck                                       after any save two rows back, so
                                                     only the previous row's record can
                                                     hold it; the second record only
                                                     adds one idle cycle
103      ``copy_valid`` of ``load_unit`` not         matters only when ``rst_n`` falls
         reset                                       during a vector copy, after which
                                                     the register file is not defined
=======  ==========================================  ==================================

The hand-made mutants of the bench's own check (21 of 26 caught) left four
that point at case content: a restore right after a save of the same slot, a
write-back read by the next DOT, a restore rising four steps on a saved value
of at least 2^64, and saturation of the estimator. The first three are in
``hazards.txt`` and ``restore.txt`` in other forms. Saturation needs products
with ``emax`` of 504 or more, whose bound is 63 either way.
