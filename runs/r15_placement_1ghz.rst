.. ==========================================================================
.. r15_placement_1ghz.rst  First placements at 1.000 ns
.. ==========================================================================

=================================
R15 and R16 Placement at 1.0 GHz
=================================

1. What ran
===========

Both runs took release 1.2's RTL and flow with the 1.0 GHz grade's
constraints (clock at 1.000 ns, port budgets of 450, 400 and 500 ps) from
synthesis through the clock tree and its timing repair, on 4 threads, in a
clone of their commit with ``build/`` linked to a folder of its own. R15 ran
commit ``f2ccfb7``. R16 ran commit ``27ac77e``, which changes only the
flow-only budget of ``scan_en``, and went on through global routing and its
repair.

Synthesis gave the same cell area as release 1.2 (14,452.5 um2), so the
netlist does not depend on the synthesis target between 1,111 and
1,000 ps.

2. R15: repair held on the scan enable
======================================

The flow times ``scan_en`` in functional mode, so that repair buffers its
8,600 loads. With the 500 ps budget of release 1.2, the net had 470 ps
inside the block, and the post-tree repair spent its passes on the clock
gates' test-enable pins::

    [INFO RSZ-0094] Found 1494 endpoints with setup violations.
           0* | ... | -113.468 | ... | u_dot_path.u_psum_store.u_cg_start.u_icg/SE
          234* | ... |  -58.962 | ... | u_op_queue.u_cg_s1.u_icg/SE
    tns max -273.06
    wns max -28.81

Timed as sign-off's functional mode (``scan_en`` held at 0) on the same
database, 7 endpoints failed, all on paths that the plan expected, and
repair never reached them:

=====================================================================  ==========  ======
path                                                                   endpoints   worst
=====================================================================  ==========  ======
``res_ready`` to the result FIFO's entry clock-gate enables            2           -12.3
register-file operand to ``u_exp_predict.required_s3``                 5           -8.7
=====================================================================  ==========  ======

``scan_en`` switches only in shift mode, where sign-off times it against
the 10 ns clock with its 3.0 ns budget. The flow-only budget was therefore
set to 0, which gives the net the whole clock period.

3. R16: cell choice closes placement and global route
=====================================================

With that change the post-tree repair found 14 failing endpoints and
closed them::

    [INFO RSZ-0094] Found 14 endpoints with setup violations.
    tns max 0.00
    wns max 0.00

In sign-off's functional mode the same database had 2 endpoints under
zero, ``res_ready`` to a FIFO entry enable at -5.1 ps and a sequencer entry
to ``op_ready`` at -4.2 ps, which is 0.5% of the period. Global routing had
no overflow (M2 40.1%, M3 28.6%, M4 20.7% used), and its repair found 16
endpoints and ended at +0.3 ps in the flow's view. In the functional mode
on global-route parasitics WNS and TNS were 0, and ``res_ready`` had
+1.7 ps. The SLVT share after the tree was 4.3%, and the median register
clock arrival after the tree 353.4 ps, against 353.7 ps in the rebuild of
release 1.2 at the same stage.

The table below compares the two runs after the clock tree.

======================================  =============  ===========
figure after the tree                   R15            R16
======================================  =============  ===========
failing endpoints found by repair       1,494          14
flow view, WNS / TNS (ps)               -28.8 / -273   0 / 0
functional mode, WNS / TNS (ps)         -12.3 / -34.5  -5.1 / -9.3
functional mode, failing endpoints      7              2
median register clock arrival (ps)      335.2          353.4
======================================  =============  ===========

4. Outcome
==========

Cell choice alone closes the 1.0 GHz grade at placement and global route,
with the SLVT share far inside its limit. No RTL change was asked for by
these reports, and the run to the routed database follows with release
1.2's RTL. The functional-mode figures came from an OpenROAD session that
read each stage's database with the platform's wire estimates, the
functional constraints and on-chip variation, not from the flow's own
report.
