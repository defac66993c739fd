# jbr_link partition

export DESIGN_NAME     = jbr_link
export DESIGN_NICKNAME = jbr_link
export PLATFORM        = ihp-sg13g2

LINK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(LINK_FLOW_DIR)/../..)

# Netlist and constraints, from flow/synth and constraints/jbr_link
LINK_NETLIST ?= $(PROJECT_ROOT)/build/synth/jbr_link/jbr_link.v
LINK_SDC     ?= $(PROJECT_ROOT)/constraints/jbr_link/jbr_link.sdc
export SYNTH_NETLIST_FILES = $(LINK_NETLIST)
export SDC_FILE            = $(LINK_SDC)

# SRAM views from the PDK
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export CORNERS              = slow fast

# Floorplan (um, from the die's lower left corner)
# The band is sized from the routed cell area, which run r06 gave as 1.47 times
# the synthesized logic area (379,044 over 258,460 um2). The block aligners bring
# the synthesized logic to 287,628 um2, so about 421,800 um2 routed, and with the
# four SRAMs (385,067 um2) at 53% the core needs about 1.52 mm2. Width and height
# grow together so that the die stays about 1.3 times as wide as tall with a top
# strip of about 280 um: 3,042.72 x 498.96 um of core (6,339 sites, 132 rows).
export DIE_AREA         = 0 0 3046.56 506.52
export CORE_AREA        = 1.92 3.78 3044.64 502.74
export LINK_RX_WIDTH    = 250
export LINK_SRAM_GAP    = 3.36
export LINK_SRAM_HALO   = 5
export LINK_PIN_STRIP   = 35
export LINK_CORRIDOR_X  = 1670
export LINK_CORRIDOR_WIDTH = 10
export LINK_TX_X        = 1680

# Utilization window of the placed partition. The routed target is 53% within
# two points, and the clock tree and repair add two to nine points after placement.
export LINK_UTILIZATION_PLACED = 44 53

# Pins are placed by script, so the stock pin placer and the pad files stay out.
export FOOTPRINT_TCL          = $(LINK_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES  = 0
export LINK_PIN_LAYERS        = Metal2 Metal3
export MAKE_TRACKS            = $(LINK_FLOW_DIR)/tracks.tcl

export POST_FLOORPLAN_TCL     = $(LINK_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(LINK_FLOW_DIR)/macros.tcl
export PDN_TCL                = $(LINK_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export LINK_SCAN_CHAINS        = 8
export LINK_SCAN_ENABLE        = scan_en
export LINK_SCAN_IN            = scan_in
export LINK_SCAN_OUT           = scan_out
export LINK_SYNC_FIRST_STAGE  ?= *meta*

# Every SDC query must match an object.
export PLATFORM_TCL = $(LINK_FLOW_DIR)/strict_sdc.tcl

# Placement settings are kept apart, so that a change there reruns placement only.
include $(LINK_FLOW_DIR)/place.mk
