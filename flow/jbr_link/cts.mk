# jbr_link clock tree and the repair after it

# Liberty allows a fanout of 8 on every net, the tree's too, so the leaf clusters
# hold 8 sinks at most. CTS_ARGS replaces the stock flags, so it repeats them.
# The tree builder's obstruction mode moved every branch buffer of the west half
# out of the SRAM block to x = 1,700 to 1,830 um, 1,000 um from its leaves (0.98 ns
# of skew at slow). Without it, detailed placement moves those buffers only to
# the nearest rows beside the SRAMs.
# Port budgets count from the mean arrival, and the derates act on the whole
# insertion delay of a port register's clock, since no path is shared with the
# reference register there. Repeaters every 200 um rather than 100 take the mean
# insertion from 2.19 to 1.68 ns at slow and widen the window between setup at
# slow and hold at fast of the north pin registers by about 0.05 ns.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 200
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -repair_clock_nets -apply_ndr none -no_obstruction_aware

# SRAM clock pins are taken off before the tree and hung on it after
export PRE_CTS_TCL  = $(LINK_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LINK_FLOW_DIR)/post_cts.tcl
export LINK_CLOCK_NDR = $(PROJECT_ROOT)/build/synth/grade/clock_ndr.tcl
export LINK_TRUNK_RULE = clock_trunk
# Cells of one trunk net stand at least a global routing cell (7.2 um) apart.
export LINK_TRUNK_CELL_SPACING = 8

# Repair runs in POST_CTS_TCL, once the port budgets follow the built tree.
# The flow has unset SDC_FILE by then, so the constraints go under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export LINK_TIMING_SDC        = $(LINK_SDC)
# Estimates from here on use the wire parasitics of parasitics.tcl, fitted to
# sign-off's extraction and scaled for each corner as sign-off scales them. With
# the platform's values, the north pin registers passed hold at global route by
# 0.007 ns and missed it at sign-off by 0.067 ns (r15); with the fitted ones the
# same database reads -0.063 ns. The margins cover what detailed routing adds.
export LAYER_PARASITICS_FILE  = $(LINK_FLOW_DIR)/parasitics.tcl
export LINK_RC_SCALE          = slow 1.12 fast 0.88
export LINK_VIA_OHMS          = Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export HOLD_SLACK_MARGIN      = 0.06
export SETUP_SLACK_MARGIN     = 0.05
