# coiba_jbr global and detailed routing, included by config.mk

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/detail_route.tcl
export TOP_TRUNK_LAYERS      = Metal4-Metal5
# Lower guides of a trunk net reach this far past its pins (um), inside the
# trunk rule's allowance of 2 um (detail_route.tcl)
export TOP_TRUNK_PIN_MARGIN  = 1.2
export TOP_LINK_DIODE        = sg13g2_antennanp

# Every signal to u_link1 to u_link3 crosses the partitions above it on
# TopMetal1 alone. With the strip's balanced trees and hold buffers, global
# route left 822 overflows over the east of u_link0 until TopMetal1's layer
# adjustment went to 0 (global_route.tcl), since its tracks are already the
# sparse ones of tracks.tcl.
# The global router also narrows the clock corridor's Metal4 under the
# partitions' Metal5 obstruction, although the abstract leaves that Metal4 open
# and the partition draws nothing there. The spine at twice width and spacing
# then overflowed the corridor through the first 23 of 100 iterations. After 30
# the router drops the rule on the most congested nets (GRT-0273: the spine
# and a dozen of the strip's trunks) and ended clean in r16. On the views of
# layout r15 it still left 251 overflows (r18). The nets keep their rule in the
# database, so the detailed router routes them at double width.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# The stock repair after global routing runs in the functional mode: the flow's
# constraints leave scan_en and scan_mode free with the pad budget, where they
# miss by the whole budget, so global_route.tcl holds both at 0 for the repair
# and global_route_repair.tcl frees them again.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN             = 20

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
