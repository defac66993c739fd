# coiba_jbr ECO on the routed database: config.mk with the ECO's settings
# The ECO (flow/jbr_link/eco.tcl) times the layout on sign-off's extraction and
# mends what is left below its margins: a delay cell at each hold endpoint, and
# a larger driver or a buffer on each net over the slew limit, then routes every
# signal net again on the top's guides (detail_route.tcl).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Timing in the functional mode, as the repair after the tree
export LINK_TIMING_SDC     = $(TOP_REPAIR_SDC)
export LINK_TRUNK_LAYERS   = $(TOP_TRUNK_LAYERS)

# Extraction as at sign-off: the kit's pattern rules, its via resistances (ohms
# a cut) and the capacitance scaled by corner, as for the partition
export LINK_ECO_RCX_RULES  = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export LINK_ECO_VIA_OHMS   = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export LINK_ECO_CAP_SCALE  = slow 1.12 fast 0.88

# Hold is mended to 0.06 ns, the partition's flow margin, since flat timing,
# which reads the views' parasitics, found less slack than sign-off on the top's
# hold paths of r19: -0.050 ns against sign-off's -0.035 ns on the same path,
# and -0.02 ns on a path that sign-off passes.
export LINK_ECO_SETUP_MARGIN = 0.02
export LINK_ECO_HOLD_MARGIN  = 0.06
export LINK_ECO_HOLD_CELLS   = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export LINK_ECO_SLEW_TARGET  = 0.9
export LINK_ECO_SLEW_BUFFER  = sg13g2_buf_4

# Every signal wire is routed again, as in the partition's ECO: routing only
# the nets at new, resized or moved cells left 146 clock nets partly open at
# sign-off (run r19), since the detailed router rips up kept trunk wires on
# Metal4 and Metal5. The top's own step before detailed routing
# (detail_route.tcl) then gives the spine its corridor guides and the trunks
# theirs again. The trunk-only reroute of the partition's ECO stays off.
export LINK_ECO_TRUNK_REROUTE  = 0
export LINK_TRUNK_CHECK_ACCESS = 2.0
export LINK_ECO_REROUTE_ALL    = 1
export LINK_ECO_PRE_DRT_TCL    = $(TOP_FLOW_DIR)/detail_route.tcl
# The final database names a net after its driver with _net where the driver
# has the net's name (net_names.tcl), as the spine's repeater nets do.
export TOP_SPINE_NETS          = link_clk_spine link_clk_repeater1_net link_clk_repeater2_net link_clk_repeater3_net

# The top's routing layers: the global router's range to TopMetal2 without
# capacity there (fastroute.tcl), the detailed router's to TopMetal1
export LINK_ECO_GRT_TCL    = $(TOP_FLOW_DIR)/fastroute.tcl
export LINK_ECO_DRT_LAYERS = -signal $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) -clock $(TOP_TRUNK_LAYERS)
