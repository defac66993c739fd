# coiba_jbr global and detailed routing, included by config.mk

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/detail_route.tcl
export TOP_TRUNK_LAYERS      = Metal4-Metal5
# Lower guides of a trunk net reach this far past its pins (um), inside the
# trunk rule's allowance of 2 um (detail_route.tcl)
export TOP_TRUNK_PIN_MARGIN  = 1.2
export TOP_LINK_DIODE        = sg13g2_antennanp
# The spine down the clock corridor (corridor.tcl, clock_balance.tcl), routed
# globally without its rule and guided down the corridor (global_route.tcl,
# detail_route.tcl)
export TOP_SPINE_NETS        = link_clk_spine link_clk_repeater1 link_clk_repeater2 link_clk_repeater3

# Wire parasitics from global routing on: the partition's, fitted to sign-off's
# extraction of the same layers, with sign-off's scaling by corner and the
# kit's via resistance (flow/jbr_link/cts.mk)
export TOP_PARASITICS        = $(LINK_FLOW_DIR)/parasitics.tcl
export LINK_RC_SCALE         = slow 1.12 fast 0.88
export LINK_VIA_OHMS         = Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

# Every signal to u_link1 to u_link3 crosses the partitions above it on
# TopMetal1 alone. With the strip's balanced trees and hold buffers, global
# route left 822 overflows over the east of u_link0 until TopMetal1's layer
# adjustment went to 0 (global_route.tcl), since its tracks are already the
# sparse ones of tracks.tcl.
# The global router does not route in the clock corridor (global_route.tcl), so
# the spine's nets go without their rule there and get their guides down the
# corridor before detailed routing. After 30 passes the router drops the rule
# on the most congested nets (GRT-0273), which keep it in the database, so the
# detailed router routes them at double width.
# With the delay chains laid against their loads (clock_balance.tcl) the router
# still had an overflow of 2 after 30 passes, at the west edge where the
# partitions' status nets enter the strip, and none after 53 (run r38); the
# passes after the first that meets no overflow are not run, so a route that
# converges sooner is the same under either limit.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# The stock repair after global routing runs in the functional mode: the flow's
# constraints leave scan_en and scan_mode free with the pad budget, where they
# miss by the whole budget, so global_route.tcl holds both at 0 for the repair
# and global_route_repair.tcl frees them again.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN             = 20

# The ECO stage routes every signal net again (eco.mk), so this route only has
# to be complete. From a clean checkout it came to about 20 violations in 8
# passes and then spent over three hours in the last passes and antenna rounds
# without clearing them (run r21), so its passes stop at 20.
export DETAILED_ROUTE_END_ITERATION = 20

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
