.. ==========================================================================
.. r17_route_1ghz.rst  First full build and sign-off at 1.000 ns
.. ==========================================================================

=====================================
R17 Full Build and Sign-off at 1 GHz
=====================================

1. What ran
===========

R17 is one ``make signoff SIGNOFF_ARGS=--record`` of commit ``3a2a05b`` on
a fresh clone with ``build/`` linked to a new, empty folder. The commit
holds release 1.2's RTL (with the stage numbers shared by the op queue and
the datapath, which leave the netlist unchanged), the 1.0 GHz constraints
with the flow-only ``scan_en`` budget of R16, the look-ahead rows and the
save-to-restore case. It ran from 15:44 to 17:09 (1 h 24 min), with other
simulations beside it on up to four cores.

2. Flow
=======

The tree and global route came out as in R16. The post-tree repair found
14 failing endpoints, and the global-route repair 16, and both closed
them. Global routing had no overflow. The detailed router converged in five
passes::

    [INFO DRT-0199]   Number of violations = 15323.
    [INFO DRT-0199]   Number of violations = 2285.
    [INFO DRT-0199]   Number of violations = 1676.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted route the ECO found only hold and one slew pin to
repair, and its spacing check found no marker at the first try, so no net
whose pins did not change was routed again::

    eco.tcl: before: worst setup 24.43 ps at slow, worst hold 7.57 ps, 1 pins over their slew limit, 0 over their capacitance limit
    eco.tcl: 12 cells new, resized or moved; 24 nets to route (0 whose wires the repair removed), 0 removed
    eco_spacing.tcl: 24 nets listed by the ECO, 24 with wires checked, 0 markers between them and other nets
    eco_extract.tcl: after: worst setup 24.84 ps at slow, worst hold 28.00 ps at slow, 10.67 ps at fast
    eco_wire_diff.py: 24 nets have other wires, 24 nets were changed by the ECO (24 whose pins changed, 0 neighbours routed again for spacing)

3. Sign-off
===========

Sign-off passed at 1.000 ns::

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of the commit passed as well (``make signoff`` exited 0).
The plan's four limiters moved as below, in ps at SS. R14 is release 1.2's
database at 1.000 ns.

=========================================================  =======  =======
path                                                       R14      R17
=========================================================  =======  =======
``res_ready`` to a result FIFO entry clock-gate enable     -18.5    +25.7
op queue ``sq_rd_ptr`` to ``n_fields``                     -31.7    > +48.6
register-file operand to ``required_s3``                   -25.2    +47.5
``lane_finite_s3`` to the error bound's ``exp_max_pipe``   -24.9    +47.7
worst setup, any path                                      -31.7    +25.7
failing setup endpoints                                    47       0
worst hold at FF                                           +10.4    +10.7
=========================================================  =======  =======

The SLVT share of the final database is 4.2%. The mean ``clk`` arrival at
the registers is 296.3 ps at SS and 177.8 ps at FF, 3.5 ps and 1.0 ps
before R13's. Power at the workload is 58.8 mW, 40.9 mW of it the SRAMs
(estimate), and the static drop is 1.39% on VDD and 1.65% on VSS
(estimate). The mutants check caught 29 of 30 and 17 of 20, with the
survivors of release 1.2 (25, 98, 103 and 105).

4. Not run in R17
=================

The drop-in comparison of the views with release 1.2 and its two planted
faults came after commit ``3a2a05b``. The comparison of commit
``12f9098`` was run afterwards on R17's build and passed: 0 of 361 pins,
0 of 11 judged obstruction layers and 0 of 546 model arcs differ, and the
mean arrivals differ by -3.5 ps at SS and -1.0 ps at FF.
