.. ==========================================================================
.. r06_routed.rst  Detailed route, final stages and GDS of the frozen design
.. ==========================================================================

=================================================
R06 Detailed route and GDS of the frozen design
=================================================

1. Run
======

R06 continued R05 from its global-route database (``5_1_grt.odb``). Between
the two runs only a comment in ``flow/config.mk`` changed, so the database
is the one that the committed flow builds. Detailed routing ran on 14
threads (``ROUTE_THREADS`` in the Makefile), then fill cells, the final
report, and the GDS merge.

2. Detailed route
=================

The router's first pass repeated R05 exactly (14,832 violations), which
shows that the route is reproducible at a fixed thread count. Left to run,
it reached no violation in the seventh pass::

    [INFO DRT-0199]   Number of violations = 14832.     pass 0, 25 min
    [INFO DRT-0199]   Number of violations = 2179.      pass 1, 36 min
    [INFO DRT-0199]   Number of violations = 1608.      pass 2, 25 min
    [INFO DRT-0199]   Number of violations = 48.        pass 3, 17 min
    [INFO DRT-0199]   Number of violations = 5.         pass 4, 6 min
    [INFO DRT-0199]   Number of violations = 5.         pass 5, 6 min
    [INFO DRT-0199]   Number of violations = 0.         pass 6, 12 min
    [INFO DRT-0267] cpu time = 21:56:03, elapsed time = 02:07:17, ... peak = 24798.27 (MB)

The first pass's violations were mostly at pin access on M2 (4,995
end-of-line keep-outs, 2,604 rechecks, 763 shorts) and were repaired in the
first three optimization passes. The route has 319,231 um of wire (M2
65,320, M3 105,024, M4 78,407, M5 25,111, M6 45,191, M7 176) and 508,011
vias. No antenna violation was found after routing::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With fill cells the design has 56% utilization (16,225 um2 of cells and
SRAMs in the core). Padding cells in detailed placement, planned in R05 to
cut the M2 keep-outs, was not needed and was not tried.

3. Timing after routing
=======================

The ECO stage (``flow/scripts/eco.tcl``) extracts the routed database and
times it with the flow's constraints. Setup was met with extracted wires, and
hold was not::

    eco.tcl: before: worst setup 7.10 ps at slow, worst hold -11.50 ps at fast
    [INFO RSZ-0046] Found 179 endpoints with hold violations.

The flow repairs hold to a 10 ps margin before routing, on wires estimated
from the global route, and the extracted clock leaves moved the hold slack
by up to about 20 ps. Timing repair inserted 156 hold buffers in the ECO.

Three ECO attempts failed, each for a reason of the script and not of the
design:

- Locking the placed cells before removing the fill cells kept the fillers,
  so no site was free and detailed placement failed on all 156 buffers
  (``DPL-0036``). The fillers are now removed first.
- The incremental global route stopped on congestion (``GRT-0116``), because
  the other nets' detailed wires fill many routing cells. The script now
  uses the flow's layer derating and ``-allow_congestion``, and leaves local
  congestion to the detailed router.
- The detailed route then read guides for every net (504,691), found no
  violation at 10% and 20% of its first pass, and then half a million::

      Completing 30% with 516564 violations.
      Completing 40% with 516564 violations.
      elapsed time = 00:10:43, memory = 23983.36 (MB).

  Repairing that many would cost as much as the route itself (two hours),
  so the run was stopped. The stage stays outside the chain to the final
  database (``make eco`` runs it) until its detailed route repairs only
  what the ECO changed.

Three probes followed, each stopped early:

- the unchanged ``5_3_fillcell.odb`` (which holds the global routes too),
  routed again in a fresh session on 6 threads;
- the same after an incremental global route with nothing changed, on 8
  threads (``[INFO GRT-0014] Routed nets: 0``);
- the ECO again on 14 threads, with the flow's layer derating left out of
  its global route.

The router's counts at each checkpoint of its first pass were:

=========================  =========  =========  ===========  ===========
run                        10%        20%        30%          40%
=========================  =========  =========  ===========  ===========
ECO, with derating         0          0          516,564      516,564
ECO, without derating      0          0          516,564      (stopped)
unchanged, router only     0          (stopped)
unchanged, empty GRT       0          (stopped)
=========================  =========  =========  ===========  ===========

The jump to the same 516,564 with and without the derating shows that the
derating is not the cause. The two probes without a change were stopped
before 30%, so it is not known whether an unchanged database shows the same
jump; that is the next probe. The probes also show that even a pass with
little to repair visits every routing tile, 25 minutes or more on 14
threads.

