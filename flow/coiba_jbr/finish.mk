# coiba_jbr final report and GDS, included by config.mk

# The partition's routed GDS, which the merge puts in place of its abstract
LINK_GDS ?= $(PROJECT_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.gds
export ADDITIONAL_GDS = $(LINK_GDS)

# Final netlist without a net named like an instance (net_names.tcl)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/net_names.tcl

# Hand-off views, one corner a session (views.tcl)
export TOP_VIEWS_DIR ?= $(WORK_HOME)/views
