# ------------------------------------------------------------------------------
# margins.mk
# Repair margins for dpu, read from placement on
# ------------------------------------------------------------------------------

# Hold is repaired before routing on wires estimated from the global route.
# Routing then moved hold slack by up to 19 ps between registers and 22 ps at
# the SRAM inputs, 99% of endpoints within 12 ps. The post-route ECO repairs
# what is left to 10 ps. The specification's timing section gives the figures.
export HOLD_SLACK_MARGIN = 15

# The scan chain heads lost up to 31 ps, since the estimate overrates the long
# wire from the port, so they get 30 ps on top.
export DPU_SCAN_IN_HOLD_MARGIN = 30

# Target of the post-route ECO, kept for flat timing at the chip, which reads
# hold inside a block up to 6 ps worse.
export DPU_ECO_HOLD_MARGIN = 10

# Slew and capacitance are repaired to 20% under their limits wherever the
# flow runs repair_design, at placement and after global routing. R08's
# extracted route read up to 16% over the slew limit on a net that the
# estimate had placed under it (specification, section 9.2).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
