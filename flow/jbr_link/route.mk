# jbr_link global and detailed routing

export PRE_GLOBAL_ROUTE_TCL = $(LINK_FLOW_DIR)/global_route.tcl
export LINK_TRUNK_LAYERS    = Metal4-Metal5
export POST_GLOBAL_ROUTE_TCL = $(LINK_FLOW_DIR)/global_route_repair.tcl

# Slews repaired at global route to 1.0 ns reached 1.06 ns once extracted, so
# repair aims 20% below the limit.
export SLEW_MARGIN = 20

# Input diodes at the partition's pins, for the top's wires that reach them
export LINK_PIN_DIODE = sg13g2_antennanp

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
