.. ==========================================================================
.. index.rst  Run table
.. ==========================================================================

==========
Run Table
==========

Each run that decided something has a record in this folder. The table below
gives the last stage each run reached and its figures there. WNS and TNS are
setup at SS and hold is the worst hold slack at FF, in ps. Overflow is the
global-route overflow and DRC the detailed-route violation count. Area is the
standard-cell area in um2 without the SRAMs. Figures after placement use
estimated wires. R06's, R08's to R11's and R13's timing figures are sign-off's, on extracted
wires; R06's worst hold at any corner is -12.2 ps, at SS. From R14 on the clock is 1.000 ns.
R14 is R13's database timed by the worst-paths report in sign-off's functional mode. R15's
and R16's figures are that mode's on the flow's estimated wires, and their area is the flow's
design area less the six SRAMs, which counts the tap cells.

===  ===================  ===================  =====  =======  =====  ========  ======  ======
run  change               stage reached        WNS    TNS      hold   overflow  DRC     area
===  ===================  ===================  =====  =======  =====  ========  ======  ======
R01  first synthesis      synthesis            n/a    n/a      n/a    n/a       n/a     14,452
R02  scan, placement      detailed placement   +49    0        -14.5  n/a       n/a     7,327
R03  clock tree, no scan  first route pass     0      0        +10    0         12,840  n/a
R03  clock tree, scan     clock tree (failed)  -65    -23,755  n/a    n/a       n/a     n/a
R05  frozen, tree fixes   third route pass     +0.96  0        +6.9   0         1,608   7,798
R06  route to the end     GDS, full sign-off   +46.0  0        -7.8   0         0       7,798
R07  SRAMs on M7 phase    global placement     n/a    n/a      n/a    n/a       n/a     7,328
R08  run of record        GDS, full sign-off   +34.5  0        +5.8   0         0       7,797
R09  slew repair in ECO   GDS, full sign-off   +35.0  0        +9.6   0         0       7,799
R10  held-wire ECO        GDS, sign-off FAIL   +37.5  0        +10.4  0         1       7,822
R11  ECO spacing repair   GDS, full sign-off   +37.5  0        +10.4  0         0       7,822
R12  clean rebuild        route pass 1 (OOM)   n/a    n/a      n/a    0         14,577  n/a
R13  run of record        GDS, full sign-off   +37.5  0        +10.4  0         0       7,822
R14  1.2 timed at 1 GHz   GDS, re-timed        -31.7  -499.2   +10.4  0         0       7,822
R15  1 GHz constraints    clock tree           -12.3  -34.5    n/a    n/a       n/a     7,419
R16  scan_en budget       global route         0      0        n/a    0         n/a     8,070
R17  1 GHz full build     GDS, full sign-off   +25.7  0        +10.7  0         0       7,908
R18  run of record        GDS, full sign-off   +25.7  0        +10.7  0         0       7,908
R19  scan_en timed        GDS, full sign-off   +25.7  0        +10.7  0         0       7,908
===  ===================  ===================  =====  =======  =====  ========  ======  ======

The mutants check of every sign-off run since the last RTL change is given
below. The RTL of release 2.0 differs from release 1.2's only in the stage
numbers that the op queue and the datapath share (commit ``b82f945``), which
leave the synthesized netlist unchanged. The bars are 26 of 30 and 14 of 20.

===  ==========  ===========  ===================
run  all         control      survivors
===  ==========  ===========  ===================
R13  28 of 30    17 of 20     not recorded
R17  29 of 30    17 of 20     25, 98, 103, 105
R18  29 of 30    17 of 20     25, 98, 103, 105
R19  29 of 30    17 of 20     25, 98, 103, 105
===  ==========  ===========  ===================
