# jbr_link clock tree and the repair after it

# Liberty allows a fanout of 8 on every net, the tree's too, so the leaf clusters
# hold 8 sinks at most. CTS_ARGS replaces the stock flags, so it repeats them.
# The tree builder's obstruction mode moved every branch buffer of the west half
# out of the SRAM block to x = 1,700 to 1,830 um, 1,000 um from its leaves (0.98 ns
# of skew at slow). Without it, detailed placement moves those buffers only to
# the nearest rows beside the SRAMs.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -repair_clock_nets -apply_ndr none -no_obstruction_aware

# SRAM clock pins are taken off before the tree and hung on it after
export PRE_CTS_TCL  = $(LINK_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LINK_FLOW_DIR)/post_cts.tcl
export LINK_CLOCK_NDR = $(PROJECT_ROOT)/build/synth/grade/clock_ndr.tcl
export LINK_TRUNK_RULE = clock_trunk

# Repair runs in POST_CTS_TCL, once the port budgets follow the built tree.
# The flow has unset SDC_FILE by then, so the constraints go under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export LINK_TIMING_SDC        = $(LINK_SDC)
# The flow times both corners with the platform's nominal RC, while sign-off
# extracts with the kit's rules and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. Removal on the reset tree lost 0.07 ns from
# global route to the routed layout and another 0.015 ns at sign-off, and
# recovery lost 0.026 ns at sign-off, so repair keeps 0.12 ns of hold and
# 0.05 ns of setup.
export HOLD_SLACK_MARGIN      = 0.12
export SETUP_SLACK_MARGIN     = 0.05
