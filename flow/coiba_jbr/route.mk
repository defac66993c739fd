# coiba_jbr global and detailed routing, included by config.mk

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_repair.tcl
export TOP_TRUNK_LAYERS      = Metal4-Metal5
export TOP_LINK_DIODE        = sg13g2_antennanp

# The stock repair after global routing would read the flow's merged
# constraints, in which scan_en and scan_mode miss by the whole input delay.
# global_route_repair.tcl repairs in the functional mode instead.
export SKIP_INCREMENTAL_REPAIR = 1
export SLEW_MARGIN             = 20

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
