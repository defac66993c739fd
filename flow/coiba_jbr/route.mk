# coiba_jbr global and detailed routing, included by config.mk

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/detail_route.tcl
export TOP_TRUNK_LAYERS      = Metal4-Metal5
export TOP_LINK_DIODE        = sg13g2_antennanp

# Every signal to u_link1 to u_link3 crosses the partitions above it on
# TopMetal1 alone. With the strip's balanced trees and hold buffers, global
# route left 822 overflows over the east of u_link0 until TopMetal1's layer
# adjustment went to 0 (global_route.tcl), since its tracks are already the
# sparse ones of tracks.tcl. The iteration limit is only a margin.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The stock repair after global routing runs in the functional mode: the flow's
# constraints leave scan_en and scan_mode free with the pad budget, where they
# miss by the whole budget, so global_route.tcl holds both at 0 for the repair
# and global_route_repair.tcl frees them again.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN             = 20

# The global router's range reaches TopMetal2 (fastroute.tcl), and the detailed
# router would take its top layer from there.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -top_routing_layer $(MAX_ROUTING_LAYER) \
                             -drc_report_iter_step 5 -verbose 1

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
