# jbr_link placement settings, included by config.mk

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP         = 1
export PRE_GLOBAL_PLACE_TCL   = $(LINK_FLOW_DIR)/read_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(LINK_FLOW_DIR)/global_place.tcl
