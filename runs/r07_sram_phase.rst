.. ==========================================================================
.. r07_sram_phase.rst  SRAMs at one phase of the M7 supply pitch
.. ==========================================================================

=============================================
R07 SRAMs at one phase of the supply pitch
=============================================

1. Change
=========

R06 left the VSS drop at ``u_operand_banks.u_obank2`` at 2.27%, over the 2%
limit, because only two of the M7 VSS lines cross that SRAM where three
cross the others (runs/r06, section 4). ``flow/scripts/floorplan.tcl`` now
moves each SRAM pair's channel by less than half of the 5.76 um supply pitch,
so that the first VDD line lies 3.65 um inside the west SRAM and 1.49 um
inside the east one (36.72 um further, 2.16 um of phase less). Both leave
three VDD and three VSS lines inside the 16.72 um SRAM. The channels stay
20 um wide, and they move by at most 2.9 um.

``scripts/check_floorplan.tcl`` gained a check that counts, for each SRAM,
the M7 lines of each supply that are joined to its grid by M6-to-M7 vias
inside its outline. On R06's placed database it fails as it should::

    check_floorplan.tcl: FAIL 2 VSS lines on M7 reach u_operand_banks.u_obank2.u_macro, expected 3

2. Run
======

The flow ran from synthesis through global placement with the new
floorplan (``make check-floorplan`` into a folder of its own). The SRAMs now
sit at:

=========  ==================  ==================
SRAM       R06 x (um)          R07 x (um)
=========  ==================  ==================
obank0     10.351 to 27.071    9.102 to 25.822
obank1     47.071 to 63.791    45.822 to 62.542
obank2     82.441 to 99.161    83.982 to 100.702
obank3     119.161 to 135.881  120.702 to 137.422
pbank0     154.531 to 171.251  153.102 to 169.822
pbank1     191.251 to 207.971  189.822 to 206.542
=========  ==================  ==================

and the check passes on the floorplan::

    check_floorplan.tcl: pass every SRAM has at least 3 VDD and 3 VSS lines on M7 joined to its grid

Global placement ended at 7,328 um2 of cells (+1.79% in the placer), as in
R02. The design has not been routed with this floorplan yet, so the drop is
not measured again; the next full run (to GDS and sign-off) will give it.
