# coiba_jbr top, placed with the partition's views

export DESIGN_NAME     = coiba_jbr
export DESIGN_NICKNAME = coiba_jbr
export PLATFORM        = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LINK_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../jbr_link)
export PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)

# Netlist and constraints
TOP_NETLIST ?= $(PROJECT_ROOT)/build/synth/coiba_jbr/coiba_jbr.v
TOP_SDC     ?= $(PROJECT_ROOT)/constraints/coiba_jbr/coiba_jbr.sdc
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)

# Partition views: the early abstract of the placed partition by default, the
# routed views once LINK_VIEWS names them
LINK_VIEWS ?= $(PROJECT_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base
export LINK_VIEWS

export ADDITIONAL_LEFS      = $(LINK_VIEWS)/jbr_link.lef
export ADDITIONAL_SLOW_LIBS = $(LINK_VIEWS)/jbr_link_slow.lib
export ADDITIONAL_FAST_LIBS = $(LINK_VIEWS)/jbr_link_fast.lib
export ADDITIONAL_TYP_LIBS  = $(firstword $(wildcard $(LINK_VIEWS)/jbr_link_typ.lib) $(LINK_VIEWS)/jbr_link_slow.lib)
export CORNERS              = slow fast

# Floorplan (um)
# From north to south: the top strip, then u_link0 to u_link3 in R0 with
# channels of five rows (18.9 um) between them, and margins of about 10 um
# (whole sites and rows) on every side. Whole rows keep the four bands on one
# row and track grid, so every west and east pin lies on a track level with its
# partition pin. The strip holds the top's own cells at 45%. Their placed area
# is taken as the synthesized area (273,888 um2 for 14,443 cells) times the
# placed to synthesized ratio of the last placed run (331,756 over 249,602 um2,
# 1.329), since placement adds the repair and corridor buffers. The core spans
# the partitions' west and east edges, since rows in the margins would get no
# TopMetal1 strap (PDN-0179). The margins carry only the PHY wires.
export TOP_MARGIN        = 10
export TOP_CHANNEL_ROWS  = 5
export TOP_CELL_AREA     = 364035
export TOP_STRIP_UTILIZATION = 0.45
TOP_OUTLINE = python3 $(TOP_FLOW_DIR)/outline.py --lef $(LINK_VIEWS)/jbr_link.lef \
              --site-lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef --margin $(TOP_MARGIN) \
              --channel-rows $(TOP_CHANNEL_ROWS) --cell-area $(TOP_CELL_AREA) \
              --strip-utilization $(TOP_STRIP_UTILIZATION)
export DIE_AREA  := $(shell $(TOP_OUTLINE) --print die)
export CORE_AREA := $(shell $(TOP_OUTLINE) --print core)

export LINK_CORRIDOR_X     = 1670
export LINK_CORRIDOR_WIDTH = 10

export FOOTPRINT_TCL          = $(TOP_FLOW_DIR)/floorplan.tcl
# The stock floorplan step repairs setup on unplaced cells, which at the top runs
# through thousands of reset-tree endpoints for nothing. Buffers are taken out
# there instead and placement rebuilds them.
export REMOVE_ABC_BUFFERS     = 1
# find_macros checks that each macro fits in the core with its halo, and the
# partitions span the core from west to east.
export MACRO_PLACE_HALO       = 0 0
export MACRO_PLACEMENT_TCL    = $(TOP_FLOW_DIR)/macros.tcl
# The corridor's buffers are fixed cells, which the macro step refuses, so they
# are placed after it.
export POST_MACRO_PLACE_TCL   = $(TOP_FLOW_DIR)/corridor.tcl
export LOAD_ADDITIONAL_FILES  = 0
export LINK_PIN_LAYERS        = Metal2 Metal3
export MAKE_TRACKS            = $(TOP_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL     = $(LINK_FLOW_DIR)/scan_replace.tcl
export PDN_TCL                = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_CLOCK_NDR          = $(PROJECT_ROOT)/build/synth/grade/clock_ndr.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export TOP_SUPPLY_LAYER  = TopMetal2
export FASTROUTE_TCL     = $(TOP_FLOW_DIR)/fastroute.tcl

# Scan: the top's own eight chains, scan_in[7:0] to scan_out[7:0]
export LINK_SCAN_CHAINS        = 8
export LINK_SCAN_ENABLE        = scan_en
export LINK_SCAN_IN            = scan_in
export LINK_SCAN_OUT           = scan_out
export LINK_SYNC_FIRST_STAGE  ?= *meta*

# Every SDC query must match an object.
export PLATFORM_TCL = $(LINK_FLOW_DIR)/strict_sdc.tcl

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_place.tcl

# Clock tree settings are kept apart, so that a change there reruns that stage only.
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
include $(TOP_FLOW_DIR)/finish.mk
