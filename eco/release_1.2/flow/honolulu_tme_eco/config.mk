# The ECO of release 1.2 runs on the frozen top's settings, in folders of its own.
include $(dir $(DESIGN_CONFIG))../honolulu_tme/config.mk

# ECO
# The new cells are repaired as the top was, with the same margins, and nothing else may change.
export ECO_CONSTRAINTS = $(PROJECT_FLOW)/scripts/top_constraints.tcl
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
