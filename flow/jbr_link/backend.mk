# jbr_link after placement: the design's settings and those of the later stages
# The floorplan and placement read config.mk alone, so that a change here does
# not rerun them.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LINK_FLOW_DIR)/cts.mk
include $(LINK_FLOW_DIR)/route.mk
include $(LINK_FLOW_DIR)/finish.mk
include $(LINK_FLOW_DIR)/eco.mk