The final database is therefore the route of section 2 without an ECO.

4. Sign-off
===========

``signoff run signoff/dpu.toml`` ran in full on the final database, in both
modes (func and shift) and at SS, TT and FF. A first run found three faults
of the configuration, not of the design, which were mended before the run of
record:

- structure: bits 30 to 0 of ``op_data`` are unread. The operation word has
  no field there (interface, section 2), so they are listed under
  ``[[allow]]``.
- crossings: the register port's request registers take the names of the
  bridge outputs that they drive (``u_cfg_bridge.write``, ``addr``,
  ``wdata``), so the entry that named ``write_q`` and the like matched
  nothing, and 323 crossings were unlisted. The entry for the reset in shift
  mode matched nothing either, since shift mode is not searched.
- rtl: 44 registers differed from the RTL. Synthesis packs the error bound's
  delay lines ``count_pipe[4:9]`` and ``exp_max_pipe[4:9]`` two stages to a
  register word, and replaces bits 1 and 0 of the normalizer's
  ``exp_bias_s11``, which always load 1, by the constant. These are listed
  under ``[[retimed]]``; what they feed then rests on random runs (98 of
  26,412 compare points).

The run of record ends SIGNOFF OPEN, with two misses:

- hold: 2 of 17,309 endpoints, worst -12.2 ps at SS, -10.3 ps at TT and
  -7.8 ps at FF, the same in func and shift::

      Startpoint: scan_in[2] (input port clocked by clk)
      Endpoint: u_regfile.entries[394]$_DFFE_PP_
        0.2671 v input external delay
        0.3251 v u_regfile.entries[394]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        0.3200 ^ u_regfile.entries[394]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.3373   data required time
       -0.0122   slack (VIOLATED)

  The input delay counts from the mean clock arrival (267 ps); this leaf is
  clocked 53 ps later, and the port reaches the scan input through one
  buffer in 58 ps. The flow's ECO found the same kind of miss (section 3).
- IR drop: VSS 2.27% (15.9 mV) at the supply pins of
  ``u_operand_banks.u_obank2``; VDD 1.40% at worst. The other five SRAMs
  read 1.55 to 1.60% on VSS, so obank2's connection carries about 4.7 mV more
  than its neighbours'. The figure rests on 4 mW per SRAM and the SRAM's
  abstract, and is an estimate. A count of the supply vias over each SRAM
  in the final database (an openroad session, not committed) gives the
  cause: 48 M6-to-M7 VSS vias over every SRAM but obank2, which has 32.
  The M7 supply pairs repeat every 5.76 um and an SRAM is 16.72 um wide, so
  two or three VSS lines cross it by where it sits. Over obank1
  (x 47.071 to 63.791) they run at 47.376, 53.136 and 58.896 um; over
  obank2 (x 82.441 to 99.161) only at 87.696 and 93.456 um, the next ones
  (81.936 and 99.216 um) falling just outside it.

Setup is met with +46.0 ps at SS (+186 ps at TT, +266 ps at FF). Equivalence
with the synthesized netlist, the bench (15 items), gate-level simulation,
coverage (99.6% of lines and branches), mutants (28 of 30, 17 of 20 control),
placement, macros, grid, routing, electrical rules, clocks, LVS (metal and
vias traced to every pin; the kit has no device deck) and DRC (62 of the
die's 308 windows; 24,007 markers of rules that stock blocks break too are
not judged) pass. The kit has no antenna rules; the router's check found no
violation. Power at the workload is 55.4 mW, 39.3 mW of it in the SRAMs
(estimate).

5. Own checks
=============

On the final database and netlist:

====================================  ==========================================
check                                 result
====================================  ==========================================
SLVT share (``vt-share-final``)       2,444 of 53,705 cells, 4.6%
scan flush (``scan-sim-final``)       16 chains, 8,459 cells, 128 bits each, 0 errors
register-file ports (extracted)       read lanes: setup +171.9 to +269.1 ps at SS,
                                      hold +98.4 ps or more at FF; writes: setup
                                      +242.7 and +350.7 ps, hold +16.9 and +17.7 ps
four-state reset (``reset-x``)        no control output unknown after reset
latency (``latency``)                 14 cycles, limit 19
floorplan (``check-floorplan``)       all checks pass
====================================  ==========================================

6. Next
=======

The hold miss needs either the ECO's detailed route to reroute only the
changed nets, or a hold margin in the flow that covers what routing moves
(the ECO saw up to about 20 ps) and a new route. The VSS drop needs the SRAMs placed
at one phase of the 5.76 um supply pitch, so that three VSS and three VDD
lines cross each.
