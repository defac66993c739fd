# Bad input for scripts/check_floorplan.py: settings that the placed jbr_link
# cannot meet. The SRAM block is moved 50 um east, signals may reach TopMetal1
# and the scan plan asks for 12 chains, so the check must fail.

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export DIE_AREA         = 0 0 2696.64 517.86
export CORE_AREA        = 1.92 3.78 2694.72 514.08
export LINK_RX_WIDTH    = 300
export LINK_SRAM_GAP    = 3.36
export LINK_SRAM_HALO   = 5
export LINK_PIN_STRIP   = 35
export LINK_CORRIDOR_X  = 1670
export LINK_CORRIDOR_WIDTH = 10
export LINK_TX_X        = 1680
export LINK_UTILIZATION_PLACED = 44 53
export LINK_PIN_LAYERS  = Metal2 Metal3

export LINK_SCAN_CHAINS = 12
export LINK_SCAN_ENABLE = scan_en
export LINK_SCAN_IN     = scan_in
export LINK_SCAN_OUT    = scan_out
export LINK_SYNC_FIRST_STAGE = *meta*
