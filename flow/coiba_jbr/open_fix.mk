# coiba_jbr ECO, stage after the short repair: the ECO's settings (eco.mk) and
# those of the open-net and setup repair (open_fix.tcl)

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

# Setup paths below this slack on sign-off's extraction are repaired, in ns.
# Sign-off's miss on r45 was 0.003 ns, and the ECO's own extraction and
# sign-off's differed by up to 0.019 ns on that path.
export TOP_OPEN_FIX_SETUP_MARGIN = 0.05
# Rounds of extraction and route for nets that are still open
export TOP_OPEN_FIX_ROUNDS = 3
