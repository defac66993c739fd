# coiba_jbr clock tree settings, included by config.mk
# The tree builder gets the strip's own nets only, under the spine.

export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair after the tree, in the functional mode (clock_balance.tcl)
export TOP_REPAIR_SDC         = $(PROJECT_ROOT)/constraints/coiba_jbr/func.sdc
export HOLD_SLACK_MARGIN      = 0.05
