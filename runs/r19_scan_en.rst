.. ==========================================================================
.. r19_scan_en.rst  scan_en timed in shift mode, clean build and sign-off
.. ==========================================================================

===========================
R19 Scan Enable in Shift
===========================

1. Cause
========

Up to release 2.0 at commit ``f18e9be`` no sign-off mode timed a path from
``scan_en``. The functional constraints hold it at 0 and the shift
constraints held it at 1, both by case analysis, and a timer starts no path
at a port held constant. Only the flow timed the net, with
``DPU_SCAN_EN_FREE`` set, so a change to its buffering would have passed
sign-off. ``make scan-en-timing`` on R19's final database with the shift
constraints of ``f18e9be`` printed::

    scan flop SE       8002     8002          -          -          -          -
    clock gate SE       139      139          -          -          -          -
    scan mux select     914      914          -          -          -          -
    FAIL 8002 of 8002 scan flop SE loads untimed, first u_dot_path.g_lane[1].u_mul_lane.carry_s4[17]$_DFF_P_/SE
      slow: no setup path from scan_en
      slow: no hold path from scan_en

at both corners, and the same with the functional constraints of sign-off.

2. Change
=========

Commit ``db42aab`` changes the constraints only:

* Shift mode no longer holds ``scan_en``. It is timed against the shift
  budget (3.0 ns at the 10 ns clocks, minimum 0) from its pin to every scan
  flop SE pin, scan mux select and clock-gate test enable, and the capture
  paths are timed at the shift clocks as well.
* ``scan_en`` counts from ``cfg_clk`` too. From ``clk`` alone its paths into
  chain 15 would fall under the crossing bound into ``cfg_clk`` and lose
  their hold check. The crossing bound from ``clk`` into ``cfg_clk`` (one
  period and no hold check) is now set in shift mode too, since the
  functional acknowledge and read-data paths are timed there.
* The flow gives ``scan_en`` the same ``cfg_clk`` reference, so that hold
  into chain 15 would be repaired. ``scan_mode`` stays held in both modes,
  because it is static during test.
* The hand-off shift constraints no longer hold the clock gates' SE pins at
  0, since ``scan_en`` is not held at 1 there.

Commit ``4c9ad33`` adds ``make scan-en-timing``. It fails when any load of
the tree has no timed setup or hold path, and fault ``scan_en_held`` plants
the old case analysis.

3. Run
======

R19 is one ``make signoff SIGNOFF_ARGS=--record`` of commit ``db42aab`` on a
fresh clone with ``build/`` linked to a new, empty folder under
``/var/cache``. It took 1 h 41 min (00:55 to 02:36), 40 min of it detailed
routing on 14 threads, with a documentation probe (Verilator, two threads)
running beside the route. It ended::

    PASS  slack        42 of 42 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 395 s
    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every own check passed. The layout is R18's: the flow's new
``cfg_clk`` reference for ``scan_en`` changed no cell. The placed cell
count (57,576), cell area (7,908.5 um2), wire length (320,613 um), the ECO's
24 nets with 0 spacing markers, and every functional slack, power and drop
figure equal R18's. The view report and the worst-paths report give R18's
figures.

4. Scan enable
==============

``make scan-en-timing`` at commit ``c9172d8`` on R19's build, one session
per corner on the flow's extraction. Delays in ps from the edge at the pin,
with its ``BUFx2_ASAP7_75t_L`` driver, through a tree of 253 buffers and
inverters::

    SS: 253 buffers and inverters in the tree
    kind              loads  untimed      setup       hold  min delay  max delay
    scan flop SE       8002        0     6066.1       25.2      111.7      668.3
    clock gate SE       139        0     6123.6      272.4      200.6      651.5
    scan mux select     914        0     6049.2      146.4      215.3      630.8
    FF: 253 buffers and inverters in the tree
    kind              loads  untimed      setup       hold  min delay  max delay
    scan flop SE       8002        0     6416.0       16.4       63.1      430.1
    clock gate SE       139        0     6425.0      167.9      128.1      428.5
    scan mux select     914        0     6412.8      108.8      153.7      420.7

The worst ``scan_en`` slack is +6,049.2 ps of setup at SS and +16.4 ps of
hold at FF (+25.2 ps at SS), so nothing needed repair and no ECO was made.
The worst hold path is the port buffer and one buffer into a lane's scan
flop SE pin. Sign-off's shift mode agrees: its worst SS hold, +25.2 ps, is
that path, and its worst SS setup, +6,049.2 ps, is ``scan_en`` through a
scan mux into ``u_cfg_bridge.cfg_rdata[28]``.

The sign-off figures that changed are given below.

================================  ================  =================
figure                            R18               R19
================================  ================  =================
paths from ``scan_en``            none              every load timed
shift setup, worst at SS          +6,525.7 ps       +6,049.2 ps
shift hold, worst at FF           +10.7 ps          +10.7 ps
timed endpoints                   35,425            43,566
exceptions                        18                19
excepted endpoints                298               17,494
================================  ================  =================

In both modes the worst FF hold path, +10.7 ps, runs from
``exp_max_pipe[4][1]`` to ``exp_max_pipe[4][10]`` in the error bound's delay
line (sign-off's hold reports of R19). The added exception is the crossing
bound from ``clk`` into ``cfg_clk`` in shift mode. The excepted endpoints
grow by the ``scan_en`` loads reached from the other clock's input delay,
which are bounded by the crossing exceptions, once for setup and once for
hold. Each of these loads keeps a full setup and hold check from the input
delay of its own clock.

5. The code commit
==================

``make signoff SIGNOFF_ARGS=--record`` at commit ``c9172d8``, which adds
``make scan-en-timing`` and its fault, on R19's build redid no flow stage,
took 32 min 47 s, renewed ``runs/signoff.csv`` and ended::

    PASS  faults       11 of 11 items passed, 262 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with every own check passing, ``make scan-en-timing`` among them. The hand-off
constraints gave sign-off's figures in plain ``sta``::

    views_sdc_check: shift SS setup hand-off  6049.187 ps  sign-off  6049.187 ps  difference  -0.000 ps  pass
    views_sdc_check: shift SS hold  hand-off    25.210 ps  sign-off    25.210 ps  difference  +0.000 ps  pass

6. Release run
==============

``signoff run signoff/dpu.toml --release --out <own folder> -j 8`` at commit
``da51936``, which adds these records and R19's ``runs/signoff.csv`` to
``c9172d8``, on R19's build took 16 min 34 s and ended::

    PASS  faults       19 of 19 items passed, 312 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The new fault was caught::

    scan_en_held: the command exited with 2 and printed 'scan flop SE loads untimed'

No flow input changed between ``db42aab`` and ``da51936``. Release 2.0 is
signed off on R19 at commit ``da51936``. The landing checks (``.ci/run``)
passed in 542 s on a fresh clone of ``c9172d8`` with an empty HOME, beside
the sign-off run of section 5.

``make signoff`` (without ``--record``) at commit ``c8bf021``, which changes
only documents and run records after ``da51936``, on R19's build redid no
flow stage, took 39 min 46 s, and ended with ``PASS  record  16 of 16 items
passed`` and ``SIGNOFF PASS dpu: 30 passed``, every own check passing and
``make`` exiting 0.
