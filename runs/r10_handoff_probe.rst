.. ==========================================================================
.. r10_handoff_probe.rst  Hand-off views tried on R09's database
.. ==========================================================================

===========================================
R10 Probe: Hand-off Views on R09's Database
===========================================

The hand-off views of release 1.1 were read as a chip team reads them.
Every probe here ran on R09's final database and sign-off results, in
scratch work areas. The views of R10 are made by the same scripts, and
its run record gives their tables.

1. Liberty models
=================

The models of R09 were optimistic on hold. The timer's model writer
(``write_timing_model``) leaves the constraints' 5% derates out, so every
arc is nominal. For ``ld_data[1]`` at SS the derated timer gave a capture
clock of 271.34 ps late, data of 114.07 ps early and a library hold of
-9.20 ps, a hold constraint of 148.1 ps. The model held::

    hold_rising rise_constraint 129.14511

which is the same sum with the derates taken off (258.4 - 9.2 - 120.1).
Two smaller causes add to it. Sign-off counts a port delay from the
reference register's early arrival for ``-min`` and its late arrival for
``-max``, and it counts the ``BUFx2_ASAP7_75t_L`` input driver into the
block's part of the path, which the model session had switched off.

``flow/scripts/views.tcl`` now writes the nominal model, then finds each
budgeted port's worst derated setup and hold path for each transition,
with the driver and the 4 fF load, and sets the arc so that the margin
counted from the mean clock arrival equals that slack. Late clock-to-output
arcs stay in ``dpu_<corner>.lib``, and the early ones go to
``dpu_<corner>_min.lib``, because a Liberty cell holds one such arc.

``scripts/view_report.py`` now compares each interface's model margin with
sign-off's per-port slack (``timing/func/<corner>/sta.tsv``) and fails
where the model's is larger or more than 5 ps smaller.

================================  ===========================  ================
models                            interfaces at SS and FF      result
================================  ===========================  ================
R09 (nominal arcs)                42 checks out, worst SS      FAIL
                                  operand load in hold,
                                  +144.2 against +64.0 ps
rewritten from R09's database     every difference within      pass
                                  0.05 ps
rewritten, FF hold 20 ps lower    model above sign-off         FAIL (the fault)
================================  ===========================  ================

2. Hand-off constraints
=======================

The constraints of each mode and corner are written by ``write_sdc`` from
the final database, with each port delay's reference register resolved to
a number. ``scripts/views_sdc_check.tcl`` reads them in plain ``sta`` with
only the views, the kit's Liberty and the SRAM's, and compares worst setup
and hold with sign-off's.

Functional mode matched at once. Shift mode did not, because OpenSTA takes
the kit's clock gate with SE held at 1 as passing a falling edge only,
and 14,380 endpoints behind the gates went unchecked::

    Warning: There are 14380 unconstrained endpoints.

The shift constraints now hold the gates' SE pins at 0. With ENA unknown,
the gate then passes the clock as the gate opened by SE does, and its ENA
checks stay. The check also fails on any unclocked register or unchecked
endpoint. The figures below are in ps.

=====  ======  =====  ============  ========  ==============
mode   corner  check  before (ps)   after     sign-off (ps)
=====  ======  =====  ============  ========  ==============
func   SS      setup  35.010        35.010    35.010
func   SS      hold   29.511        29.511    29.511
func   FF      setup  258.037       258.037   258.037
func   FF      hold   9.587         9.587     9.587
shift  SS      setup  6474.361      6479.009  6479.009
shift  SS      hold   36.004        30.209    30.209
shift  FF      setup  6698.243      6702.036  6702.036
shift  FF      hold   10.560        9.587     9.587
=====  ======  =====  ============  ========  ==============

3. The abstract in a chip-level route
=====================================

``scripts/lef_trial.tcl`` places the abstract 8.64 um inside a top level,
routes a net from the top's edge to every one of the 359 signal pins, and
routes 12 M7 nets across the block on reserved tracks spread over its
width. It requires 0 violations, every net connected, pin nets entering
the block only within their pin, and each crossing on M7 at its own track
over the full height.

On R09's abstract every pin was reached, but no crossing used its track.
Each M7 obstruction between two reserved tracks was one rectangle 0.096 um
wide, and a shape wider than 0.033 um needs 0.072 um of spacing, where a
wire on the reserved track has 0.032 um. The router jogged to M8 or ran
round the block. ``views.tcl`` now closes each other track with a
minimum-width obstruction of its own. The global router also widens every
macro obstruction by the largest M7 spacing and so sends the crossings
round the block, so the trial gives each crossing a straight guide, as a
chip plans its buses. The integration notes say so.

==================================  ==========  ========  ===============  ======
abstract                            violations  pin nets  crossings        result
==================================  ==========  ========  ===============  ======
R09                                 0           359       round the block  FAIL
R09, straight guides                4,791       359       none             FAIL
rewritten from R09's database       0           359       12 on track      pass
rewritten, one track closed         not routed            not routed       FAIL
==================================  ==========  ========  ===============  ======

The count of 4,791 is the router's first pass. It was still at 20 after
five passes when the trial was stopped.

The rewritten abstract gave::

    [INFO DRT-0199]   Number of violations = 0.
    lef_trial: 359 pin nets, 12 crossing nets, 4941.4 um of wire, 0 patches, 0 violations
    lef_trial: pass, 371 nets routed to the abstract .../views/dpu.lef

The trial first checks every reserved track of the abstract against the
width-dependent spacing and stops with a FAIL line on a closed one, so a
closed track fails in seconds. Only 12 of the 1,137 tracks are routed
across. The pins are reached by straight top-level wires, without cells,
so jogged approaches are not tried.
