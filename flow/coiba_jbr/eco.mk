# coiba_jbr ECO on the routed database: config.mk with the ECO's settings
# The ECO (flow/jbr_link/eco.tcl) times the layout on sign-off's extraction and
# mends what is left below its margins: a delay cell at each hold endpoint, and
# a larger driver or a buffer on each net near the slew limit, then routes every
# signal net again on the top's guides (detail_route.tcl). Extraction, hold
# cells and slew repair are the partition's (flow/jbr_link/eco.mk).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(TOP_FLOW_DIR)/../jbr_link/eco.mk

# Timing in the functional mode, as the repair after the tree
export LINK_TIMING_SDC     = $(TOP_REPAIR_SDC)
export LINK_TRUNK_LAYERS   = $(TOP_TRUNK_LAYERS)

# Hold is mended to 0.06 ns, the partition's flow margin, since flat timing,
# which reads the views' parasitics, found less slack than sign-off on the top's
# hold paths of r19: -0.050 ns against sign-off's -0.035 ns on the same path,
# and -0.02 ns on a path that sign-off passes.
export LINK_ECO_HOLD_MARGIN  = 0.06

# The full reroute took 6 pins from below the limit to up to 1.127 ns at
# sign-off (run r22), on long nets between the strip and the partitions' north
# pins, so nets are taken from 0.85 ns and repaired to 0.8 ns. With the delay
# chains laid against their loads, a partition status net that the ECO had not
# taken came to 1.04 ns at sign-off after the reroute, so nets are now taken
# from 0.8 ns and repaired to 0.75 ns.
export LINK_ECO_SLEW_SELECT  = 0.8
export LINK_ECO_SLEW_TARGET  = 0.75

# Every signal wire is routed again, as in the partition's ECO: routing only
# the nets at new, resized or moved cells left 146 clock nets partly open at
# sign-off (run r19), since the detailed router rips up kept trunk wires on
# Metal4 and Metal5. The top's own step before detailed routing
# (detail_route.tcl) then gives the spine its corridor guides and the trunks
# theirs again, and sets the routing layers. The trunk-only reroute of the
# partition's ECO stays off.
export LINK_ECO_TRUNK_REROUTE  = 0
export LINK_ECO_PRE_DRT_TCL    = $(TOP_FLOW_DIR)/detail_route.tcl

# The ECO's route stops at 20 passes too: on the clean rebuild of r23 the first
# route kept 17 TopMetal1 shorts from its 8th pass to its 20th, and r22's ECO
# route ended clean at its 11th.
export DETAILED_ROUTE_END_ITERATION = 20

# The global router's range to TopMetal2 without capacity there
export LINK_ECO_GRT_TCL    = $(TOP_FLOW_DIR)/fastroute.tcl

# After the ECO's detailed route, a diode beside each gate above nine tenths of
# the flow's cumulative antenna limit, and those nets routed again
# (antenna_eco.tcl): the kit's deck, which adds the gate's Metal1 to the sum,
# found one gate at 201.4 where the flow's check read 199.8 (run r30). The
# nets are routed again on their own guides (antenna_eco.tcl gives why).
export LINK_ECO_POST_DRT_TCL = $(TOP_FLOW_DIR)/antenna_eco.tcl
export TOP_ANTENNA_SHARE     = 0.9
# The guides over each such gate and its diode reach this far beyond both pins,
# in um: the trunk rule's allowance at a pin.
export TOP_ANTENNA_GUIDE_MARGIN = 2.0

# Nets left in a routing violation after the ECO's route, routed again in a
# session of its own after the ECO's (short_fix.tcl, short_eco.tcl): those in
# each marker and those with a guide on its layer within this many um of it
# are routed again on guides one routing cell wider, for at most this many
# rounds.
export TOP_SHORT_ECO_MARGIN = 10
export TOP_SHORT_ECO_ROUNDS = 2

# After the short repair's route, the trunk nets whose wire still leaves
# Metal4 and Metal5 further than LINK_TRUNK_CHECK_ACCESS from their pins are
# routed again, their lower guides cut to each pin plus this margin (um), for
# this many rounds (trunk_round.tcl). The spine keeps its guides down the
# corridor (detail_route.tcl).
export LINK_TRUNK_ROUND_MARGIN = 0.4
export LINK_TRUNK_ROUNDS       = 1
export LINK_TRUNK_ROUND_SKIP   = $(TOP_SPINE_NETS)
