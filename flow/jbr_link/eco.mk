# jbr_link ECO on the routed database, included by backend.mk

# Extraction as at sign-off: the kit's pattern rules, its via resistances (ohms
# a cut) and the capacitance scaled by corner
export LINK_ECO_RCX_RULES  = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export LINK_ECO_VIA_OHMS   = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export LINK_ECO_CAP_SCALE  = slow 1.12 fast 0.88

# The ECO times the layout as sign-off does, so its margins are small. They cover
# the reference register that one session with both corners picks for the port
# budgets, where sign-off picks one for each corner. The second hold pass, with
# the shorter delay cells only, aims at the flow's HOLD_SLACK_MARGIN.
export LINK_ECO_SETUP_MARGIN = 0.02
export LINK_ECO_HOLD_MARGIN  = 0.03

# Same cell as the flow's other output buffers
export LINK_PORT_BUFFER = sg13g2_buf_1
