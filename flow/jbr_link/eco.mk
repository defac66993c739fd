# jbr_link ECO on the routed database, included by backend.mk

# Extraction as at sign-off (extract.tcl)

# The ECO times the layout as sign-off does, so its margins are small. The
# hold cells are tried from the shortest up.
export LINK_ECO_SETUP_MARGIN = 0.02
export LINK_ECO_HOLD_MARGIN  = 0.02
export LINK_ECO_HOLD_CELLS   = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Nets over the slew limit are repaired to 10% below it.
export LINK_ECO_SLEW_TARGET = 0.9
export LINK_ECO_SLEW_BUFFER = sg13g2_buf_4
# A buffer goes beside the driver, LINK_ECO_SLEW_STEP um from its pin towards
# the loads, when the loads' middle is further than LINK_ECO_SLEW_NEAR um from
# it; else at that middle (eco.tcl). The nets left over the limit on the
# rebuilt top of r23 had their driver 540 um from such a middle.
export LINK_ECO_SLEW_NEAR   = 100
export LINK_ECO_SLEW_STEP   = 8

# Trunk nets whose Metal2 or Metal3 reaches further than this from a pin (um),
# as the trunk check counts it, are routed again.
export LINK_ECO_TRUNK_REROUTE   = 1
export LINK_TRUNK_CHECK_ACCESS = 2.0

# Every signal wire is routed again: see eco.tcl.
export LINK_ECO_REROUTE_ALL = 1
