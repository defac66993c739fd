# jbr_link global and detailed routing

export PRE_GLOBAL_ROUTE_TCL = $(LINK_FLOW_DIR)/global_route.tcl
export LINK_TRUNK_LAYERS    = Metal4-Metal5
export POST_GLOBAL_ROUTE_TCL = $(LINK_FLOW_DIR)/global_route_repair.tcl

# Trunk nets may leave Metal4 and Metal5 only this close to a pin (um). The
# project's trunk check allows 2 um, and a wire's width and end extension count.
export PRE_DETAIL_ROUTE_TCL  = $(LINK_FLOW_DIR)/trunk_guides.tcl
export LINK_TRUNK_PIN_ACCESS = 1.2

# After detailed routing, the trunk nets whose wire still leaves Metal4 and
# Metal5 further than LINK_TRUNK_CHECK_ACCESS (eco.mk) from their pins are
# routed again, their lower guides cut to each pin plus this margin (um), for
# this many rounds (trunk_post_route.tcl). On the RTL of run r45 one round took
# 22 such nets to 15 and a second left 15 (run r46).
export POST_DETAIL_ROUTE_TCL   = $(LINK_FLOW_DIR)/trunk_post_route.tcl
export LINK_TRUNK_ROUND_MARGIN = 0.4
export LINK_TRUNK_ROUNDS       = 1

# Slews repaired at global route to 1.0 ns reached 1.19 ns at sign-off, whose
# extraction gives 1.12 times the flow's capacitance at slow, so repair aims 30%
# below the slew limit and 20% below the capacitance limits.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# Input diodes at the partition's pins, for the top's wires that reach them
export LINK_PIN_DIODE = sg13g2_antennanp
# and beside SRAM pins on input nets whose pins span more than this (um,
# width plus height of their box; global_route.tcl)
export LINK_SRAM_DIODE_SPAN = 150

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
