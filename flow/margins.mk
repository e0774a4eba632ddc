# ------------------------------------------------------------------------------
# margins.mk
# Timing repair margins for dpu, read from the clock tree stage on
# ------------------------------------------------------------------------------
#
# Kept apart from config.mk so that a change here reruns the flow from the
# clock tree and not from synthesis (the Makefile's content stamps).

# Hold is repaired before routing on estimated wires. See the specification,
# timing section, for the derivation.
export HOLD_SLACK_MARGIN = 10
